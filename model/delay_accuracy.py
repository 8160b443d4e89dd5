# Beitbridge-MNAV coarse delay accuracy

import argparse
import pathlib
import sys
import time
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from make_cases import Case, Scenario, geometry, make_config, motion_delays, round_robin
from mnav_model import RANGE_BLOCKS

CARRIERS = (1.0, 1.5, 2.0, 2.5, 3.0, 4.0)
MAX_SWAY = 1.5
MAX_YAW = 1.0
HIGH_WEIGHT = 4096


def progress(text):
    print(f"delay_accuracy: {text}", flush=True)


# Every F gets the same seed, so the pings differ only in the carrier phase
# of the delayed echoes. The motion is drawn first, from the echoes' own
# generator.
def inner_blocks(seed, pings, carrier_turns):
    gs, gy = geometry()
    scenario = Scenario(seed, carrier_turns)
    motion = scenario.rng.uniform(-1.0, 1.0, size=(pings, 2)) * (MAX_SWAY, MAX_YAW)

    # Synthesize the fill and the estimated pings
    scenario.add_ping(None)
    for sway, yaw in motion:
        scenario.add_ping(motion_delays(sway, yaw, gs, gy))

    # Run the model on the beat stream
    case = Case("delay_accuracy", make_config(carrier_turns), f"F = {carrier_turns}")
    case.add_scenario(scenario, round_robin)
    case.run()

    # Keep blocks 1 to 6 of every range row
    rows = []
    for index, (packet, truth) in enumerate(zip(case.packets[1:], case.truth[1:]), 1):
        if packet.blocks is None:
            raise RuntimeError(f"ping {index} has no block results (status {packet.status})")
        for r in packet.blocks:
            if 0 < r.n % RANGE_BLOCKS < RANGE_BLOCKS - 1:
                rows.append((r.lag, r.d / 256, r.tau / 256, r.w, truth[r.n]))
    return np.array(rows, dtype=float).reshape(-1, 5)


class Figures:
    def __init__(self):
        self.missing = 0

    def __call__(self, value, spec, width):
        if value is None:
            self.missing += 1
            return "-".rjust(width)
        return format(value, spec).rjust(width)


def percentile(values, q):
    return float(np.percentile(values, q)) if values.size else None


def span(values, spec):
    return f"{values.min():{spec}}-{values.max():{spec}}" if values.size else ""


def share(part, whole):
    return 100.0 * part / whole if whole > 0 else None


def main():
    parser = argparse.ArgumentParser(description="Coarse delay error of inner range blocks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pings", type=int, default=36, help="estimated pings, after the fill")
    args = parser.parse_args()

    progress(f"seed {args.seed}, {args.pings} estimated pings a carrier, "
             f"sway within +-{MAX_SWAY}, yaw within +-{MAX_YAW}")
    results = {}
    start = time.time()
    for turns in CARRIERS:
        begun = time.time()
        try:
            results[turns] = inner_blocks(args.seed, args.pings, turns)
        except Exception:
            traceback.print_exc()
            progress(f"the model raised at F = {turns}")
            return 1
        if not len(results[turns]):
            progress(f"F = {turns} gave no inner blocks")
            return 1
        progress(f"F = {turns}: {len(results[turns])} inner blocks in {time.time() - begun:.1f} s")

    show = Figures()

    # Tabulate the coarse delay error and the wrong peaks
    # A wrong peak is a coarse lag more than a sample from the true delay. Its
    # weight share is taken of the total weight of the inner blocks.
    print()
    print("coarse delay d against the true delay, samples")
    print("     F  blocks  median    p90    p99  median w  wrong peaks  weighted  weight share %"
          "  off by    their w")
    for turns, rows in results.items():
        lag, d, tau, w, truth = rows.T
        error = np.abs(d - truth)
        wrong = np.abs(lag - truth) > 1
        weighted_wrong = wrong & (w > 0)
        off_by = span(np.abs(lag - truth)[wrong], ".1f")
        their_w = span(w[weighted_wrong], ".0f")
        print(f"  {turns:4.1f} {len(rows):7d} {show(percentile(error, 50), '.3f', 7)} "
              f"{show(percentile(error, 90), '.3f', 6)} {show(percentile(error, 99), '.3f', 6)} "
              f"{show(percentile(w, 50), '.0f', 9)} {wrong.sum():12d} {weighted_wrong.sum():9d} "
              f"{show(share(w[weighted_wrong].sum(), w.sum()), '.2f', 15)}  {off_by:9s} {their_w}")

    # Count the blocks a phase cycle off
    # A block is a cycle off once |d - true| reaches half a turn, 1 / (2F).
    # The last column counts the weighted blocks whose tau actually slipped.
    print()
    print(f"blocks a phase cycle off, high weight is w >= {HIGH_WEIGHT} of 65535")
    print("     F  half turn  cycle off  w > 0  high w  w > 0 without wrong peaks  per 1000"
          "  tau slipped")
    largest = None
    clear = True
    for turns, rows in results.items():
        lag, d, tau, w, truth = rows.T
        half = 1 / (2 * turns)
        right_peak = np.abs(lag - truth) <= 1
        off = np.abs(d - truth) >= half
        weighted_off = off & (w > 0)
        slipped = (np.abs(tau - truth) >= half) & (w > 0) & right_peak
        count = int((weighted_off & right_peak).sum())
        clear = clear and count == 0
        if clear:
            largest = turns
        print(f"  {turns:4.1f} {half:10.3f} {off.sum():10d} {weighted_off.sum():6d} "
              f"{(off & (w >= HIGH_WEIGHT)).sum():7d} {count:26d} {1000 * count / len(rows):9.1f} "
              f"{slipped.sum():12d}")

    print()
    if largest is None:
        print(f"no F from {CARRIERS[0]} to {CARRIERS[-1]} is free of weighted blocks a cycle off")
    else:
        print(f"largest F with no weighted block a cycle off, wrong peaks aside: {largest}")
    progress(f"done in {time.time() - start:.0f} s")

    if show.missing:
        progress(f"{show.missing} figures could not be computed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
