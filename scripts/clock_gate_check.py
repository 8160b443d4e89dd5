#!/usr/bin/env python3
# Gated clock check

import argparse
import json
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

MODELS = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
BENCH = ["tb/mnav_tb_protocol.sv", "tb/mnav_tb.sv", "tb/mnav_tb_clock_gates.sv"]
CLK_PERIOD_NS = 11.764
FOUND = re.compile(r"clock gates: (\d+) gates and (\d+) macros found")
ERROR = re.compile(r"^%?(error|fatal)\b|BENCH FAIL|clock gates: .*(gives an edge|rises with csb0 high)", re.IGNORECASE)


def say(message):
    print(f"clock gates: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def file_list(swaps):
    rtl = json.loads(Path("design.json").read_text())["files"]
    replacements = {Path(swap).name: swap for swap in swaps}
    unknown = set(replacements) - {Path(source).name for source in rtl}
    if unknown:
        fail(f"no RTL file of the name {sorted(unknown)[0]}")
    sources = MODELS + [replacements.get(Path(source).name, source) for source in rtl] + BENCH
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing file {missing[0]}")
    return sources


# Run one test, keep its log, and return the error lines and what else went wrong
def run(command, test, log, seconds):
    errors = []
    problems = []
    found = None
    kept = False
    last = ""
    try:
        process = subprocess.Popen(shlex.split(command) + [f"+test={test}", f"+period_ns={CLK_PERIOD_NS}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    watchdog = threading.Timer(seconds, process.kill)
    watchdog.start()
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            text = line.strip()
            if not text:
                continue
            last = text
            if ERROR.search(text):
                errors.append(text)
            found = FOUND.search(text) or found
            if f"every gate kept its rule in the {test} run" in text:
                kept = True
    status = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()

    if timed_out:
        problems.append(f"the run took longer than {seconds:g} s and was stopped")
    elif status != 0:
        problems.append(f"the simulator exited with {status}")
    if last != "BENCH PASS":
        problems.append(f"the run did not end with BENCH PASS (last line: {last or 'none'})")
    if found is None:
        problems.append("no gate summary was printed")
    elif int(found.group(1)) == 0 or int(found.group(2)) == 0:
        problems.append(f"{found.group(1)} gates and {found.group(2)} macros found, so the monitors are not bound")
    else:
        say(f"{test}: {found.group(1)} gates and {found.group(2)} macros watched")
    if not kept:
        problems.append("the monitors did not report every gate within its rule")
    if errors:
        problems.append(f"{len(errors)} error lines")
    return errors, problems


def main():
    parser = argparse.ArgumentParser(description="Gated clocks rest as the plan says in the idle and workload runs")
    parser.add_argument("--list", required=True, help="file list to write, which the simulator command reads")
    parser.add_argument("--simulate", required=True, help="simulator command that runs the file list")
    parser.add_argument("--tests", nargs="+", default=["idle", "workload"])
    parser.add_argument("--swap", nargs="*", default=[], help="files that replace the RTL files of their names")
    parser.add_argument("--seconds", type=float, default=300, help="time allowed for each run")
    options = parser.parse_args()

    listing = Path(options.list)
    listing.parent.mkdir(parents=True, exist_ok=True)
    sources = file_list(options.swap)
    listing.write_text("\n".join(sources) + "\n")
    say(f"design: RTL of design.json{''.join(' with ' + swap for swap in options.swap)}")
    say(f"{len(sources)} files in {listing}")

    failed = False
    for test in options.tests:
        started = time.monotonic()
        log = listing.with_name(f"{listing.stem}_{test}.log")
        say(f"{test}: simulating, log in {log}")
        errors, problems = run(options.simulate, test, log, options.seconds)
        say(f"{test}: took {time.monotonic() - started:.0f} s")
        for error in errors[:4]:
            say(f"{test}: {error}")
        for problem in problems:
            say(f"{test}: {problem}")
        failed |= bool(problems)
        if not problems:
            say(f"{test}: pass")

    if failed:
        fail("a run broke a gate rule or did not end cleanly")
    say("PASS")


if __name__ == "__main__":
    main()
