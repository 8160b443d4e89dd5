# Beitbridge-MNAV model checks

import filecmp
import math
import pathlib
import random
import sys
import tempfile
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import make_cases
from mnav_model import (BLOCKS, EMPTY, ERROR_BAD_TAG, ERROR_EXTRA, ERROR_SHORT, LAGS, MAX_LAG,
                        SAMPLES, STATUS_TOO_FEW_BLOCKS, Config, Estimator, coarse_scores, coef_word,
                        coherence_weight, cordic_phase, envelope, find_peak, fine_delay, interpolate,
                        log_code, neighbour_scores, pack_sample, solve_motion)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


@check
def envelope_extremes():
    assert envelope(-32768, -32768) == 40960
    assert envelope(-32768, 0) == 32768
    assert envelope(3, -4) == 4
    assert envelope(0, 0) == 0


@check
def log_code_values():
    assert log_code(1) == 0
    assert log_code(2) == 256
    assert log_code(3) == 384
    assert log_code(255) == 7 * 256 + 254
    assert log_code((1 << 36) + (1 << 35)) == 36 * 256 + 128


@check
def cordic_against_atan2():
    rng = random.Random(5)
    worst = 0
    vectors = [(1 << 20, 0), (0, 1 << 20), (-(1 << 20), 0), (0, -(1 << 20)), (-5000, -1)]
    vectors += [(rng.randrange(-(1 << 37), 1 << 37), rng.randrange(-(1 << 37), 1 << 37))
                for _ in range(5000)]
    for xr, xi in vectors:
        if max(abs(xr), abs(xi)) < 4096:
            continue
        exact = math.atan2(xi, xr) / (2 * math.pi) * 65536
        error = (cordic_phase(xr, xi) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    print(f"    largest CORDIC error {worst:.2f} LSB")
    assert worst <= 4, worst


@check
def review_delay_cases():
    # F = 2.5 with a true delay of 3.1 samples and coarse lag 3
    phi = round(0.75 * 65536)
    assert fine_delay(phi, 3 * 256, 10240, 1638) == 793

    # F = 4 with a true delay of 0.30 samples, with and without interpolation
    phi = round(0.2 * 65536)
    assert fine_delay(phi, 77, 16384, 1024) == 76
    assert fine_delay(phi, 0, 16384, 1024) == 12

    # F = 0 leaves the coarse delay
    assert fine_delay(12345, -300, 0, 0) == -300


@check
def decaying_window_keeps_lag_zero():
    levels = [400] * 16 + [200] * 16 + [100] * (SAMPLES - 32)
    scores = coarse_scores(levels, levels, 1)
    assert find_peak(scores) == 0

    raw = [sum(levels[32 + i] * (levels[32 + i + lag] if 0 <= 32 + i + lag < SAMPLES else 0)
               for i in range(32)) for lag in range(-MAX_LAG, MAX_LAG + 1)]
    assert raw.index(max(raw)) - MAX_LAG == -16


@check
def lowest_lag_wins_a_tie():
    scores = [100] * LAGS
    scores[MAX_LAG - 3] = 500
    scores[MAX_LAG + 5] = 500
    assert find_peak(scores) == -3
    assert find_peak([EMPTY] * LAGS) == 0

    flat = [700] * LAGS
    assert find_peak(flat) == -MAX_LAG
    assert neighbour_scores(flat, -MAX_LAG) == (EMPTY, 700)


@check
def interpolation_sign_and_limits():
    assert interpolate(1000, 900, 960) > 0
    assert interpolate(1000, 960, 900) < 0
    assert interpolate(1000, 900, 1000) == 128
    assert interpolate(1000, 900, 900) == 0
    assert interpolate(1000, EMPTY, 900) == 0
    assert interpolate(1000, 900, 950) == 128 * 50 // 150


@check
def weight_floor():
    floor = 3
    ep = 1 << 20
    et = 3 << 12
    assert ep * et == floor << 32
    assert coherence_weight(1000, 0, ep, et, floor) > 0
    assert coherence_weight(1000, 0, ep, et - 1, floor) == 0
    assert coherence_weight(0, 0, 0, 0, 0) == 0
    assert coherence_weight(1 << 18, 0, 1 << 18, 1 << 18, 0) == 65535


@check
def known_solve():
    gs = [256 - 16 * (n % 8) for n in range(BLOCKS)]
    gy = [8 * (n // 8) - 20 for n in range(BLOCKS)]
    taus = [int(s * 2.5 - y * 1.25) for s, y in zip(gs, gy)]
    fit = solve_motion(taus, [32768] * BLOCKS, list(zip(gs, gy)))
    assert (fit.status, fit.sway, fit.yaw) == (0, 163840, -81920), fit
    assert fit.total_weight == 32768 * BLOCKS and fit.weighted_blocks == BLOCKS


@check
def fit_status_codes():
    coefficients = [(256, 40)] * BLOCKS
    assert solve_motion([500] * BLOCKS, [0] * BLOCKS, coefficients).status == 3
    assert solve_motion([500] * BLOCKS, [60000] * BLOCKS, [(200, 200)] * BLOCKS).status == 4

    # Two blocks whose normal equations have det = 1
    coefficients = [(-6, -5), (-5, -4)] + [(0, 0)] * (BLOCKS - 2)
    weights = [65535, 65535] + [0] * (BLOCKS - 2)
    assert solve_motion([4000, -4000] + [0] * (BLOCKS - 2), weights, coefficients).status == 5
    assert solve_motion([400, -400] + [0] * (BLOCKS - 2), weights, coefficients).status == 0


@check
def too_few_blocks_status():
    # The known solve over 30 weighted blocks
    gs = [256 - 16 * (n % 8) for n in range(BLOCKS)]
    gy = [8 * (n // 8) - 20 for n in range(BLOCKS)]
    taus = [int(s * 2.5 - y * 1.25) for s, y in zip(gs, gy)]
    weights = [32768] * 30 + [0] * (BLOCKS - 30)
    coefficients = list(zip(gs, gy))
    valid = solve_motion(taus, weights, coefficients)
    assert valid.status == 0 and valid.weighted_blocks == 30, valid
    for min_blocks in (1, 29, 30):
        assert solve_motion(taus, weights, coefficients, min_blocks) == valid, min_blocks

    # Below MIN_BLOCKS: status 6, sway and yaw 0, count and W as computed
    for min_blocks in (31, 48, 49, 63):
        fit = solve_motion(taus, weights, coefficients, min_blocks)
        assert (fit.status, fit.sway, fit.yaw) == (STATUS_TOO_FEW_BLOCKS, 0, 0), (min_blocks, fit)
        assert (fit.total_weight, fit.weighted_blocks) == (32768 * 30, 30), fit

    # All 48 weighted: 48 still fits, anything above 48 does not
    full = solve_motion(taus, [32768] * BLOCKS, coefficients, 48)
    assert full.status == 0 and full.weighted_blocks == BLOCKS, full
    for min_blocks in (49, 63):
        assert solve_motion(taus, [32768] * BLOCKS, coefficients, min_blocks).status == 6


@check
def too_few_blocks_order():
    # W = 0 comes first: 3 for any MIN_BLOCKS
    for min_blocks in (0, 1, 48, 63):
        fit = solve_motion([500] * BLOCKS, [0] * BLOCKS, [(256, 40)] * BLOCKS, min_blocks)
        assert fit.status == 3 and fit.weighted_blocks == 0, (min_blocks, fit)

    # Singular over 10 weighted blocks: 6 above 10, 4 at or below
    weights = [60000] * 10 + [0] * (BLOCKS - 10)
    for min_blocks, status in ((0, 4), (10, 4), (11, 6), (48, 6), (63, 6)):
        fit = solve_motion([500] * BLOCKS, weights, [(200, 200)] * BLOCKS, min_blocks)
        assert fit.status == status and fit.weighted_blocks == 10, (min_blocks, fit)
        assert (fit.sway, fit.yaw, fit.total_weight) == (0, 0, 600000), fit

    # Overflow over 2 weighted blocks: 6 above 2, 5 at or below
    coefficients = [(-6, -5), (-5, -4)] + [(0, 0)] * (BLOCKS - 2)
    weights = [65535, 65535] + [0] * (BLOCKS - 2)
    taus = [4000, -4000] + [0] * (BLOCKS - 2)
    for min_blocks, status in ((0, 5), (2, 5), (3, 6), (63, 6)):
        fit = solve_motion(taus, weights, coefficients, min_blocks)
        assert fit.status == status and fit.weighted_blocks == 2, (min_blocks, fit)
        assert (fit.sway, fit.yaw, fit.total_weight) == (0, 0, 131070), fit


@check
def too_few_blocks_packet():
    coefficients = [coef_word(256, 8 * (n // 8) - 20) for n in range(BLOCKS)]
    ping = [(pack_sample(100 + s % 7, s % 5), tag, 0) for s in range(SAMPLES) for tag in range(12)]
    ping[-1] = (ping[-1][0], 11, 1)
    packets = {}
    for min_blocks in (0, 48, 49):
        estimator = Estimator(Config(10240, 1638, 0, list(coefficients), min_blocks))
        estimator.set_enable(True)
        feed(estimator, ping)
        packets[min_blocks] = feed(estimator, ping)
        assert estimator.read_register(0x020) == packets[min_blocks].words[0]
        assert estimator.read_register(0x02C) == packets[min_blocks].words[3]
    valid, fitted, refused = packets[0], packets[48], packets[49]
    assert valid.status == 0 and valid.words[0] >> 24 == BLOCKS, valid.words
    assert fitted.words == valid.words
    assert refused.status == 6 and refused.words == [(6 << 16) | (BLOCKS << 24) | 1, 0, 0,
                                                     valid.words[3]], refused.words
    assert refused.blocks == valid.blocks


@check
def registers_of_release_1_2():
    estimator = Estimator(Config(), lanes=8)
    assert estimator.read_register(0x000) == 0x4D4E0208
    assert estimator.read_register(0x01C) == 0
    assert estimator.write_config_register(0x01C, 0xFFFFFFFF)
    assert estimator.read_register(0x01C) == 0x3F
    assert estimator.write_config_register(0x01C, 0xFFFFFFC0)
    assert estimator.read_register(0x01C) == 0
    assert estimator.write_config_register(0x01C, 0x2A)
    assert estimator.read_register(0x018) == 0 and estimator.read_register(0x020) == 0

    # Locked while enabled, cleared by a fabric reset
    estimator.set_enable(True)
    assert not estimator.write_config_register(0x01C, 0x15)
    assert estimator.read_register(0x01C) == 0x2A
    estimator.set_enable(False)
    assert estimator.write_config_register(0x01C, 0x15)
    assert estimator.read_register(0x01C) == 0x15
    estimator.fabric_reset()
    assert estimator.read_register(0x01C) == 0


def zero_ping(count=SAMPLES, extra=()):
    beats = [(0, tag, 0) for _ in range(count) for tag in range(12)]
    beats += [(0, tag, 0) for tag in extra]
    data, tag, _ = beats[-1]
    beats[-1] = (data, tag, 1)
    return beats


def feed(estimator, beats):
    packets = [estimator.beat(*beat) for beat in beats]
    assert all(p is None for p in packets[:-1])
    return packets[-1]


@check
def stream_rules():
    estimator = Estimator(Config())
    estimator.set_enable(True)
    statuses = []

    # Fill, then a processed all-zero ping
    statuses.append(feed(estimator, zero_ping()).status)
    statuses.append(feed(estimator, zero_ping()).status)

    # Short ping, then fill
    packet = feed(estimator, zero_ping(count=200))
    assert packet.errors == ERROR_SHORT and estimator.read_register(0x030) == ERROR_SHORT
    statuses += [packet.status, feed(estimator, zero_ping()).status]

    # Extra beats with TLAST on a dropped beat
    packet = feed(estimator, zero_ping(extra=(4, 4)))
    assert packet.errors == ERROR_EXTRA, packet.errors
    statuses.append(packet.status)

    # Bad tag inside an otherwise complete ping
    beats = zero_ping()
    beats.insert(100, (0, 14, 0))
    packet = feed(estimator, beats)
    assert packet.errors == ERROR_BAD_TAG
    statuses.append(packet.status)

    statuses += [feed(estimator, zero_ping()).status, feed(estimator, zero_ping()).status]
    assert statuses == [1, 3, 2, 1, 2, 2, 1, 3], statuses
    assert estimator.read_register(0x020) & 0xFFFF == len(statuses) - 1


@check
def roles_rotate_and_stop():
    estimator = Estimator(Config())
    estimator.set_enable(True)
    beats = [(pack_sample(s, -s), tag, 0) for s in range(SAMPLES) for tag in range(12)]
    beats[-1] = (beats[-1][0], 11, 1)
    assert feed(estimator, beats).status == 1
    assert (estimator.role_p, estimator.role_t, estimator.role_l) == (2, 0, 1)
    assert estimator.element_samples(estimator.role_p, 6)[7] == (7, -7)

    estimator.set_enable(False)
    estimator.set_enable(True)
    assert not estimator.p_valid and estimator.sequence == 0
    packet = feed(estimator, zero_ping())
    assert packet.status == 1 and packet.sequence == 0


@check
def block_registers_hold_through_fill():
    coefficients = [coef_word(256, 8 * (n // 8) - 20) for n in range(BLOCKS)]
    estimator = Estimator(Config(10240, 1638, 0, coefficients))
    estimator.set_enable(True)
    ping = [(pack_sample(100 + s % 7, s % 5), tag, 0) for s in range(SAMPLES) for tag in range(12)]
    ping[-1] = (ping[-1][0], 11, 1)
    feed(estimator, ping)
    assert estimator.block_registers == [0] * BLOCKS
    assert feed(estimator, ping).status == 0
    registers = list(estimator.block_registers)
    assert registers != [0] * BLOCKS
    assert feed(estimator, zero_ping(count=10)).status == 2
    assert feed(estimator, ping).status == 1
    assert estimator.block_registers == registers
    assert estimator.read_register(0x200 + 4 * 5) == registers[5]


@check
def cases_are_current():
    with tempfile.TemporaryDirectory() as directory:
        make_cases.main(pathlib.Path(directory), verbose=False)
        names = sorted(path.name for path in pathlib.Path(directory).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(directory, make_cases.CASE_DIRECTORY, names,
                                                   shallow=False)
        assert not mismatch and not errors, mismatch + errors


def main():
    passed = failed = 0
    for function in CHECKS:
        print(f"  {function.__name__} ...", flush=True)
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
