"""Properties of the reference model taken from the specification."""

import math
import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import jcr_model as jcr  # noqa: E402
from model import kernel  # noqa: E402


@pytest.fixture(scope="module")
def table():
    return kernel.kernel_table()


@pytest.fixture(scope="module")
def rows(table):
    return [jcr.make_row(coefs) for coefs in table]


def tone_groups(count, freq, amplitude, tone_phase=0, delay=0.0, noise=0.0, seed=1):
    rng = random.Random(seed)
    groups = []
    for g in range(count):
        samples = []
        for lane in range(4):
            instant = 4 * g + lane + delay
            value = amplitude * math.cos(2 * math.pi * (tone_phase + freq * instant) / 65536)
            value += rng.gauss(0.0, noise) if noise else 0.0
            samples.append(min(max(math.floor(value + 0.5), -512), 511))
        groups.append((True, samples))
    return groups


# Kernel

def test_phase_zero_reproduces_sample(table, rows):
    assert table[0] == [0] * 6 + [2047] + [0] * 5

    rng = random.Random(7)
    groups = [(True, [rng.randint(-512, 511) for _ in range(4)]) for _ in range(64)]
    samples = [x for _, group in groups for x in group]
    for shift in range(8):
        result = jcr.run(groups, rows, [256 * shift] * 4)
        for g in range(4, 62):
            assert result.corr_valid[g]
            for lane in range(4):
                v = samples[4 * g + lane - shift]
                assert result.lane_outputs[g][lane] == (2047 * v + 32) >> 6


def test_kernel_rows_have_unit_gain(table):
    for phase in range(256):
        assert abs(kernel.ideal_row(phase).sum() - 1.0) < 1e-12
    for coefs in table:
        assert 2040 <= sum(coefs) <= 2056
        assert all(-2048 <= c <= 2047 for c in coefs)


def test_interpolation_error_on_slow_tone(table):
    # Measured worst case 25.9 LSB of y (0.81 input LSB) at 0.05 cycles per sample, amplitude 400.
    frequency = 0.05
    amplitude = 400
    n = np.arange(-20, 40)
    worst = 0.0
    for phase in range(256):
        for start in np.linspace(0, 2 * np.pi, 7, endpoint=False):
            x = np.floor(amplitude * np.cos(2 * np.pi * frequency * n + start) + 0.5).astype(int)
            w = jcr.window(list(x), 20, 0)
            y = jcr.mac(table[phase], w)
            exact = 32 * amplitude * np.cos(-2 * np.pi * frequency * phase / 256 + start)
            worst = max(worst, abs(y - exact))
    assert worst < 32


# Rows and parity

def test_row_layout_round_trip():
    rng = random.Random(3)
    for _ in range(500):
        coefs = [rng.randint(-2048, 2047) for _ in range(12)]
        row = jcr.make_row(coefs)
        assert row >> 156 == 0
        assert jcr.split_row(row)[0] == coefs
        assert jcr.row_parity_ok(row)
        for c, q in zip(*jcr.split_row(row)):
            assert (bin(c & 0xFFF).count("1") + q) % 2 == 0


def test_row_bit_positions():
    one_hot = [0] * 12
    one_hot[10] = 1
    assert jcr.make_row(one_hot) == (1 << 128) | (1 << 154)

    one_hot = [0] * 12
    one_hot[9] = -1
    assert jcr.make_row(one_hot) == 0xFFF << 108

    one_hot = [0] * 12
    one_hot[0] = 1
    assert jcr.make_row(one_hot) == 1 | (1 << 120)

    one_hot = [0] * 12
    one_hot[11] = 0x7FF
    assert jcr.make_row(one_hot) == (0x7FF << 140) | (1 << 155)


def test_injected_parity_fails_check():
    row = jcr.make_row([5] * 12, inject=True)
    assert row == jcr.make_row([5] * 12) ^ (1 << 120)
    assert not jcr.row_parity_ok(row)


