"""Bit-exact reference model of the Mbira-JCR datapath, estimator and calibration engine."""

import math
from dataclasses import dataclass, field

TAPS = 12
PHASES = 256
LATENCY = 10
WINDOW_BEFORE = 4
WINDOW_AFTER = 2

SIN = [math.floor(511 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(256)]
COS = [math.floor(511 * math.cos(2 * math.pi * i / 256) + 0.5) for i in range(256)]


# Integer helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def parity(value, bits=12):
    return bin(to_unsigned(value, bits)).count("1") & 1


# Sample groups

def pack_group(samples, bits=10):
    word = 0
    for lane, sample in enumerate(samples):
        word |= to_unsigned(sample, bits) << (bits * lane)
    return word


def unpack_group(word, bits=10, lanes=4):
    return [to_signed(word >> (bits * lane), bits) for lane in range(lanes)]


# Positions

def position(acc, nom_delay):
    pos = min(max(acc + nom_delay, 0), 2047)
    return pos >> 8, pos & 0xFF


# Window and tap select

def window(samples, n, shift, taps=TAPS):
    """Returns w_t = x[n - shift - taps/2 + t]. Samples outside the list read as 0."""
    start = n - shift - taps // 2
    result = []
    for t in range(taps):
        index = start + t
        result.append(samples[index] if 0 <= index < len(samples) else 0)
    return result


# Coefficient rows

def make_row(coefs, inject=False):
    """Packs 12 coefficients into the 156-bit row word {narrow[27:0], wide[127:0]}."""
    if len(coefs) != TAPS:
        raise ValueError("a row holds 12 coefficients")
    parities = [parity(c) for c in coefs]
    if inject:
        parities[0] ^= 1

    wide = 0
    for t in range(10):
        wide |= to_unsigned(coefs[t], 12) << (12 * t)
    for t in range(8):
        wide |= parities[t] << (120 + t)

    narrow = to_unsigned(coefs[10], 12) | (to_unsigned(coefs[11], 12) << 12)
    for j in range(4):
        narrow |= parities[8 + j] << (24 + j)

    return (narrow << 128) | wide


def split_row(row):
    """Returns (coefs, parity bits) of a 156-bit row word."""
    wide = row & ((1 << 128) - 1)
    narrow = row >> 128
    coefs = [to_signed(wide >> (12 * t), 12) for t in range(10)]
    coefs += [to_signed(narrow, 12), to_signed(narrow >> 12, 12)]
    parities = [(wide >> (120 + t)) & 1 for t in range(8)]
    parities += [(narrow >> (24 + j)) & 1 for j in range(4)]
    return coefs, parities


def row_parity_ok(row):
    coefs, parities = split_row(row)
    return all(parity(c) == q for c, q in zip(coefs, parities))


def row_macro_words(row):
    """Returns the (wide, narrow) macro words of a row."""
    return row & ((1 << 128) - 1), row >> 128


# Multiply, round, saturate

def mac(coefs, window_samples):
    total = sum(c * w for c, w in zip(coefs, window_samples))
    return sat((total + 32) >> 6, 16)


# Jitter estimator settings

@dataclass
class Estimator:
    enabled: bool = False
    tone_freq: int = 0
    tone_phase: int = 0
    est_shift: int = 0


@dataclass
class Update:
    group: int
    estimate: int
    slope: int
    block_last_group: int


def estimator_updates(groups, settings):
    """Runs the estimator over the processed groups and returns its updates in order.

    groups is the list of (valid, samples) from g0 on. Group indices are relative to g0.
    """
    if not settings.enabled:
        return []

    f = settings.tone_freq
    estimate = 0
    accumulated = 0
    count = 0
    skip = 0
    updates = []

    for j in range((len(groups) + 1) // 2):
        group = 2 * j
        valid, samples = groups[group]
        nco = to_unsigned(settings.tone_phase + 8 * j * f, 16)

        if skip:
            skip -= 1
            continue
        if not valid:
            continue

        index = to_unsigned(nco + ((estimate * f) >> 8), 16) >> 8
        accumulated += samples[0] * SIN[index]
        count += 1
        if count < 16:
            continue

        new_estimate = sat(estimate - (accumulated >> settings.est_shift), 16)
        step = sat(new_estimate - estimate, 16)
        slope = step // 32 if step >= 0 else -(-step // 32)
        updates.append(Update(group + 12, new_estimate, slope, group))
        estimate = new_estimate
        accumulated = 0
        count = 0
        skip = 3

    return updates


def accumulator_trace(length, updates):
    """acc(g) for g = 0 .. length-1 relative to g0."""
    by_group = {update.group: update for update in updates}
    acc = 0
    slope = 0
    trace = []
    for group in range(length):
        if group in by_group:
            acc = by_group[group].estimate
            slope = by_group[group].slope
        elif group > 0:
            acc = sat(acc + slope, 16)
        trace.append(acc)
    return trace


# Whole run

@dataclass
class RunResult:
    corr_valid: list = field(default_factory=list)
    corr_data: list = field(default_factory=list)
    lane_outputs: list = field(default_factory=list)
    acc: list = field(default_factory=list)
    positions: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    updates: list = field(default_factory=list)
    lane_parity_error: list = field(default_factory=lambda: [False] * 4)


def run(groups, kernels, nom_delay, estimator=None):
    """Runs the corrector from g0 over groups, a list of (valid, samples).

    kernels holds the active bank of each lane (four mappings from phase to row word), or
    one mapping shared by all lanes. Group indices in the result are relative to g0, and
    groups before g0 count as invalid with zero samples.
    """
    estimator = estimator or Estimator()
    if hasattr(kernels, "keys") or len(kernels) != 4:
        kernels = [kernels] * 4

    samples = [x for _, group_samples in groups for x in group_samples]
    valid = [bool(v) for v, _ in groups]
    updates = estimator_updates(groups, estimator)
    acc = accumulator_trace(len(groups), updates)
    result = RunResult(acc=acc, updates=updates)

    for g in range(len(groups)):
        out_valid = g >= WINDOW_BEFORE and g + WINDOW_AFTER < len(groups)
        out_valid = out_valid and all(valid[g - WINDOW_BEFORE:g + WINDOW_AFTER + 1])
        word = 0
        outputs = []
        positions = []
        windows = []

        for lane in range(4):
            shift, phase = position(acc[g], nom_delay[lane])
            row = kernels[lane][phase]
            coefs, _ = split_row(row)
            w = window(samples, 4 * g + lane, shift)
            y = mac(coefs, w) if out_valid else 0
            if out_valid and not row_parity_ok(row):
                result.lane_parity_error[lane] = True
            word |= to_unsigned(y, 16) << (16 * lane)
            outputs.append(y)
            positions.append((shift, phase))
            windows.append(w)

        result.corr_valid.append(out_valid)
        result.corr_data.append(word)
        result.lane_outputs.append(outputs)
        result.positions.append(positions)
        result.windows.append(windows)

    return result


# Capture records

RECORD_FIELDS = (
    ("window", 0, 120),
    ("y", 120, 16),
    ("phase", 136, 8),
    ("shift", 144, 3),
    ("valid", 147, 1),
    ("estimate", 148, 16),
    ("nco", 164, 16),
    ("lane", 180, 2),
)


@dataclass
class Record:
    window: list
    y: int
    phase: int
    shift: int
    valid: bool
    estimate: int
    nco: int
    lane: int


def pack_record(record):
    word = 0
    for t, sample in enumerate(record.window):
        word |= to_unsigned(sample, 10) << (10 * t)
    word |= to_unsigned(record.y, 16) << 120
    word |= (record.phase & 0xFF) << 136
    word |= (record.shift & 0x7) << 144
    word |= int(bool(record.valid)) << 147
    word |= to_unsigned(record.estimate, 16) << 148
    word |= to_unsigned(record.nco, 16) << 164
    word |= (record.lane & 0x3) << 180
    return word


def unpack_record(word):
    return Record(
        window=[to_signed(word >> (10 * t), 10) for t in range(TAPS)],
        y=to_signed(word >> 120, 16),
        phase=(word >> 136) & 0xFF,
        shift=(word >> 144) & 0x7,
        valid=bool((word >> 147) & 1),
        estimate=to_signed(word >> 148, 16),
        nco=(word >> 164) & 0xFFFF,
        lane=(word >> 180) & 0x3,
    )


def capture(result, lane, first_group, tone_phase, tone_freq, count=256, spacing=8):
    """Records of lane taken from groups first_group + spacing * i of a run (relative to g0)."""
    records = []
    for i in range(count):
        g = first_group + spacing * i
        shift, phase = result.positions[g][lane]
        records.append(Record(
            window=list(result.windows[g][lane]),
            y=result.lane_outputs[g][lane],
            phase=phase,
            shift=shift,
            valid=result.corr_valid[g],
            estimate=result.acc[g],
            nco=to_unsigned(tone_phase + (4 * g + lane) * tone_freq, 16),
            lane=lane,
        ))
    return records


# Update pass

@dataclass
class CalSettings:
    mu_shift: int
    tone_amp: int
    tone_freq: int
    nom_delay: int


@dataclass
class PassResult:
    rows: list
    written: list
    parity_error_row: int = None


def reference(nco, settings):
    rphase = to_unsigned(nco - ((settings.nom_delay * settings.tone_freq) >> 8), 16)
    return (settings.tone_amp * COS[rphase >> 8]) >> 9


def update_pass(rows, records, settings):
    """One update pass over a lane's shadow bank (a list of 256 row words).

    Rows are visited in the order of their first valid record. On a parity error the pass stops at
    that row, which is left as it was, and rows written before it keep their new value.
    """
    sums = {}
    for record in records:
        if not record.valid:
            continue
        error = record.y - reference(record.nco, settings)
        row_sums = sums.setdefault(record.phase, [0] * TAPS)
        for t in range(TAPS):
            row_sums[t] += error * record.window[t]

    new_rows = list(rows)
    written = []
    rounding = (1 << (settings.mu_shift - 1)) if settings.mu_shift else 0

    for phase in sums:
        if not row_parity_ok(new_rows[phase]):
            return PassResult(new_rows, written, phase)
        coefs, _ = split_row(new_rows[phase])
        coefs = [sat(c - ((g + rounding) >> settings.mu_shift), 12)
                 for c, g in zip(coefs, sums[phase])]
        new_rows[phase] = make_row(coefs)
        written.append(phase)

    return PassResult(new_rows, written)
