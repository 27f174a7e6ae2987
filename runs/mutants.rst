Mutant survivors
================

``signoff run signoff/aec.toml --only mutants`` at commits 94a0fa9 and fe53380 caught 27 of the 30 mutants drawn over all modules and 20 of the 20 drawn in control logic, against bars of 26 and 14. The three survivors were not proved equal by the tool within its time. Survivors 16 and 20 were worked through by hand against the RTL and change no output under any input, so no test can catch them. Survivor 1 was not analysed in full. All three stay listed here.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no output changes
   * - 1
     - enable of the complex lanes' clock gate stuck at 1
     - A gate held open only adds clock edges to the lanes outside their phases. The lanes are meant to load every sum afresh in their phases, so the extra edges should cost power and nothing else, but this was not traced through every lane register.
   * - 16
     - in GRU lane 6, bit 4 of the truncated activation input stuck at 1 in the test that stops the rounding increment at 0x7FFF
     - The mutant differs only for a truncated value of 0x7FEF that rounds up, which it leaves at 0x7FEF instead of 0x7FF0. Both lie in the last segment of each activation: the sigmoid gives SB[15] + rne(7 f, 11) = 32757 for f = 2031 and 2032, and the tanh saturates above 4.0, so the lane's output is the same.
   * - 20
     - clock of the GRU memory macro inverted
     - With an inverted clock the macro reads half a cycle early, which changes the data captured in the wrapper's channel register only when two reads follow in consecutive cycles. The GRU reads a row every four cycles with its bias rows two cycles after a weight row, and the configuration's read-modify-write reads once and writes three cycles later, so no two reads are ever adjacent.

Earlier draws of the same check, before the RTL reached this form, also left a carry-save bit of the reciprocal's slope multiplier stuck at 0 as a survivor. That draw no longer occurs, and whether the bit is always zero was not analysed.
