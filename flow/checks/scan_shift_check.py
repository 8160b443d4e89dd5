#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

HARNESS = "tests/harness/scan_shift_tb.sv"
SRAM_MODEL = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
CELL_MODELS = ("primitives.v", "sky130_fd_sc_hd.v")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO")
BUFFERS = re.compile(r"(buf|clkbuf|clkdlybuf|dlygate|dlymetal|dlybuf)")
INVERTERS = re.compile(r"(inv|clkinv|clkinvlp|bufinv)_")
EXTRA_BITS = 64
RUN_SECONDS = 300


def say(message):
    print(f"scan-shift: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"no netlist: {error}")
    width = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", text)
    if not width:
        fail(f"{path} has no scan_out bus")
    drivers = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin in OUTPUT_PINS:
            if pins.get(pin):
                drivers[pins[pin]] = (name, pin)
    return int(width.group(1)) + 1, cells, drivers


def cell_kind(cell):
    base = cell.split("__")[-1]
    if base.startswith("sdf"):
        return "scan flop"
    if INVERTERS.match(base):
        return "inverter"
    if BUFFERS.match(base):
        return "buffer"
    return None


# Follow a clock pin back through buffers and clock gates to its port
def clock_root(net, cells, drivers, roots):
    path = []
    while net in drivers and net not in roots:
        path.append(net)
        name, pin = drivers[net]
        cell, pins = cells[name]
        net = pins.get("CLK") if pin == "GCLK" else pins.get("A")
        if net is None or len(path) > 100:
            net = f"unknown ({cell})"
            break
    root = roots.get(net, net)
    for step in path:
        roots[step] = root
    return root


# Walk each chain back from scan_out through the SCD pins
def trace_chains(count, cells, drivers):
    chains = []
    roots = {}
    for chain in range(count):
        net = f"scan_out[{chain}]"
        flops = []
        inverted = False
        seen = set()
        while net in drivers:
            if net in seen:
                fail(f"chain {chain} loops at net {net}")
            seen.add(net)
            name, pin = drivers[net]
            cell, pins = cells[name]
            kind = cell_kind(cell)
            if kind == "scan flop" and pin in ("Q", "Q_N"):
                flops.append(name)
                inverted ^= pin == "Q_N"
                net = pins.get("SCD")
            elif kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = pins.get("A")
            else:
                fail(f"chain {chain} passes through {cell} {name}, which is no buffer or scan flop")
            if not net:
                fail(f"chain {chain}: {name} has no input on its chain pin")
        if net != f"scan_in[{chain}]":
            fail(f"chain {chain} starts at net {net}, not at scan_in[{chain}]")
        if not flops:
            fail(f"chain {chain} holds no flop")
        clocks = sorted({clock_root(cells[flop][1].get("CLK", ""), cells, drivers, roots) for flop in flops})
        chains.append({"length": len(flops), "inverted": inverted, "clocks": clocks})
        say(f"chain {chain}: {len(flops)} flops on {', '.join(clocks)}{', inverted' if inverted else ''}")
    return chains


# Walking runs of zeros and ones, each run one longer than the last
def walking_bits(count):
    bits = []
    run = 1
    while len(bits) < count:
        bits += [0] * run + [1] * run
        run += 1
    return bits[:count]


def write_pattern(path, count, cycles):
    walk = walking_bits(cycles + 97 * count)
    columns = [[walk[cycle + 97 * chain] ^ (chain & 1) for cycle in range(cycles)] for chain in range(count)]
    lines = ["".join(str(columns[chain][cycle]) for chain in reversed(range(count))) for cycle in range(cycles)]
    Path(path).write_text("\n".join(lines) + "\n")
    return columns


def simulate(command, log):
    try:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    watchdog = threading.Timer(RUN_SECONDS, process.kill)
    watchdog.start()
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            if line.startswith("scan-shift:"):
                print(line.strip(), flush=True)
    status = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        fail(f"the simulation took longer than {RUN_SECONDS} s")
    return status


def judge(chains, columns, samples):
    flushed = 0
    for index, chain in enumerate(chains):
        length = chain["length"]
        driven = "".join(str(bit ^ chain["inverted"]) for bit in columns[index])
        seen = "".join(sample[-1 - index] for sample in samples)
        expected = driven[:len(seen) - length]
        if seen[length:] == expected:
            flushed += 1
            say(f"chain {index}: {len(expected)} bits out unchanged after {length} cycles")
            continue
        wrong = next(cycle for cycle in range(length, len(seen)) if seen[cycle] != driven[cycle - length])
        delays = [delay for delay in range(len(seen) - EXTRA_BITS) if seen[delay:] == driven[:len(seen) - delay]]
        found = f"; the pattern comes out after {delays[0]} cycles" if delays else ""
        say(f"chain {index}: does not flush: cycle {wrong} shows '{seen[wrong]}' for "
            f"'{driven[wrong - length]}'{found}")
    return flushed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", required=True, help="stitched netlist of mnav")
    parser.add_argument("--list", required=True, help="file list to write, which the simulator command reads")
    parser.add_argument("--simulate", required=True,
                        help="simulator command that runs the file list; the script adds the harness's plusargs")
    options = parser.parse_args()

    started = time.monotonic()
    say(f"tracing the chains of {options.netlist}")
    count, cells, drivers = read_netlist(options.netlist)
    say(f"{len(cells)} instances, {count} scan outputs")
    chains = trace_chains(count, cells, drivers)

    listing = Path(options.list)
    listing.parent.mkdir(parents=True, exist_ok=True)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + EXTRA_BITS
    pattern = listing.with_suffix(".pattern")
    samples_path = listing.with_suffix(".scan_out")
    samples_path.unlink(missing_ok=True)
    columns = write_pattern(pattern, count, cycles)
    say(f"pattern of {cycles} walking bits a chain, in {pattern}")

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set, so the cell models cannot be found")
    cell_models = Path(kit) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    # Each flop's output moves 1 ns after its clock, so the delta-cycle
    # skew behind the clock gates cannot carry a bit through two flops.
    entries = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1", HARNESS] + [str(cell_models / name) for name in CELL_MODELS]
    entries += [SRAM_MODEL, options.netlist]
    missing = [entry for entry in entries if not entry.startswith("-") and not Path(entry).is_file()]
    if missing:
        fail(f"missing file {missing[0]}")
    listing.write_text("\n".join(entries) + "\n")

    log = listing.with_suffix(".log")
    command = f"{options.simulate} +pattern={pattern} +out={samples_path} +cycles={cycles}"
    say(f"shifting with test_mode and scan_en high, both clocks at 25 MHz, log in {log}")
    status = simulate(command, log)
    if status != 0:
        fail(f"the simulator exited with {status}, see {log}")
    try:
        samples = samples_path.read_text().split()
    except OSError as error:
        fail(f"no scan_out record: {error}")
    if len(samples) != cycles or any(len(sample) != count for sample in samples):
        fail(f"the scan_out record holds {len(samples)} samples, not {cycles} of {count} bits")

    flushed = judge(chains, columns, samples)
    say(f"{flushed} of {count} chains flush, lengths {', '.join(str(chain['length']) for chain in chains)}")
    say(f"took {time.monotonic() - started:.0f} s")
    if flushed != count:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