def test_bad_row_sets_lane_parity_flag(rows):
    bad = list(rows)
    bad[0x40] = jcr.make_row(jcr.split_row(rows[0x40])[0], inject=True)
    groups = tone_groups(32, 0x0800, 300)
    result = jcr.run(groups, [rows, bad, rows, rows], [0x000, 0x040, 0x080, 0x0C0])
    assert result.lane_parity_error == [False, True, False, False]
    reference = jcr.run(groups, rows, [0x000, 0x040, 0x080, 0x0C0])
    assert result.corr_data == reference.corr_data


# Positions

@pytest.mark.parametrize("acc, nom_delay, expected", [
    (0x7FFF, 0x0C0, (7, 255)),
    (0x0700, 0x7FF, (7, 255)),
    (-0x8000, 0x7FF, (0, 0)),
    (-0x00C1, 0x0C0, (0, 0)),
    (-0x0040, 0x0C0, (0, 0x80)),
    (0x0000, 0x2A5, (2, 0xA5)),
])
def test_position_saturates(acc, nom_delay, expected):
    assert jcr.position(acc, nom_delay) == expected


def test_accumulator_saturates_both_ends():
    updates = [jcr.Update(2, 0x7F00, 0x100, 0), jcr.Update(60, -0x7F00, -0x100, 0)]
    acc = jcr.accumulator_trace(120, updates)
    assert acc[:2] == [0, 0]
    assert acc[2] == 0x7F00
    assert acc[3] == 0x7FFF
    assert acc[59] == 0x7FFF
    assert acc[60] == -0x7F00
    assert acc[61] == -0x8000
    assert acc[119] == -0x8000


# Group validity

def test_validity_after_gap(rows):
    groups = tone_groups(60, 0x0800, 300)
    for g in (20, 21):
        groups[g] = (False, groups[g][1])
    result = jcr.run(groups, rows, [0x123] * 4)
    valid = result.corr_valid
    assert valid[:4] == [False] * 4
    assert valid[4] and valid[17]
    assert not any(valid[18:26])
    assert all(valid[26:58])
    assert valid[-3] and not valid[-2] and not valid[-1]
    assert all(data == 0 for data, ok in zip(result.corr_data, valid) if not ok)


# Estimator

@pytest.mark.parametrize("delay", [0.4, -0.7, 1.3])
def test_estimate_converges_to_timing_offset(delay):
    # Measured: the mean of the last 16 estimates is within 7 LSB (0.03 sample) of 256 d.
    freq = 0x0C00
    groups = tone_groups(2400, freq, 400, tone_phase=0x1234, delay=delay)
    settings = jcr.Estimator(True, freq, 0x1234, 12)
    updates = jcr.estimator_updates(groups, settings)
    final = np.mean([update.estimate for update in updates[-16:]])
    assert abs(final - 256 * delay) < 10


def test_estimator_off_leaves_positions_nominal(rows):
    groups = tone_groups(200, 0x0C00, 400, delay=0.5)
    result = jcr.run(groups, rows, [0x100] * 4, jcr.Estimator(False, 0x0C00, 0, 8))
    assert result.updates == []
    assert set(result.acc) == {0}


def test_update_timing_and_slope(rows):
    freq = 0x0C00
    groups = tone_groups(400, freq, 400, delay=0.8)
    for g in (10, 30):
        groups[g] = (False, groups[g][1])
    settings = jcr.Estimator(True, freq, 0, 10)
    result = jcr.run(groups, rows, [0x100] * 4, settings)

    first = result.updates[0]
    assert first.block_last_group == 34
    assert first.group == 46
    assert all(value == 0 for value in result.acc[:46])
    assert result.acc[46] == first.estimate
    assert first.slope == int(jcr.sat(first.estimate, 16) / 32)
    assert result.acc[47] == first.estimate + first.slope

    second = result.updates[1]
    assert second.block_last_group == 34 + 8 + 30
    assert result.acc[second.group - 1] == first.estimate + (second.group - 1 - 46) * first.slope
    assert result.acc[second.group] == second.estimate



