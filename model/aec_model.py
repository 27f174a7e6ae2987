import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

INPUT_BEATS = 578
OUTPUT_BEATS = 290
BINS = 128
PARTITIONS = 8
BANDS = 16
HIDDEN = 32
GMEM_ROWS = 256

# piecewise-linear tables
RB = [32768, 30840, 29127, 27594, 26214, 24966, 23831, 22795,
      21845, 20972, 20165, 19418, 18725, 18079, 17476, 16913]
RS = [1928, 1713, 1533, 1380, 1248, 1135, 1036, 950,
      873, 807, 747, 693, 646, 603, 563, 529]
LB = [0, 22, 44, 63, 82, 100, 118, 134,
      150, 165, 179, 193, 207, 220, 232, 244]
LS = [22, 22, 19, 19, 18, 18, 16, 16,
      15, 14, 14, 14, 13, 12, 12, 12]
SB = [16384, 20397, 23955, 26790, 28862, 30282, 31214, 31807,
      32179, 32408, 32549, 32635, 32687, 32719, 32738, 32750]
SS = [4013, 3558, 2835, 2072, 1420, 932, 593, 372,
      229, 141, 86, 52, 32, 19, 12, 7]
TB = [0, 8025, 15143, 20813, 24956, 27797, 29660, 30847,
      31589, 32048, 32329, 32501, 32606, 32670, 32708, 32732]
TS = [8025, 7118, 5670, 4143, 2841, 1863, 1187, 742,
      459, 281, 172, 105, 64, 38, 24, 14]

# register map
CTRL = 0x0004
GRU_SHIFT = 0x0014
LOG_SHIFT = 0x0018
LOG_OFFSET = 0x001C
BAND_START = 0x0020
GRU_MEMORY = 0x2000
STAGED = (GRU_SHIFT, LOG_SHIFT, LOG_OFFSET,
          BAND_START, BAND_START + 4, BAND_START + 8, BAND_START + 12)


