#!/usr/bin/env python3
# Idle power ratio check

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

START = time.monotonic()
SCOPE = "idle_power.bench.dut"
EVENT = re.compile(r"^(FIGURE|POWER) (\w+) (-?\d+)\s*$")


class Failure(Exception):
    pass


def say(message):
    print(f"idle_power: [{time.monotonic() - START:5.0f} s] {message}", flush=True)


def need(path, what):
    if not path or not Path(path).is_file() or not os.access(path, os.R_OK):
        raise Failure(f"{what} '{path}' is missing or unreadable")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Standard-cell idle power against full load, from gate-level activity")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--def", dest="placement", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True, help="folder for logs, activity and reports")
    parser.add_argument("--cache", required=True, help="folder where the simulator may keep its builds")
    parser.add_argument("--simulator", required=True, help="gate-level run command, with {files} {top} {module} {seed} {cache}")
    parser.add_argument("--activity-options", required=True, help="options that record activity, with {activity} {scope} {from_ticks}")
    parser.add_argument("--bench-files", default="tb/files.f")
    parser.add_argument("--idle-window", default="idle_start_ns idle_end_ns")
    parser.add_argument("--full-window", default="ping_end_ps:2 packet_start_ps:2")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=90.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", default="scripts/idle_power.tcl")
    return parser.parse_args()


