import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aec_model as model
from aec_model import BANDS, BINS, HIDDEN, PARTITIONS, Config, Record

# every file under tests/cases is generated here from fixed seeds, so rerun this
# script and commit its output whenever the model or a case changes
CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"

# echo path scale of each partition, Q2.14
PATH_SCALE = [5700, 4000, 2800, 1950, 1370, 960, 670, 470]


def noise(rng, scale):
    # sum of four uniforms, near gaussian with a deviation of about scale
    return (sum(rng.randint(-scale, scale) for _ in range(4)) * 7) // 8


def level(rng, low, high):
    return (rng.randint(256, 511) << rng.randint(low, high - 1)) >> 8


def complex_noise(rng, scale, bits=16):
    return model.sat(noise(rng, scale), bits), model.sat(noise(rng, scale), bits)


def make_gru(rng, weight_scale=40, bias_limit=1 << 16):
    weights = model.empty_gru()
    for name, value in weights.items():
        if name.startswith("W"):
            for row in value:
                for index in range(HIDDEN):
                    row[index] = model.sat(noise(rng, weight_scale), 8)
        else:
            for index in range(HIDDEN):
                value[index] = rng.randint(-bias_limit, bias_limit)
    return weights


def make_record(rng, reference_range=(6, 13), near_range=(0, 8), power_floor=1 << 20):
    hidden = [model.sat(noise(rng, 45), 8) for _ in range(HIDDEN)]
    amplitude = [level(rng, *reference_range) for _ in range(BINS)]
    reference = [[complex_noise(rng, (amplitude[k] * rng.randint(128, 384)) >> 8) for k in range(BINS)]
                 for _ in range(PARTITIONS)]
    true_path = [[complex_noise(rng, PATH_SCALE[p]) for _ in range(BINS)] for p in range(PARTITIONS)]
    weights = [[(model.sat(true_path[p][k][0] + noise(rng, PATH_SCALE[p] // 6), 16),
                 model.sat(true_path[p][k][1] + noise(rng, PATH_SCALE[p] // 6), 16))
                for k in range(BINS)] for p in range(PARTITIONS)]
    near = [level(rng, *near_range) for _ in range(BANDS)]
    power = []
    mic = []
    truth = Record(hidden, [], [], reference, true_path)
    for k in range(BINS):
        energy = sum(reference[p][k][0] ** 2 + reference[p][k][1] ** 2 for p in range(PARTITIONS))
        power.append(model.satu(energy + power_floor, 32))
        real, imaginary = model.filter_sum(truth, k)
        mic.append((model.sat(model.rne(real, 14) + noise(rng, near[k // 8]), 16),
                    model.sat(model.rne(imaginary, 14) + noise(rng, near[k // 8]), 16)))
    return Record(hidden, power, mic, reference, weights)


def cancel_residual(record, bins):
    # mic equal to the echo estimate gives a residual of exactly zero
    for k in bins:
        real, imaginary = model.filter_sum(record, k)
        record.mic[k] = (model.sat(model.rne(real, 14), 16), model.sat(model.rne(imaginary, 14), 16))


def input_lines(beats, last=None):
    last = len(beats) - 1 if last is None else last
    return [model.format_input(1 if index == last else 0, data) for index, data in enumerate(beats)]


def config_writes(config, run):
    writes = sorted(config.registers().items())
    writes.append((model.CTRL, 3 if run else 2))
    return writes


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.files = {}
        self.traces = []
        self.stream = []
        self.outputs = []

    def add_record(self, config, gmem, record):
        beats = model.pack_record(record)
        self.stream += input_lines(beats)
        out, trace = model.run_frame(config, gmem, beats)
        self.outputs += [model.format_output(beat, data) for beat, data in enumerate(out)]
        self.traces.append(trace)

    def finish(self, writes, gmem):
        lines = [int(line, 16) for line in self.stream]
        good, _ = model.split_records([(line >> 128 & 1, line & ((1 << 128) - 1)) for line in lines])
        if len(good) * model.OUTPUT_BEATS != len(self.outputs):
            raise RuntimeError(f"{self.name}: stream holds {len(good)} good records")
        self.files["count.hex"] = [f"{len(writes):08x}", f"{len(self.stream):08x}", f"{len(self.outputs):08x}"]
        self.files["regs.hex"] = [model.format_write(*write) for write in writes]
        self.files["gmem.hex"] = [model.format_row(row) for row in gmem]
        self.files["in.hex"] = self.stream
        self.files["out.hex"] = self.outputs


def case_basic():
    case = Case("basic", 1)
    gmem = model.pack_gmem(make_gru(case.rng))
    for _ in range(4):
        case.add_record(Config(), gmem, make_record(case.rng))
    case.finish([], gmem)
    return case


def case_workload():
    case = Case("workload", 2)
    gmem = model.pack_gmem(make_gru(case.rng))
    for _ in range(12):
        case.add_record(Config(), gmem, make_record(case.rng))
    case.finish([], gmem)
    return case


def corner_gru(rng):
    gru = make_gru(rng)

    # gates and dense outputs driven into saturation by full-scale hidden states
    for gate, positive, negative in (("r", 0, 1), ("z", 2, 4), ("n", 4, 5)):
        gru["Wh_" + gate][positive] = [127] * HIDDEN
        gru["bh_" + gate][positive] = 1 << 16
        gru["Wh_" + gate][negative] = [-128] * HIDDEN
        gru["bh_" + gate][negative] = -(1 << 16)
    gru["Wx_n"][5] = [-128] * HIDDEN
    gru["bx_n"][5] = -(1 << 16)

    # an update gate that follows h keeps h' at full scale for the dense layer
    for neuron in range(6, HIDDEN):
        gru["Wh_z"][neuron] = [127] * HIDDEN
    for positive, negative in ((0, 1), (16, 17)):
        gru["Wd"][positive] = [127] * HIDDEN
        gru["bd"][positive] = 1 << 16
        gru["Wd"][negative] = [-128] * HIDDEN
        gru["bd"][negative] = -(1 << 16)
    return gru


def case_corners():
    case = Case("corners", 3)
    rng = case.rng
    config = Config()
    gmem = model.pack_gmem(corner_gru(rng))

    # power range and a band with zero energy
    record = make_record(rng)
    for k in range(16):
        record.power[k] = 0
    cancel_residual(record, range(8))
    for k in range(16, BINS):
        exponent = 10 + ((k - 16) * 22) // (BINS - 16)
        record.power[k] = model.satu(rng.randint(1 << exponent, (2 << exponent) - 1), 31)
    record.power[16] = 1 << 10
    record.power[17] = 1
    record.power[125] = 0x7FFFFFFF
    record.power[126] = 0x80000000
    record.power[127] = 0xFFFFFFFF
    case.add_record(config, gmem, record)

    # full scale bins and a quiet reference that saturates G and the weights
    record = make_record(rng)
    record.hidden = [-128] * HIDDEN
    minimum = (-32768, -32768)
    maximum = (32767, 32767)
    for k in range(16):
        for p in range(PARTITIONS):
            record.reference[p][k] = minimum if k % 4 < 2 else (-32768, 0)
            record.weights[p][k] = minimum if (p + k) % 2 == 0 else maximum
        record.mic[k] = minimum if k % 2 == 0 else maximum
        record.power[k] = 1 << 12
    for k in range(16, 32):
        for p in range(PARTITIONS):
            record.reference[p][k] = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
            record.weights[p][k] = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
        record.mic[k] = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
        record.power[k] = rng.randint(1, 1 << 15)
    case.add_record(config, gmem, record)

    # hidden state at full scale, loud reference
    record = make_record(rng, reference_range=(11, 15))
    record.hidden = [127] * HIDDEN
    case.add_record(config, gmem, record)

    # alternating hidden state and a silent top band
    record = make_record(rng)
    record.hidden = [127 if index % 2 else -128 for index in range(HIDDEN)]
    for k in range(120, BINS):
        record.power[k] = 0
    cancel_residual(record, range(120, BINS))
    case.add_record(config, gmem, record)

    case.finish([], gmem)
    return case


def case_errors():
    case = Case("errors", 4)
    rng = case.rng
    config = Config()
    gmem = model.pack_gmem(make_gru(rng))
    case.add_record(config, gmem, make_record(rng))

    # tlast early at beat 100
    beats = model.pack_record(make_record(rng))
    case.stream += input_lines(beats[:101])

    # tlast missing at beat 577 and given at beat 600
    beats = model.pack_record(make_record(rng)) + model.pack_record(make_record(rng))[:23]
    case.stream += input_lines(beats)

    for _ in range(2):
        case.add_record(config, gmem, make_record(rng))
    case.finish([], gmem)
    return case


def case_config():
    case = Case("config", 5)
    rng = case.rng
    first = Config(band_start=[0, 2, 4, 6, 8, 11, 14, 18, 22, 27, 33, 40, 49, 60, 76, 98],
                   gate_shift=4, dense_shift=3, residual_shift=5, reference_shift=5,
                   residual_offset=0x1300, reference_offset=0x1A00)
    second = Config(band_start=[0, 4, 8, 12, 16, 20, 24, 28, 36, 44, 52, 64, 80, 96, 112, 120],
                    gate_shift=5, dense_shift=4, residual_shift=6, reference_shift=4,
                    residual_offset=0x1500, reference_offset=0x1C00)
    first_gru = make_gru(rng, weight_scale=56)
    gmem = model.pack_gmem(first_gru)
    changed = [6, 77, 150, 201, 231, 249]
    other = model.pack_gmem(make_gru(rng, weight_scale=56))
    gmem_b = list(gmem)
    for row in changed:
        gmem_b[row] = other[row]

    case.add_record(first, gmem, make_record(rng))
    for _ in range(3):
        case.add_record(second, gmem_b, make_record(rng))
    writes_b = config_writes(second, run=True)
    if model.apply_writes(first, writes_b) != second:
        raise RuntimeError("config: second register set does not decode to itself")
    case.finish(config_writes(first, run=False), gmem)
    case.files["regs_b.hex"] = [model.format_write(*write) for write in writes_b]
    case.files["gmem_b.hex"] = [model.format_row(row) for row in gmem_b]
    case.files["gmem_b_rows.hex"] = [f"{row:02x}" for row in changed]
    case.files["count_b.hex"] = [f"{len(writes_b):08x}", f"{len(changed):08x}"]
    return case


CASES = (case_basic, case_workload, case_corners, case_errors, case_config)

# narrowings of one frame, by stage
NARROWINGS = {"Y": 256, "E": 256, "x": 32, "r": 32, "z": 32, "n": 32, "h": 32,
              "gain": 16, "step": 16, "S": 256, "G": 256, "W": 2048}
HISTOGRAMS = (("x", -128, 256), ("r", 0, 32768), ("z", 0, 32768), ("candidate", -32768, 65536),
              ("h_new", -128, 256), ("gains", 0, 32768), ("steps", 0, 32768), ("G", -32768, 65536))


def summary(case):
    lines = [f"{case.name}: {len(case.traces)} frames"]
    clipped = Counter()
    for trace in case.traces:
        clipped.update(trace["clipped"])
    lines.append("  clipped  " + "  ".join(
        f"{stage} {clipped[stage]}/{count * len(case.traces)}" for stage, count in NARROWINGS.items()))
    lines.append("  value      eight equal bins over the format range")
    for name, low, span in HISTOGRAMS:
        bins = [0] * 8
        for trace in case.traces:
            for value in trace[name]:
                for part in (value if isinstance(value, tuple) else (value,)):
                    bins[min(7, ((part - low) * 8) // span)] += 1
        lines.append(f"  {name:10s} " + " ".join(f"{count:5d}" for count in bins))
    return "\n".join(lines)


def generate(folder=CASES_FOLDER, quiet=False):
    folder = Path(folder)
    for make in CASES:
        case = make()
        target = folder / case.name
        target.mkdir(parents=True, exist_ok=True)
        for name, lines in case.files.items():
            (target / name).write_text("".join(line + "\n" for line in lines))
        if not quiet:
            print(summary(case))


if __name__ == "__main__":
    generate(sys.argv[1] if len(sys.argv) > 1 else CASES_FOLDER)