@pytest.mark.parametrize("level, step, slope", [(2, -1, 0), (-2, 2, 0), (40, -39, -1), (-40, 40, 1)])
def test_slope_rounds_toward_zero(level, step, slope):
    # TONE_FREQ 0 and TONE_PHASE 0x4000 mix every lane 0 sample with SIN[64] = 511
    groups = [(True, [level, 0, 0, 0])] * 400
    updates = jcr.estimator_updates(groups, jcr.Estimator(True, 0, 0x4000, 13))
    assert len(updates) > 4
    estimate = 0
    for update in updates:
        assert update.estimate - estimate == step
        assert update.slope == slope
        estimate = update.estimate

def test_settling_groups_are_not_accumulated():
    freq = 0x0C00
    groups = tone_groups(200, freq, 400, delay=0.3)
    settings = jcr.Estimator(True, freq, 0, 10)
    reference = jcr.estimator_updates(groups, settings)
    assert reference[0].block_last_group == 30

    for g in (31, 32, 34, 36, 37):
        groups[g] = (False, [511, 511, 511, 511])
    assert jcr.estimator_updates(groups, settings) == reference


def test_invalid_group_extends_the_block():
    freq = 0x0C00
    groups = tone_groups(200, freq, 400, delay=0.3)
    groups[12] = (False, groups[12][1])
    settings = jcr.Estimator(True, freq, 0, 10)
    first = jcr.estimator_updates(groups, settings)[0]
    assert first.block_last_group == 32
    assert first.group == 44


# Capture records

def test_record_round_trip_and_fields():
    record = jcr.Record(window=list(range(-6, 6)), y=-12345, phase=0xA5, shift=5, valid=True,
                        estimate=-300, nco=0xBEEF, lane=3)
    word = jcr.pack_record(record)
    assert word >> 182 == 0
    assert jcr.unpack_record(word) == record
    assert (word >> 120) & 0xFFFF == (-12345) & 0xFFFF
    assert (word >> 136) & 0xFF == 0xA5
    assert (word >> 147) & 1 == 1
    assert (word >> 164) & 0xFFFF == 0xBEEF
    assert word & 0x3FF == (-6) & 0x3FF


def test_capture_uses_one_group(rows):
    groups = tone_groups(2200, 0x0C00, 400, tone_phase=0x1000)
    result = jcr.run(groups, rows, [0x0C0, 0x1D3, 0x2A5, 0x34C])
    records = jcr.capture(result, 2, 40, 0x1000, 0x0C00)
    assert len(records) == 256
    samples = [x for _, group in groups for x in group]
    for i, record in enumerate(records):
        g = 40 + 8 * i
        assert record.nco == (0x1000 + (4 * g + 2) * 0x0C00) & 0xFFFF
        assert (record.shift, record.phase) == (2, 0xA5)
        assert record.window == samples[4 * g + 2 - 2 - 6:4 * g + 2 - 2 + 6]
        assert record.y == result.lane_outputs[g][2]


# Update pass

def flat_records(phase, count, y, sample, valid=True):
    return [jcr.Record(window=[sample] * 12, y=y, phase=phase, shift=0, valid=valid,
                       estimate=0, nco=0, lane=0) for _ in range(count)]


def test_small_error_moves_taps_by_full_sum(rows):
    settings = jcr.CalSettings(mu_shift=12, tone_amp=0, tone_freq=0, nom_delay=0)
    records = flat_records(0x33, 256, y=1, sample=20)
    assert (1 * 20 + (1 << 11)) >> 12 == 0

    result = jcr.update_pass(rows, records, settings)
    assert result.written == [0x33]
    before = jcr.split_row(rows[0x33])[0]
    after = jcr.split_row(result.rows[0x33])[0]
    assert after == [c - 1 for c in before]
    assert jcr.row_parity_ok(result.rows[0x33])
    assert all(result.rows[p] == rows[p] for p in range(256) if p != 0x33)


def test_invalid_records_are_skipped(rows):
    settings = jcr.CalSettings(mu_shift=4, tone_amp=300, tone_freq=0x0C00, nom_delay=0x123)
    rng = random.Random(11)
    records = []
    for i in range(256):
        records.append(jcr.Record(window=[rng.randint(-512, 511) for _ in range(12)],
                                  y=rng.randint(-9000, 9000), phase=rng.choice([1, 2, 200]),
                                  shift=0, valid=i % 3 != 0, estimate=0,
                                  nco=rng.randint(0, 0xFFFF), lane=1))
    valid_only = [record for record in records if record.valid]
    assert jcr.update_pass(rows, records, settings) == jcr.update_pass(rows, valid_only, settings)

    none_valid = [jcr.Record(**{**record.__dict__, "valid": False}) for record in records]
    assert jcr.update_pass(rows, none_valid, settings).rows == rows


