#!/usr/bin/env python3
# Lane count check: the sign-off bench's runs on the design at other values
# of LAG_LANES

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
BENCH_TOP = "tb/mnav_tb.sv"
INSTANCE = re.compile(r"^(\s*)mnav dut \(", re.MULTILINE)
ASSERTION = re.compile(r"(\b\w+\s*:\s*)?\bassert property\s*\(")
LANES_SEEN = re.compile(r"design has (\d+) lag lanes")
LATENCY = re.compile(r"FIGURE estimate_latency_cycles (\d+)")
ERROR = re.compile(r"^%?(error|fatal)\b|BENCH FAIL|assertion failed", re.IGNORECASE)


def say(message):
    print(f"lane counts: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def read_design():
    try:
        design = json.loads(Path("design.json").read_text())
        return design["files"], design["bench"]["files"], design["bench"]["plusargs"], design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"design.json does not give the RTL, the bench and the first clock: {error}")


# The bench with the design instantiated at one lane count; the rest is unchanged
def bench_copy(work, lanes):
    text = Path(BENCH_TOP).read_text()
    copy, count = INSTANCE.subn(rf"\1mnav #(.LAG_LANES({lanes})) dut (", text)
    if count != 1:
        fail(f"{BENCH_TOP} instantiates 'mnav dut' {count} times, not once")
    path = work / f"mnav_tb_lanes{lanes}.sv"
    path.write_text(copy)
    return str(path)


# Take out each assertion, with its label, up to the semicolon after its
# closing parenthesis
def strip_assertions(source, text):
    count = 0
    while True:
        match = ASSERTION.search(text)
        if not match:
            return text, count
        depth = 0
        end = None
        for index in range(match.end() - 1, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        rest = text[end:] if end is not None else ""
        if end is None or not rest.lstrip().startswith(";"):
            fail(f"{source}: an assertion at offset {match.start()} does not end in ');'")
        end += len(rest) - len(rest.lstrip()) + 1
        text = text[:match.start()] + text[end:]
        count += 1


# Copies of the RTL without its assertions, as the sign-off mutants are run,
# so that a fault must show at the ports
def without_assertions(work, sources):
    folder = work / "no_assertions"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    removed = 0
    for source in sources:
        text, count = strip_assertions(source, Path(source).read_text())
        removed += count
        path = folder / Path(source).name
        path.write_text(text)
        copies.append(str(path))
    if removed == 0:
        fail("no assertion was found to take out of the RTL")
    say(f"{removed} assertions taken out of the RTL")
    return copies


def rtl_list(work, rtl, swaps, assertions):
    replacements = {Path(swap).name: swap for swap in swaps}
    unknown = set(replacements) - {Path(source).name for source in rtl}
    if unknown:
        fail(f"no RTL file of the name {sorted(unknown)[0]}")
    sources = [replacements.get(Path(source).name, source) for source in rtl]
    missing = [source for source in MODELS + sources if not Path(source).is_file()]
    if missing:
        fail(f"missing file {missing[0]}")
    if not MODELS:
        fail("no model was found in tb/models")
    return sources if assertions else without_assertions(work, sources)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# Run one entry of the bench, keep its log, and return what went wrong
def run(command, plusargs, period, log, lanes, seconds):
    errors = []
    problems = []
    seen = None
    latency = None
    last = ""
    try:
        process = subprocess.Popen(shlex.split(command) + plusargs.split() + [f"+period_ns={period}"],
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
            match = LANES_SEEN.search(text)
            if match:
                seen = int(match.group(1))
            match = LATENCY.search(text)
            if match:
                latency = int(match.group(1))
    status = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()

    if timed_out:
        problems.append(f"the run took longer than {seconds:g} s and was stopped")
    elif status != 0:
        problems.append(f"the simulator exited with {status}")
    if last != "BENCH PASS":
        problems.append(f"the run did not end with BENCH PASS (last line: {last or 'none'})")
    if seen is None:
        problems.append("the bench printed no lane count read from ID")
    elif seen != lanes:
        problems.append(f"ID reports {seen} lanes, not {lanes}")
    if errors:
        problems.append(f"{len(errors)} error lines")
    return errors, problems, latency


def main():
    parser = argparse.ArgumentParser(description="The bench's runs pass on the design at other lane counts")
    parser.add_argument("--work", required=True, help="folder for the bench copies, file lists and logs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {list} where the file list goes")
    parser.add_argument("--lanes", type=int, nargs="+", default=[7, 8, 9, 10, 11, 12])
    parser.add_argument("--runs", nargs="+", help="entries of the bench's plusargs to run (default: all)")
    parser.add_argument("--swap", nargs="*", default=[], help="files that replace the RTL files of their names")
    parser.add_argument("--no-assertions", action="store_true", help="take the assertions out of the RTL")
    parser.add_argument("--seconds", type=float, default=300, help="time allowed for each run")
    options = parser.parse_args()

    if "{list}" not in options.simulate:
        fail("the simulator command has no {list}")
    bad_lanes = [lanes for lanes in options.lanes if not 6 <= lanes <= 12]
    if bad_lanes:
        fail(f"{bad_lanes[0]} lanes is outside the interface's 6 to 12")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    rtl, bench, entries, period = read_design()
    if BENCH_TOP not in bench:
        fail(f"design.json's bench does not hold {BENCH_TOP}")
    if options.runs:
        unknown = [entry for entry in options.runs if entry not in entries]
        if unknown:
            fail(f"'{unknown[0]}' is not an entry of the bench's plusargs")
        entries = options.runs
    sources = rtl_list(work, rtl, options.swap, not options.no_assertions)
    say(f"design: RTL of design.json{''.join(' with ' + swap for swap in options.swap)}"
        f"{', assertions taken out' if options.no_assertions else ''}")

    failed = False
    for lanes in options.lanes:
        listing = work / f"lanes{lanes}.f"
        top = bench_copy(work, lanes)
        listing.write_text("\n".join(MODELS + sources + [top if name == BENCH_TOP else name for name in bench]) + "\n")
        command = options.simulate.replace("{list}", str(listing))
        say(f"{lanes} lanes: {len(entries)} runs of {listing}")
        for entry in entries:
            name = run_name(entry)
            log = work / f"lanes{lanes}_{name}.log"
            started = time.monotonic()
            errors, problems, latency = run(command, entry, period, log, lanes, options.seconds)
            took = time.monotonic() - started
            for error in errors[:4]:
                say(f"{lanes} lanes, {name}: {error}")
            for problem in problems:
                say(f"{lanes} lanes, {name}: {problem}")
            failed |= bool(problems)
            if not problems:
                figure = f", estimate latency {latency} cycles" if latency is not None else ""
                say(f"{lanes} lanes, {name}: pass in {took:.0f} s{figure}")

    if failed:
        fail("a run did not pass; logs in " + str(work))
    say("PASS")


if __name__ == "__main__":
    main()
