#!/usr/bin/env python3
# Four-state reset check

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

HARNESS = "tests/harness/four_state_reset_tb.sv"
SRAM_MODEL = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
CELL_MODELS = ("primitives.v", "sky130_fd_sc_hd.v")
SUMMARY = re.compile(r"four-state: (\d+) clk and (\d+) hclk cycles checked, (\d+) unknown outputs")
RUN_SECONDS = 300


def say(message):
    print(f"four-state: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def file_list(options):
    if options.netlist:
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            fail("PDK_ROOT is not set, so the cell models cannot be found")
        cells = Path(kit) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        # Functional cell models at zero delay
        defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#0"]
        sources = [str(cells / name) for name in CELL_MODELS] + [SRAM_MODEL, options.netlist]
        kind = f"netlist {options.netlist}"
    else:
        defines = []
        models = sorted(glob.glob("tb/models/*.sv"))
        if options.sources:
            sources = models + options.sources
            kind = "sources " + " ".join(options.sources)
        else:
            sources = models + json.loads(Path("design.json").read_text())["files"]
            kind = "RTL of design.json"
    sources = [HARNESS] + sources
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing file {missing[0]}")
    return defines + sources, kind


def simulate(command, log):
    summary = None
    errors = []
    try:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    watchdog = threading.Timer(RUN_SECONDS, process.kill)
    watchdog.start()
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            text = line.strip()
            if text.startswith("four-state:"):
                print(text, flush=True)
                summary = SUMMARY.search(text) or summary
            elif re.match(r"%?(error|fatal)\b", text, re.IGNORECASE):
                errors.append(text)
    status = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        fail(f"the simulation took longer than {RUN_SECONDS} s")
    return status, summary, errors


def main():
    parser = argparse.ArgumentParser(description="No unknown control output after both resets, in four states")
    parser.add_argument("--list", required=True, help="file list to write, which the simulator command reads")
    parser.add_argument("--simulate", required=True, help="simulator command that runs the file list")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--netlist", help="gate-level netlist of mnav in place of the RTL")
    choice.add_argument("--sources", nargs="+", help="design sources in place of the RTL")
    options = parser.parse_args()

    started = time.monotonic()
    entries, kind = file_list(options)
    listing = Path(options.list)
    listing.parent.mkdir(parents=True, exist_ok=True)
    listing.write_text("\n".join(entries) + "\n")
    say(f"design: {kind}")
    say(f"{len(entries)} entries in {listing}")

    log = listing.with_suffix(".log")
    say(f"simulating, log in {log}")
    status, summary, errors = simulate(options.simulate, log)
    for error in errors[:5]:
        say(error)

    say(f"took {time.monotonic() - started:.0f} s")
    if summary is None:
        fail(f"the harness did not reach its summary (exit {status}), see {log}")
    clk_cycles, hclk_cycles, unknowns = (int(group) for group in summary.groups())
    if status != 0:
        fail(f"the simulator exited with {status}, {unknowns} unknown control outputs")
    if clk_cycles == 0 or hclk_cycles == 0:
        fail("no cycle was checked")
    if unknowns:
        fail(f"{unknowns} unknown control outputs")
    say(f"{clk_cycles} clk and {hclk_cycles} hclk cycles without an unknown control output")
    say("PASS")


if __name__ == "__main__":
    main()