def test_update_independent_of_record_order(rows):
    settings = jcr.CalSettings(mu_shift=10, tone_amp=11000, tone_freq=0x0C00, nom_delay=0x2A5)
    groups = tone_groups(2200, 0x0C00, 350, tone_phase=0x0400, noise=4.0)
    result = jcr.run(groups, rows, [0x2A5, 0x1D3, 0x34C, 0x10F])
    records = jcr.capture(result, 0, 20, 0x0400, 0x0C00)
    for i, record in enumerate(records):
        record.phase = (0xA5, 0xA6, 0x10)[i % 3]

    forward = jcr.update_pass(rows, records, settings)
    shuffled = list(records)
    random.Random(5).shuffle(shuffled)
    assert jcr.update_pass(rows, shuffled, settings).rows == forward.rows
    first_valid = []
    for record in records:
        if record.valid and record.phase not in first_valid:
            first_valid.append(record.phase)
    assert forward.written == first_valid
    assert sorted(first_valid) == [0x10, 0xA5, 0xA6]
    assert forward.rows[0xA5] != rows[0xA5]


def test_reference_and_rounding():
    settings = jcr.CalSettings(mu_shift=0, tone_amp=0xFFFF, tone_freq=0x0C00, nom_delay=0x7FF)
    nco = 0x0100
    rphase = (nco - ((0x7FF * 0x0C00) >> 8)) & 0xFFFF
    assert jcr.reference(nco, settings) == (0xFFFF * jcr.COS[rphase >> 8]) >> 9

    row = jcr.make_row([2047] + [-2048] * 11)
    rows = [row] * 256
    records = [jcr.Record(window=[-1] + [1] * 11, y=30000, phase=7, shift=0, valid=True,
                          estimate=0, nco=0x4000, lane=0)]
    settings = jcr.CalSettings(mu_shift=0, tone_amp=0, tone_freq=0, nom_delay=0)
    coefs = jcr.split_row(jcr.update_pass(rows, records, settings).rows[7])[0]
    assert coefs == [2047] + [-2048] * 11


def test_parity_error_stops_pass(rows):
    bad = list(rows)
    bad[0x20] ^= 1 << 3
    settings = jcr.CalSettings(mu_shift=2, tone_amp=0, tone_freq=0, nom_delay=0)
    records = flat_records(0x10, 4, 5, 7) + flat_records(0x20, 4, 5, 7) + flat_records(0x30, 4, 5, 7)
    result = jcr.update_pass(bad, records, settings)
    assert result.parity_error_row == 0x20
    assert result.written == [0x10]
    assert result.rows[0x20] == bad[0x20]
    assert result.rows[0x30] == bad[0x30]


def test_rows_visited_in_order_of_first_record(rows):
    bad = list(rows)
    bad[0x40] ^= 1 << 3
    settings = jcr.CalSettings(mu_shift=2, tone_amp=0, tone_freq=0, nom_delay=0)
    records = flat_records(0x40, 4, 5, 7) + flat_records(0x30, 4, 5, 7)
    result = jcr.update_pass(bad, records, settings)
    assert result.parity_error_row == 0x40
    assert result.written == []
    assert result.rows[0x30] == bad[0x30]


# Vectors

def test_vectors_are_current():
    command = [sys.executable, str(ROOT / "model" / "make_vectors.py"), "--check"]
    completed = subprocess.run(command, capture_output=True, text=True)
    assert completed.returncode == 0, completed.stdout + completed.stderr


def test_workload_expected_matches_kernel_file(rows):
    lines = (ROOT / "tests" / "cases" / "kernel_taps12.hex").read_text().splitlines()
    assert lines[0].startswith("// Generated by model/make_vectors.py")
    assert [int(line, 16) for line in lines[1:]] == rows
