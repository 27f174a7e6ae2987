Shipki-AEC specification
========================

Shipki-AEC is the acoustic echo canceller of a conferencing media processor. Each record that it receives is one channel-frame of a partitioned frequency-domain adaptive filter with a GRU postfilter. The block filters the microphone bins with the record's weights, forms band features of the residual and of the reference, runs one GRU step and a dense layer to get band gains and band step sizes, scales the residual by the gains, updates every weight in place by normalized LMS, and sends back the new hidden state, the enhanced bins and the updated weights. The block keeps no state between frames apart from its configuration and the GRU memory, so frames of different channels can follow each other in any order.

The ports, records, register map and reset behaviour are given in the interface description (Shipki-AEC interface). This document gives the arithmetic, the memories, the frame schedule and the physical plan.

Number formats and rounding
---------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Mic bins D, reference bins X, residual E, echo estimate Y, enhanced bins S
     - complex Q1.15, 16-bit signed parts
   * - Weights W
     - complex Q2.14
   * - Reference power P
     - unsigned 32-bit, 30 fraction bits (U2.30)
   * - GRU weights, features x, hidden state h
     - INT8
   * - GRU biases and accumulators
     - INT32, two's complement, modulo 2^32
   * - Activation inputs
     - Q3.12, 16-bit signed
   * - Sigmoid outputs (gates r and z, gains, step sizes)
     - U0.15, 0 to 32767
   * - tanh output n
     - Q0.15, 16-bit signed
   * - Reciprocal mantissa m
     - U1.15, 16-bit unsigned, 16384 to 32768

rne(a, k) divides the integer a by 2^k and rounds to the nearest integer, ties to even. With q = floor(a / 2^k) and r = a - q 2^k, the result is q + 1 when r > 2^(k-1), or when r = 2^(k-1) and q is odd, and q otherwise. rne(a, 0) = a. satN(a) clamps a to the N-bit signed range, and satuN(a) to 0 to 2^N - 1. Every narrowing in the block is one of these. A complex operation applies them to each part.

GRU accumulators wrap modulo 2^32, so their result does not depend on the order of the products. 64 INT8 products reach at most 2^20 in magnitude, so only biases near the INT32 limits can wrap, and software must avoid them.

Bands
-----

The 128 bins form 16 bands. The band of bin k is band(k) = the number of b in 1 to 15 with start[b] <= k, where start[1] to start[15] come from the working copy of ``BAND_START``. With ascending starts, band b holds the bins start[b] to start[b+1] - 1. A band that gets no bin has zero energy.

Filter pass
-----------

For each bin k, the echo estimate sums the eight partitions exactly::

    Acc[k] = sum over p = 0..7 of W[p][k] x X[p][k]          (complex, exact, 36 bits)
    Y[k]   = sat16(rne(Acc[k], 14))
    E[k]   = sat16(D[k] - Y[k])

Reciprocal of the reference power
---------------------------------

The update needs 1 / P[k] over six decades of power, so it is kept as a mantissa m[k] and a shift n[k]. For P = 0 both are zero, so the bin's weights are not changed. Otherwise n = the number of leading zeros of the 32-bit P (0 to 31), F = P shifted left by n (bit 31 set), i = F[30:27], x = F[26:15], and::

    m = RB[i] - rne(RS[i] x x, 12)

.. list-table:: Reciprocal segments (RB[i] = round(2^15 / (1 + i/16)), RS[i] = RB[i] - RB[i+1])
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - RB
     - 32768
     - 30840
     - 29127
     - 27594
     - 26214
     - 24966
     - 23831
     - 22795
     - 21845
     - 20972
     - 20165
     - 19418
     - 18725
     - 18079
     - 17476
     - 16913
   * - RS
     - 1928
     - 1713
     - 1533
     - 1380
     - 1248
     - 1135
     - 1036
     - 950
     - 873
     - 807
     - 747
     - 693
     - 646
     - 603
     - 563
     - 529

With P = F / 2^n in U2.30, 1/P is m / 2^15 times 2^(n-1).

Features
--------

During the filter pass the feature unit adds, for each band, the residual energy and the reference power::

    Ee[b] = sum over band(k) = b of (Er[k]^2 + Ei[k]^2)    (40 bits unsigned)
    Ex[b] = sum over band(k) = b of P[k]                   (40 bits unsigned)

The logarithm of a 40-bit value V is L(V) in units of 1/256 of an octave. L(0) = 0. Otherwise, with z the number of leading zeros of V in 40 bits, e = 39 - z, M = V shifted left by z (bit 39 set), i = M[38:35] and f = M[34:27]::

    L = 256 e + LB[i] + rne(LS[i] x f, 8)

.. list-table:: Logarithm segments (LB[i] = round(256 log2(1 + i/16)), LS[i] = LB[i+1] - LB[i], LB[16] = 256)
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - LB
     - 0
     - 22
     - 44
     - 63
     - 82
     - 100
     - 118
     - 134
     - 150
     - 165
     - 179
     - 193
     - 207
     - 220
     - 232
     - 244
   * - LS
     - 22
     - 22
     - 19
     - 19
     - 18
     - 18
     - 16
     - 16
     - 15
     - 14
     - 14
     - 14
     - 13
     - 12
     - 12
     - 12