def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def satu(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def wrap32(value):
    return signed(value, 32)


def leading_zeros(value, bits):
    return bits - value.bit_length()


def reciprocal(power):
    if power == 0:
        return 0, 0
    shift = leading_zeros(power, 32)
    normal = power << shift
    segment = (normal >> 27) & 0xF
    fraction = (normal >> 15) & 0xFFF
    return RB[segment] - rne(RS[segment] * fraction, 12), shift


def log2_pwl(value):
    if value == 0:
        return 0
    zeros = leading_zeros(value, 40)
    normal = value << zeros
    segment = (normal >> 35) & 0xF
    fraction = (normal >> 27) & 0xFF
    return 256 * (39 - zeros) + LB[segment] + rne(LS[segment] * fraction, 8)


def sigmoid(value):
    magnitude = 32767 if value == -32768 else abs(value)
    segment = (magnitude >> 11) & 0xF
    fraction = magnitude & 0x7FF
    result = SB[segment] + rne(SS[segment] * fraction, 11)
    return result if value >= 0 else 32768 - result


def tanh_pwl(value):
    magnitude = 32767 if value == -32768 else abs(value)
    if magnitude >= 16384:
        result = 32746
    else:
        segment = (magnitude >> 10) & 0xF
        fraction = magnitude & 0x3FF
        result = TB[segment] + rne(TS[segment] * fraction, 10)
    return result if value >= 0 else -result


def unpack_complex(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_complex(value):
    real, imaginary = value
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


@dataclass
class Config:
    band_start: list = field(default_factory=lambda: [8 * band for band in range(BANDS)])
    gate_shift: int = 4
    dense_shift: int = 4
    residual_shift: int = 5
    reference_shift: int = 5
    residual_offset: int = 0x1400
    reference_offset: int = 0x1400

    def registers(self):
        values = {
            GRU_SHIFT: self.gate_shift | (self.dense_shift << 8),
            LOG_SHIFT: self.residual_shift | (self.reference_shift << 8),
            LOG_OFFSET: self.residual_offset | (self.reference_offset << 16),
        }
        for word in range(4):
            data = 0
            for position in range(4):
                band = 4 * word + position
                if band > 0:
                    data |= self.band_start[band] << (8 * position)
            values[BAND_START + 4 * word] = data
        return values

    @classmethod
    def from_registers(cls, values):
        starts = [0]
        for band in range(1, BANDS):
            word = values[BAND_START + 4 * (band // 4)]
            starts.append((word >> (8 * (band % 4))) & 0x7F)
        return cls(
            band_start=starts,
            gate_shift=values[GRU_SHIFT] & 0x1F,
            dense_shift=(values[GRU_SHIFT] >> 8) & 0x1F,
            residual_shift=values[LOG_SHIFT] & 0xF,
            reference_shift=(values[LOG_SHIFT] >> 8) & 0xF,
            residual_offset=values[LOG_OFFSET] & 0xFFFF,
            reference_offset=(values[LOG_OFFSET] >> 16) & 0xFFFF,
        )


def apply_writes(working, writes):
    # staged registers start from the working set, which equals the staged set
    # whenever no commit is pending
    staged = working.registers()
    for address, data in writes:
        if address in STAGED:
            staged[address] = data
        elif address == CTRL and data & 2:
            working = Config.from_registers(staged)
    return working


def band_of(starts):
    return [sum(1 for band in range(1, BANDS) if starts[band] <= k) for k in range(BINS)]


# gru memory layout
GATES = ("r", "z", "n")


def empty_gru():
    weights = {}
    for gate in GATES:
        weights["Wx_" + gate] = [[0] * HIDDEN for _ in range(HIDDEN)]
        weights["Wh_" + gate] = [[0] * HIDDEN for _ in range(HIDDEN)]
        weights["bx_" + gate] = [0] * HIDDEN
        weights["bh_" + gate] = [0] * HIDDEN
    weights["Wd"] = [[0] * HIDDEN for _ in range(HIDDEN)]
    weights["bd"] = [0] * HIDDEN
    return weights


def gru_slots():
    # yields (row, byte, matrix, output, input) for every weight byte
    for block in range(12):
        gate = GATES[block // 4]
        for group in range(16):
            for step in range(4):
                for lane in range(8):
                    neuron = 8 * (block % 4) + lane
                    source = 4 * group + step
                    if source < HIDDEN:
                        yield 16 * block + group, 8 * step + lane, "Wx_" + gate, neuron, source
                    else:
                        yield 16 * block + group, 8 * step + lane, "Wh_" + gate, neuron, source - HIDDEN
    for block in range(4):
        for group in range(8):
            for step in range(4):
                for lane in range(8):
                    yield 192 + 8 * block + group, 8 * step + lane, "Wd", 8 * block + lane, 4 * group + step


def bias_slots():
    # yields (row, lane, vector, output)
    for block in range(12):
        gate = GATES[block // 4]
        for lane in range(8):
            yield 224 + block, lane, "bx_" + gate, 8 * (block % 4) + lane
            yield 236 + block, lane, "bh_" + gate, 8 * (block % 4) + lane
    for block in range(4):
        for lane in range(8):
            yield 248 + block, lane, "bd", 8 * block + lane


def unpack_gmem(rows):
    weights = empty_gru()
    for row, byte, matrix, output, source in gru_slots():
        weights[matrix][output][source] = signed(rows[row] >> (8 * byte), 8)
    for row, lane, vector, output in bias_slots():
        weights[vector][output] = signed(rows[row] >> (32 * lane), 32)
    return weights


def pack_gmem(weights, unused=(0, 0, 0, 0)):
    rows = [0] * GMEM_ROWS
    for row, byte, matrix, output, source in gru_slots():
        rows[row] |= (weights[matrix][output][source] & 0xFF) << (8 * byte)
    for row, lane, vector, output in bias_slots():
        rows[row] |= (weights[vector][output] & 0xFFFFFFFF) << (32 * lane)
    rows[252:256] = list(unused)
    return rows


# records
@dataclass
class Record:
    hidden: list
    power: list
    mic: list
    reference: list
    weights: list


def unpack_record(beats):
    if len(beats) != INPUT_BEATS:
        raise ValueError(f"record has {len(beats)} beats, expected {INPUT_BEATS}")
    hidden = [signed(beats[index // 16] >> (8 * (index % 16)), 8) for index in range(HIDDEN)]
    power = []
    mic = []
    for k in range(BINS):
        bin_field = beats[2 + k // 2] >> (64 * (k % 2))
        mic.append(unpack_complex(bin_field))
        power.append((bin_field >> 32) & 0xFFFFFFFF)
    reference = [[unpack_complex(beats[66 + 32 * p + k // 4] >> (32 * (k % 4))) for k in range(BINS)]
                 for p in range(PARTITIONS)]
    weights = [[unpack_complex(beats[322 + 32 * p + k // 4] >> (32 * (k % 4))) for k in range(BINS)]
               for p in range(PARTITIONS)]
    return Record(hidden, power, mic, reference, weights)


def pack_hidden(hidden):
    beats = [0, 0]
    for index, value in enumerate(hidden):
        beats[index // 16] |= (value & 0xFF) << (8 * (index % 16))
    return beats


def pack_rows(values):
    beats = []
    for p in range(PARTITIONS):
        for quad in range(BINS // 4):
            beat = 0
            for position in range(4):
                beat |= pack_complex(values[p][4 * quad + position]) << (32 * position)
            beats.append(beat)
    return beats


def pack_record(record):
    beats = pack_hidden(record.hidden)
    for pair in range(BINS // 2):
        beat = 0
        for position in range(2):
            k = 2 * pair + position
            beat |= ((record.power[k] << 32) | pack_complex(record.mic[k])) << (64 * position)
        beats.append(beat)
    beats += pack_rows(record.reference)
    beats += pack_rows(record.weights)
    return beats


def complex_product(first, second):
    return (first[0] * second[0] - first[1] * second[1],
            first[0] * second[1] + first[1] * second[0])


def filter_sum(record, k):
    real = 0
    imaginary = 0
    for p in range(PARTITIONS):
        product = complex_product(record.weights[p][k], record.reference[p][k])
        real += product[0]
        imaginary += product[1]
    return real, imaginary


def update_sum(weight, gradient, reference):
    # G x conj(X) by exchanged signs, since -Xi does not fit 16 bits when Xi is -1.0
    g_real, g_imaginary = gradient
    x_real, x_imaginary = reference
    return ((weight[0] << 16) + g_real * x_real + g_imaginary * x_imaginary,
            (weight[1] << 16) + g_imaginary * x_real - g_real * x_imaginary)


def update_weight(weight, gradient, reference):
    wide = update_sum(weight, gradient, reference)
    return sat(rne(wide[0], 16), 16), sat(rne(wide[1], 16), 16)


def run_frame(config, gmem, beats):
    record = unpack_record(beats)
    gru = unpack_gmem(gmem)
    band = band_of(config.band_start)
    clipped = Counter()

    def narrow(stage, value, bits=16):
        result = sat(value, bits)
        if result != value:
            clipped[stage] += 1
        return result

    # filter pass
    accumulator = []
    echo = []
    residual = []
    mantissa = []
    shift = []
    for k in range(BINS):
        real, imaginary = filter_sum(record, k)
        accumulator.append((real, imaginary))
        estimate = (narrow("Y", rne(real, 14)), narrow("Y", rne(imaginary, 14)))
        echo.append(estimate)
        residual.append((narrow("E", record.mic[k][0] - estimate[0]),
                         narrow("E", record.mic[k][1] - estimate[1])))
        m, n = reciprocal(record.power[k])
        mantissa.append(m)
        shift.append(n)

    # band features
    residual_energy = [0] * BANDS
    reference_energy = [0] * BANDS
    for k in range(BINS):
        residual_energy[band[k]] += residual[k][0] ** 2 + residual[k][1] ** 2
        reference_energy[band[k]] += record.power[k]
    residual_log = [log2_pwl(value) for value in residual_energy]
    reference_log = [log2_pwl(value) for value in reference_energy]
    features = [narrow("x", rne(value - config.residual_offset, config.residual_shift), 8)
                for value in residual_log]
    features += [narrow("x", rne(value - config.reference_offset, config.reference_shift), 8)
                 for value in reference_log]

    # gru step
    hidden = record.hidden
    sums = {}
    for name in ("a_r", "a_z", "a_x", "a_h", "q", "c"):
        sums[name] = []
    gate_r = []
    gate_z = []
    candidate = []
    hidden_new = []
    for j in range(HIDDEN):
        input_part = {}
        hidden_part = {}
        for gate in GATES:
            input_part[gate] = gru["bx_" + gate][j] + sum(
                gru["Wx_" + gate][j][i] * features[i] for i in range(HIDDEN))
            hidden_part[gate] = gru["bh_" + gate][j] + sum(
                gru["Wh_" + gate][j][i] * hidden[i] for i in range(HIDDEN))
        a_r = wrap32(input_part["r"] + hidden_part["r"])
        a_z = wrap32(input_part["z"] + hidden_part["z"])
        a_x = wrap32(input_part["n"])
        a_h = wrap32(hidden_part["n"])
        r = sigmoid(narrow("r", rne(a_r, config.gate_shift)))
        z = sigmoid(narrow("z", rne(a_z, config.gate_shift)))
        q = a_x + sat(rne(r * a_h, 15), 32)
        n = tanh_pwl(narrow("n", rne(q, config.gate_shift)))
        c = n + rne(z * (256 * hidden[j] - n), 15)
        for name, value in (("a_r", a_r), ("a_z", a_z), ("a_x", a_x), ("a_h", a_h), ("q", q), ("c", c)):
            sums[name].append(value)
        gate_r.append(r)
        gate_z.append(z)
        candidate.append(n)
        hidden_new.append(narrow("h", rne(c, 8), 8))

    # dense layer
    dense_sums = []
    outputs = []
    for output in range(HIDDEN):
        a_o = wrap32(gru["bd"][output] + sum(gru["Wd"][output][j] * hidden_new[j] for j in range(HIDDEN)))
        stage = "gain" if output < BANDS else "step"
        dense_sums.append(a_o)
        outputs.append(sigmoid(narrow(stage, rne(a_o, config.dense_shift))))
    gains = outputs[:BANDS]
    steps = outputs[BANDS:]

    # scaler and weight update
    enhanced = []
    normalized = []
    gradient = []
    for k in range(BINS):
        gain = gains[band[k]]
        enhanced.append((narrow("S", rne(residual[k][0] * gain, 15)),
                         narrow("S", rne(residual[k][1] * gain, 15))))
        t = rne(steps[band[k]] * mantissa[k], 15)
        normalized.append(t)
        gradient.append((narrow("G", rne((t * residual[k][0]) << shift[k], 16)),
                         narrow("G", rne((t * residual[k][1]) << shift[k], 16))))
    weights_new = []
    for p in range(PARTITIONS):
        row = []
        for k in range(BINS):
            wide = update_sum(record.weights[p][k], gradient[k], record.reference[p][k])
            row.append((narrow("W", rne(wide[0], 16)), narrow("W", rne(wide[1], 16))))
        weights_new.append(row)

    # output record
    out = pack_hidden(hidden_new)
    for quad in range(BINS // 4):
        beat = 0
        for position in range(4):
            beat |= pack_complex(enhanced[4 * quad + position]) << (32 * position)
        out.append(beat)
    out += pack_rows(weights_new)

    trace = {
        "Acc": accumulator, "Y": echo, "E": residual, "m": mantissa, "n": shift,
        "Ee": residual_energy, "Ex": reference_energy, "L_e": residual_log, "L_x": reference_log,
        "x": features, "h": list(hidden), **sums, "r": gate_r, "z": gate_z, "candidate": candidate,
        "h_new": hidden_new, "a_o": dense_sums, "gains": gains, "steps": steps,
        "t": normalized, "G": gradient, "S": enhanced, "W_new": weights_new,
        "band": band, "clipped": clipped,
    }
    return out, trace


# stream files
def split_records(stream):
    # stream holds (tlast, data) pairs; returns the good records and the discarded count
    good = []
    discarded = 0
    current = []
    overrun = False
    for tlast, data in stream:
        current.append(data)
        if overrun:
            if tlast:
                discarded += 1
                current = []
                overrun = False
            continue
        if len(current) == INPUT_BEATS:
            if tlast:
                good.append(current)
                current = []
            else:
                overrun = True
        elif tlast:
            discarded += 1
            current = []
    return good, discarded


def format_input(tlast, data):
    return f"{(tlast << 128) | data:033x}"


def format_output(beat, data):
    tuser = 1 if beat == 0 else 0
    tlast = 1 if beat == OUTPUT_BEATS - 1 else 0
    return f"{(tuser << 129) | (tlast << 128) | data:033x}"


def format_write(address, data):
    return f"{address:04x}{data:08x}"


def format_row(row):
    return f"{row:064x}"


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    lines = read_hex(folder / "in.hex")
    stream = [(line >> 128 & 1, line & ((1 << 128) - 1)) for line in lines]
    writes = [(line >> 32, line & 0xFFFFFFFF) for line in read_hex(folder / "regs.hex")]
    return stream, writes, read_hex(folder / "gmem.hex")


def replay(folder):
    # every good record of the case, with the configuration and GRU memory it runs with;
    # where a second set exists (regs_b.hex, gmem_b.hex) records from 1 on use it
    folder = Path(folder)
    stream, writes, gmem = read_case(folder)
    config = apply_writes(Config(), writes)
    records, _ = split_records(stream)
    second = folder / "regs_b.hex"
    frames = []
    for index, beats in enumerate(records):
        if index == 1 and second.exists():
            writes_b = [(line >> 32, line & 0xFFFFFFFF) for line in read_hex(second)]
            config = apply_writes(config, writes_b)
            gmem = read_hex(folder / "gmem_b.hex")
        frames.append((config, gmem, beats))
    return frames


def show(trace):
    for name, value in trace.items():
        if name in ("Acc", "W_new", "band"):
            continue
        print(f"{name}: {value}")


def main(arguments):
    if len(arguments) not in (1, 2):
        print("usage: aec_model.py CASE_FOLDER [RECORD]", file=sys.stderr)
        return 2
    folder = Path(arguments[0])
    expected = read_hex(folder / "out.hex")
    frames = replay(folder)
    failures = 0
    if len(expected) != len(frames) * OUTPUT_BEATS:
        print(f"out.hex has {len(expected)} beats, the stream gives {len(frames)} good records")
        failures += 1
    for index, (config, gmem, beats) in enumerate(frames):
        out, trace = run_frame(config, gmem, beats)
        for beat, data in enumerate(out):
            line = int(format_output(beat, data), 16)
            position = index * OUTPUT_BEATS + beat
            if position >= len(expected) or expected[position] != line:
                print(f"record {index} beat {beat}: model {line:033x}")
                failures += 1
                break
        if len(arguments) == 2 and index == int(arguments[1]):
            show(trace)
    print(f"{folder}: {len(frames)} records, {failures} differ from the model")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
