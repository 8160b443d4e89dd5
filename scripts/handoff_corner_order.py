#!/usr/bin/env python3
"""Corner order of the hand-off timing models"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"handoff read corners     FAIL  {message}")
    sys.exit(1)


def clock_to_output(path):
    """Fastest clock-to-output delay of each output pin and clock, in ns"""
    text = path.read_text()
    arcs = {}
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        pin = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        end = start
        while depth and end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
            end += 1
        body = text[start:end]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s*\}\n\s*\}", body, re.S):
            group = timing.group(1)
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
                continue
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            values = [float(value) for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\((.*?)\);", group, re.S)
                      for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table)]
            if clock is None or not values:
                fail(f"{path.name}: an arc of {pin} has no clock or no delay table")
            key = (pin, clock.group(1))
            arcs[key] = min(arcs.get(key, min(values)), min(values))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", type=Path, help="timing models from the fastest corner to the slowest")
    arguments = parser.parse_args()
    if len(arguments.models) < 2:
        fail("give at least two models")

    # Read each corner's arcs
    corners = []
    for path in arguments.models:
        if not path.is_file():
            fail(f"{path} is missing")
        arcs = clock_to_output(path)
        if not arcs:
            fail(f"{path.name} has no clock-to-output arc")
        corners.append((path.name, arcs))
        print(f"handoff read: {path.name}, {len(arcs)} clock-to-output arcs")

    # Each arc must be slower at each slower corner
    # A model written with several corners loaded takes the slow delays at
    # the fast corner, which hides hold misses at the top.
    failures = 0
    for (fast_name, fast), (slow_name, slow) in zip(corners, corners[1:]):
        if set(fast) != set(slow):
            fail(f"{fast_name} and {slow_name} differ in their arcs")
        ratios = sorted((slow[key] / fast[key] if fast[key] > 0 else 0.0, key) for key in fast)
        out_of_order = [key for ratio, key in ratios if ratio <= 1.0]
        ratio, (pin, clock) = ratios[0]
        status = "FAIL" if out_of_order else "pass"
        print(f"handoff read corners     {status}  {len(fast)} arcs, {slow_name} over {fast_name} "
              f"at least {ratio:.2f} ({pin} from {clock}); {len(out_of_order)} not slower")
        failures += len(out_of_order)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