The GRU input has 32 features. For b = 0 to 15::

    x[b]      = sat8(rne(L(Ee[b]) - o_e, s_e))
    x[16 + b] = sat8(rne(L(Ex[b]) - o_x, s_x))

Activations
-----------

Both activations take a Q3.12 input v. Let u = |v|, with u = 32767 for v = -32768.

Sigmoid: with i = u[14:11] and f = u[10:0], s = SB[i] + rne(SS[i] x f, 11). The result is s for v >= 0 and 32768 - s for v < 0, which lies in 11 to 32757.

tanh: for u >= 16384 the magnitude is t = 32746. Otherwise, with i = u[13:10] and f = u[9:0], t = TB[i] + rne(TS[i] x f, 10). The result is t for v >= 0 and -t for v < 0.

.. list-table:: Sigmoid segments, width 0.5 (SB[i] = round(2^15 sigma(i/2)), SS[i] = SB[i+1] - SB[i], SB[16] = 32757)
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - SB
     - 16384
     - 20397
     - 23955
     - 26790
     - 28862
     - 30282
     - 31214
     - 31807
     - 32179
     - 32408
     - 32549
     - 32635
     - 32687
     - 32719
     - 32738
     - 32750
   * - SS
     - 4013
     - 3558
     - 2835
     - 2072
     - 1420
     - 932
     - 593
     - 372
     - 229
     - 141
     - 86
     - 52
     - 32
     - 19
     - 12
     - 7

.. list-table:: tanh segments, width 0.25 (TB[i] = round(2^15 tanh(i/4)), TS[i] = TB[i+1] - TB[i], TB[16] = 32746)
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - TB
     - 0
     - 8025
     - 15143
     - 20813
     - 24956
     - 27797
     - 29660
     - 30847
     - 31589
     - 32048
     - 32329
     - 32501
     - 32606
     - 32670
     - 32708
     - 32732
   * - TS
     - 8025
     - 7118
     - 5670
     - 4143
     - 2841
     - 1863
     - 1187
     - 742
     - 459
     - 281
     - 172
     - 105
     - 64
     - 38
     - 24
     - 14

GRU postfilter
--------------

The GRU has 32 inputs x and 32 hidden units h and uses the reset-after form. For neuron j, with sums over i = 0 to 31 and all accumulators modulo 2^32::

    a_r = bx_r[j] + bh_r[j] + sum Wx_r[j][i] x[i] + sum Wh_r[j][i] h[i]
    a_z = bx_z[j] + bh_z[j] + sum Wx_z[j][i] x[i] + sum Wh_z[j][i] h[i]
    r   = sigmoid(sat16(rne(a_r, s_g)))
    z   = sigmoid(sat16(rne(a_z, s_g)))
    a_x = bx_n[j] + sum Wx_n[j][i] x[i]
    a_h = bh_n[j] + sum Wh_n[j][i] h[i]
    q   = a_x + sat32(rne(r x a_h, 15))                        (33 bits, exact)
    n   = tanh(sat16(rne(q, s_g)))
    c   = n + rne(z x (256 h[j] - n), 15)
    h'[j] = sat8(rne(c, 8))

The dense layer maps h' to 32 outputs, the band gains g[b] (outputs 0 to 15) and the band step sizes mu[b] (outputs 16 to 31)::

    a_o  = bd[o] + sum over j of Wd[o][j] h'[j]
    y[o] = sigmoid(sat16(rne(a_o, s_d)))

Scaler and weight update
------------------------

The enhanced bin is S[k] = sat16(rne(E[k] x g[band(k)], 15)).

The update forms a normalized step for each bin and adds it to each of the bin's eight weights::

    t      = rne(mu[band(k)] x m[k], 15)                       (U1.15, at most 32767)
    G[k]   = sat16(rne(t x E[k] x 2^n[k], 16))                 (left shift where n > 16)
    U      = G[k] x conj(X[p][k])
           = (Gr Xr + Gi Xi) + j (Gi Xr - Gr Xi)               (exact, 33 bits)
    W'[p][k] = sat16(rne(2^16 W[p][k] + U, 16))

The conjugate is formed by exchanging the additions and subtractions of the complex product, never by negating Xi, because -1.0 in Q1.15 has no positive counterpart. G is Q1.15, so U is Q2.30 and lines up with W shifted by 16.

Memories
--------