def file_list(arguments, work):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    need(arguments.bench_files, "bench file list")
    # Take the bench's files but not its models of kit cells, which the kit's own replace
    bench = [line.strip() for line in Path(arguments.bench_files).read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    bench = [path for path in bench if not Path(path).name.startswith("sky130_fd_sc_hd__")]
    files = [str(path) for path in models] + bench + [arguments.netlist, "scripts/idle_power.sv"]
    for path in files:
        need(path, "simulation source")
    listing = work / "files.f"
    listing.write_text("\n".join(files) + "\n")
    return listing


def simulate(arguments, listing, name, plusargs, activity=None, from_ticks=0):
    command = arguments.simulator.format(files=listing, top="idle_power", module="mnav",
                                         seed=arguments.seed, cache=arguments.cache)
    if activity:
        command += " " + arguments.activity_options.format(activity=activity, scope=SCOPE, from_ticks=from_ticks)
    log = Path(arguments.work) / f"{name}.log"
    # Keep the command beside its log, to repeat the run by hand
    words = shlex.split(command) + plusargs
    (Path(arguments.work) / f"{name}.cmd").write_text(shlex.join(words) + "\n")
    with open(log, "w") as output:
        status = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    # Collect the figures and events that the run printed, in order
    events = {}
    for line in lines:
        match = EVENT.match(line)
        if match:
            events.setdefault(match.group(2), []).append(int(match.group(3)))
    return status, lines, events, log


def why(lines):
    reasons = [line for line in lines if re.search(r"FAIL|[Ee]rror|[Ff]atal|[Aa]ssert", line)]
    return "\n".join("    " + line for line in (reasons or lines)[-8:])


def run_test(arguments, listing, test):
    say(f"gate-level run +test={test}")
    status, lines, events, log = simulate(arguments, listing, test, [f"+test={test}"])
    passed = status == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    if not passed:
        raise Failure(f"the bench fails +test={test} on the netlist (exit {status}, {log}):\n{why(lines)}")
    say(f"+test={test} passes on the netlist")
    return events


def event_ps(events, spec, test):
    name, _, index = spec.partition(":")
    values = events.get(name, [])
    position = int(index or 0)
    if position >= len(values):
        raise Failure(f"the +test={test} run printed no {name} number {position}")
    value = values[position]
    if name.endswith("_ns"):
        return value * 1000
    if name.endswith("_ps"):
        return value
    raise Failure(f"{name} is not a time in ns or ps")


def window(events, spec, test, label):
    parts = spec.split()
    if len(parts) != 2:
        raise Failure(f"the {label} window '{spec}' is not two events")
    start, end = (event_ps(events, part, test) for part in parts)
    if end <= start:
        raise Failure(f"the {label} window '{spec}' ends before it starts")
    say(f"{label} window: {spec}, {start / 1000:.3f} to {end / 1000:.3f} ns ({(end - start) / 1e6:.3f} us) of +test={test}")
    return start, end


def record(arguments, listing, test, label, start, end, passed_events):
    activity = Path(arguments.work) / f"{label}.saif"
    activity.unlink(missing_ok=True)
    say(f"recording {label} activity")
    status, lines, events, log = simulate(arguments, listing, f"{label}_activity",
                                          [f"+test={test}", f"+power_stop_ns={end / 1000:.3f}"],
                                          activity=activity, from_ticks=start)
    if status != 0 or any(line.startswith("BENCH FAIL") for line in lines):
        raise Failure(f"the {label} activity run failed (exit {status}, {log}):\n{why(lines)}")
    if events.get("stopped_ps") != [end]:
        raise Failure(f"the {label} activity run did not stop at {end} ps ({log})")
    # Check that the recording run retraces the passing run up to its stop
    for name, values in events.items():
        if name != "stopped_ps" and passed_events.get(name, [])[:len(values)] != values:
            raise Failure(f"the {label} activity run departs from the passing run at {name} ({log})")
    # Check that the file covers the window and no more
    need(str(activity), f"{label} activity")
    with open(activity) as text:
        head = text.read(4096)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not duration or abs(int(duration.group(1)) - (end - start)) > 1:
        raise Failure(f"{activity} covers {duration.group(1) if duration else 'no'} ps, the window is {end - start} ps")
    return activity


def power_log(arguments):
    return Path(arguments.work) / "power.log"


def measure(arguments, activities):
    result = Path(arguments.work) / "power.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ,
                       POWER_NETLIST=arguments.netlist, POWER_SPEF=arguments.spef, POWER_DEF=arguments.placement,
                       POWER_SDC=arguments.sdc, POWER_IDLE_ACTIVITY=str(activities["idle"]),
                       POWER_FULL_ACTIVITY=str(activities["full"]), POWER_RESULT=str(result),
                       POWER_MIN_ANNOTATED=str(arguments.min_annotated_pct))
    log = power_log(arguments)
    say(f"power analysis at tt_025C_1v80 ({log})")
    # Pass on the analysis's own progress lines as they come
    with open(log, "w") as output:
        process = subprocess.Popen(["openroad", "-no_splash", "-exit", "-threads", "2", arguments.tcl],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
        for line in process.stdout:
            output.write(line)
            if line.startswith("idle_power: ") and "FAIL" not in line:
                say(line[len("idle_power: "):].rstrip())
        status = process.wait()
    lines = log.read_text(errors="replace").splitlines()
    failures = [line[len("idle_power: FAIL "):] for line in lines if line.startswith("idle_power: FAIL ")]
    if failures:
        raise Failure(failures[0])
    if status != 0 or not result.is_file():
        raise Failure(f"the power analysis stopped (exit {status}, {log}):\n{why(lines)}")
    # Read the figures that the analysis wrote
    figures = {}
    for line in result.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key in ("idle", "full"):
            words = value.split()
            value = {name: float(number) for name, number in zip(words[::2], words[1::2])}
        figures[key] = value
    return figures


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    Path(arguments.cache).mkdir(parents=True, exist_ok=True)

    # Check the inputs
    say(f"netlist {arguments.netlist}")
    need(arguments.netlist, "netlist")
    need(arguments.sdc, "SDC")
    if arguments.spef:
        need(arguments.spef, "SPEF")
        say(f"parasitics from {arguments.spef}")
    elif arguments.placement:
        need(arguments.placement, "DEF")
        say(f"no SPEF: parasitics estimated from the placement in {arguments.placement}")
    else:
        raise Failure("no parasitics: give a SPEF, or a DEF to estimate them from placement")
    need(arguments.tcl, "power script")
    listing = file_list(arguments, work)

    # Run the bench to a pass, and find the windows in what it prints
    idle_events = run_test(arguments, listing, "idle")
    workload_events = run_test(arguments, listing, "workload")
    idle_start, idle_end = window(idle_events, arguments.idle_window, "idle", "idle")
    full_start, full_end = window(workload_events, arguments.full_window, "workload", "full")

    # Record each window's activity and measure it
    activities = {
        "idle": record(arguments, listing, "idle", "idle", idle_start, idle_end, idle_events),
        "full": record(arguments, listing, "workload", "full", full_start, full_end, workload_events),
    }
    figures = measure(arguments, activities)

    # Warn of a netlist without a clock tree
    loads = int(figures["clock_port_loads"])
    if loads > 16:
        say(f"note: the clk port drives {loads} loads, so the netlist has no clock tree and its clock power is under-counted")

    # Judge the ratio
    idle, full = figures["idle"], figures["full"]
    if idle["cells_mw"] <= 0 or full["cells_mw"] <= 0:
        raise Failure(f"the analysis gave no power ({power_log(arguments)})")
    ratio = 100.0 * idle["cells_mw"] / full["cells_mw"]
    for label, values in (("idle", idle), ("full load", full)):
        say(f"{label}: standard cells {values['cells_mw']:.3f} mW, clock tree {values['clock_mw']:.3f} mW "
            f"({100.0 * values['clock_mw'] / values['cells_mw']:.1f}%), {values['annotated_pct']:.2f}% of pins annotated, "
            f"{values['window_us']:.3f} us window")
    say(f"parasitics {figures['parasitics']}")
    verdict = "PASS" if ratio <= arguments.limit_pct else "FAIL"
    say(f"idle / full load = {idle['cells_mw']:.3f} / {full['cells_mw']:.3f} mW = {ratio:.1f}% (limit {arguments.limit_pct:g}%)")
    print(f"idle_power: {verdict} idle power {ratio:.1f}% of full load", flush=True)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"idle_power: FAIL {failure}", flush=True)
        sys.exit(1)
