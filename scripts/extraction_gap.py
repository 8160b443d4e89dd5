#!/usr/bin/env python3
"""Setup slack of the flow's extraction against sign-off's"""

import argparse
import statistics
import sys


def fail(message):
    print(f"extraction_gap: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    for line in open(path):
        name, value = line.rstrip("\n").split("\t")
        if value == "missing":
            fail(f"{name} is missing in {path}")
        try:
            slacks[name] = float(value)
        except ValueError:
            fail(f"unreadable slack '{value}' for {name} in {path}")
    if not slacks:
        fail(f"no slack in {path}")
    return slacks


def read_signoff(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "recovery"):
            slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    if not slacks:
        fail(f"no setup slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--worst", type=int, default=200)
    args = parser.parse_args()

    flow = read_slacks(args.flow)
    spef = read_slacks(args.signoff_spef)
    signoff = read_signoff(args.signoff)
    names = sorted(set(signoff) & set(flow) & set(spef))
    if len(names) < len(signoff):
        fail(f"{len(signoff) - len(names)} of sign-off's endpoints have no flow slack")

    # Worst endpoints by sign-off's slack, where the gap matters
    worst = sorted(names, key=lambda name: signoff[name])[:args.worst]
    print(f"extraction_gap: {len(names)} setup and recovery endpoints at ss_100C_1v60")
    print(f"{'':34s} {'worst ns':>9s} {'mean gap':>9s} {'max gap':>9s} {'min gap':>9s}")
    for label, slacks in (("flow extraction", flow), ("sign-off parasitics, flow timer", spef), ("sign-off", signoff)):
        gaps = [slacks[name] - signoff[name] for name in worst]
        print(f"{label:34s} {min(slacks[name] for name in names):9.3f} {statistics.mean(gaps):9.3f} "
              f"{max(gaps):9.3f} {min(gaps):9.3f}")
    gaps = [flow[name] - spef[name] for name in worst]
    for name in sorted(worst, key=lambda name: spef[name] - flow[name])[:3]:
        print(f"extraction_gap: most optimistic {name}: flow {flow[name]:.3f}, sign-off's parasitics "
              f"{spef[name]:.3f}, sign-off {signoff[name]:.3f} ns")
    print(f"extraction_gap: flow extraction minus sign-off's parasitics on the {len(worst)} worst endpoints: "
          f"mean {statistics.mean(gaps):+.3f} ns, from {min(gaps):+.3f} to {max(gaps):+.3f} ns")


if __name__ == "__main__":
    main()