Every macro sits behind a wrapper that registers address, control and write data beside the macro pins and registers the read data in the channel beside them. A read therefore returns its data three cycles after the wrapper takes the address. The macros have no write mask, so a partial write is a read-modify-write.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Row layout
   * - ``u_wbuf0`` to ``u_wbuf2``
     - ``fakeram_256x128``
     - weight buffers; roles rotate fill, compute, drain
     - row 32p + k/4 holds W[p][k] for the four bins of k/4, as the input record
   * - ``u_rbuf0``, ``u_rbuf1``
     - ``fakeram_256x128``
     - reference buffers; fill and compute alternate
     - as the weights
   * - ``u_bbuf0``, ``u_bbuf1``
     - ``fakeram7_128x64``
     - bin buffers; fill and compute alternate
     - row k holds {P, D} after the fill and {n (52:48), m (47:32), E} after the filter pass
   * - ``u_gmem``
     - ``fakeram7_256x256``
     - GRU weights and biases
     - see below

Each wrapper has three clock gates, so that the macro's clock pin and the wrapper's registers see a clock edge only in the cycles in which they act.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
     - Edges passed in a core reset
   * - ``u_macro_gate``
     - the macro's ``clk`` pin, through one clock buffer beside the pin
     - ``enable_pin``, the registered chip enable
     - at most the first edge after the domain reset asserts, which clears ``enable_pin``
   * - ``u_request_gate``
     - ``write_pin``, ``addr_pin`` and ``wdata_pin``
     - ``en``, the request of the cycle
     - at most the first, which clears every register that ``en`` is decoded from
   * - ``u_read_gate``
     - ``rdata_channel``
     - ``read_pending``
     - at most the first two, after which ``read_pending`` is clear

The macro therefore sees a rising edge in exactly the cycles in which its chip enable is high, which are the only edges at which it reads or writes. The request registers load in the cycles with a request, and the read data register loads in the cycle after a read, so the three-cycle read latency and the data at the wrapper's ports are those of an ungated wrapper. ``enable_pin``, with its reset, and ``read_pending`` stay on ``core_clk``.

The gated registers take no reset, because none is read before a request has loaded it. In a core reset the macro can be accessed only at the first edge after the domain reset asserts, for a request made before that, and it keeps its contents. A fab reset does not reach these gates. While ``scan_en`` is high every gate is open, so the gated registers shift and the macro's clock pin sees every edge.

GRU memory layout
~~~~~~~~~~~~~~~~~

The eight GRU lanes take one input a cycle, broadcast to all of them, and each lane multiplies it by its own weight. A row of 32 bytes therefore holds four inputs for eight neurons. GRU input i is x[i] for i < 32 and h[i-32] for i >= 32. Lane l owns neurons l, l+8, l+16 and l+24.

.. list-table::
   :header-rows: 1

   * - Rows
     - Content
     - Byte 8t + l of the row (t = 0 to 3, l = 0 to 7)
   * - 16q + g, q = 0 to 3, g = 0 to 15
     - gate r, block q
     - weight of neuron 8q + l for input 4g + t (Wx_r for inputs below 32, Wh_r above)
   * - 16q + g, q = 4 to 7
     - gate z, block q - 4
     - as for r, neuron 8(q-4) + l
   * - 16q + g, q = 8 to 11
     - gate n, block q - 8
     - as for r, neuron 8(q-8) + l
   * - 192 + 8d + g, d = 0 to 3, g = 0 to 7
     - dense layer, block d
     - Wd[8d + l][4g + t]
   * - 224 + q, q = 0 to 11
     - input biases of block q
     - INT32 bx of the block's neuron for lane l in bits 32l+31:32l
   * - 236 + q, q = 0 to 11
     - hidden biases of block q
     - INT32 bh, packed alike
   * - 248 + d, d = 0 to 3
     - dense biases
     - INT32 bd[8d + l], packed alike
   * - 252 to 255
     - unused
     - readable and writable, never read by the GRU

Register file
~~~~~~~~~~~~~

The register file holds 20 entries of 64 bits in flops, with three read ports and two write ports. A read is one cycle from its flops to the operand registers of the lanes, and these paths are timed as the path group ``regfile``. The GRU registers the entry select of read port a and the byte select of the operand one-hot, in the cycle before the read, so that the read cycle holds only the and-or trees from the entries to the lanes. The entry select is held in four copies, which load the same value in every cycle, and copy c drives the trees of bits 16c to 16c + 15 of the port. The copies are kept as separate registers through synthesis.

The entries are clocked by ``core_clk`` in every cycle, and each entry loads through its own write multiplexer when a write port addresses it, port a before port b. They take no reset: every entry is written by its frame before it is read.

.. list-table::
   :header-rows: 1

   * - Entries
     - Content
     - Packing
     - Written by
     - Read by
   * - 0 to 3
     - GRU input x
     - x[8e + j] in bits 8j+7:8j of entry e
     - feature unit
     - GRU lanes
   * - 4 to 7
     - hidden state h
     - h[8(e-4) + j], alike
     - stream input, from its holding register
     - GRU lanes and combine
   * - 8 to 11
     - new hidden state h'
     - alike
     - GRU combine
     - dense layer, stream output
   * - 12 to 15
     - band gains g
     - g[4(e-12) + j] in bits 16j+15:16j
     - dense layer
     - scaler
   * - 16 to 19
     - band step sizes mu
     - mu[4(e-16) + j], alike
     - dense layer
     - update
