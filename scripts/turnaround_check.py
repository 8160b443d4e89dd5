#!/usr/bin/env python3
# Coarse to fine turnaround

import argparse
import glob
import json
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

SEQUENCER = "mnav_tb.dut.u_block_sequencer"
SRAM_SCOPE = re.compile(r"mnav_tb\.dut\.u_sram_s\d_b\d$")
SEQUENCER_SIGNALS = ("clk", "ping_start", "ping_start_status", "coarse_block", "fine_block", "LAST_BLOCK")
SRAM_SIGNALS = ("clk0", "csb0", "web0", "clk1", "csb1")
TRACE_PROBE = "tests/harness/turnaround_trace.sv"
TRACE_CONFIG = "tests/harness/turnaround_trace.vlt"
BUILD_SECONDS = 600
RUN_SECONDS = 300


def say(message):
    print(f"turnaround: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def build_bench(work):
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    sources = sorted(glob.glob("tb/models/*.sv")) + design["files"] + bench["files"] + [TRACE_PROBE]
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2", "--top-module", bench["top"],
               "-Mdir", str(work / "obj"), "-o", "bench", TRACE_CONFIG] + sources
    say(f"building the bench in Verilator from {len(sources)} files")
    log = work / "build.log"
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the bench build did not finish: {error}")
    if status != 0:
        print(log.read_text()[-3000:])
        fail(f"the bench build failed with exit {status}, see {log}")
    return work / "obj" / "bench"


def run_workload(binary, trace, work):
    say("running +test=workload with the trace on")
    log = work / "workload.log"
    try:
        process = subprocess.Popen([str(binary), "+test=workload", f"+trace={trace}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"the workload run did not start: {error}")
    watchdog = threading.Timer(RUN_SECONDS, process.kill)
    watchdog.start()
    finished = False
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            if "workload:" in line or "BENCH" in line:
                say("bench: " + line.strip())
            finished |= line.strip() == "BENCH PASS"
    status = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        fail(f"the workload run took longer than {RUN_SECONDS} s")
    if status != 0 or not finished:
        fail(f"the workload run did not finish (exit {status}), see {log}")


def read_header(trace):
    scopes = []
    names = {}
    for line in trace:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                names.setdefault(".".join(scopes), {})[words[4]] = words[3]
            elif words[0] == "$enddefinitions":
                return names
        except IndexError:
            fail(f"unparsed trace header line: {line.strip()}")
    fail("the trace ends inside its header")


def measure(path):
    try:
        trace = open(path)
    except OSError as error:
        fail(f"no trace: {error}")
    with trace:
        scopes = read_header(trace)
        if SEQUENCER not in scopes:
            fail(f"the trace has no scope {SEQUENCER}")
        sequencer = {}
        for name in SEQUENCER_SIGNALS:
            if name not in scopes[SEQUENCER]:
                fail(f"the trace has no {SEQUENCER}.{name}")
            sequencer[name] = scopes[SEQUENCER][name]
        macros = []
        for scope in sorted(scope for scope in scopes if SRAM_SCOPE.match(scope)):
            missing = [name for name in SRAM_SIGNALS if name not in scopes[scope]]
            if missing:
                fail(f"the trace has no {scope}.{missing[0]}")
            macros.append({name: scopes[scope][name] for name in SRAM_SIGNALS})
        if not macros:
            fail("the trace holds no SRAM pins")
        say(f"trace {path}: {len(macros)} SRAMs")

        watched = set(sequencer.values()) | {ident for macro in macros for ident in macro.values()}
        values = {}
        before = {}
        pings = []
        cycle = 0

        def previous(ident):
            return before.get(ident, values.get(ident))

        def rose(ident):
            return before.get(ident) == "0" and values.get(ident) == "1"

        def number(ident):
            text = previous(ident)
            if text is None or not re.fullmatch(r"[01]+", text):
                fail(f"cycle {cycle}: {ident} reads '{text}' where a number is needed")
            return int(text, 2)

        def pin_read(clock, select, write=None):
            if not rose(clock):
                return False
            levels = [previous(select)] + ([previous(write)] if write else [])
            if any(level not in ("0", "1") for level in levels):
                fail(f"cycle {cycle}: an SRAM select is '{previous(select)}' at its clock edge")
            return levels[0] == "0" and (write is None or levels[1] == "1")

        # Sample the pins at each core clock edge
        def close_step():
            nonlocal cycle
            macro_edge = any(rose(macro["clk0"]) or rose(macro["clk1"]) for macro in macros)
            if not rose(sequencer["clk"]):
                if macro_edge and cycle > 0:
                    fail(f"an SRAM clock rises between core clock edges after cycle {cycle}")
                return
            cycle += 1
            if previous(sequencer["ping_start"]) == "1":
                pings.append({"processed": number(sequencer["ping_start_status"]) == 0, "coarse": {}, "fine": {}})
            coarse = any(pin_read(macro["clk1"], macro["csb1"]) for macro in macros)
            fine = any(pin_read(macro["clk0"], macro["csb0"], macro["web0"]) for macro in macros)
            if (coarse or fine) and not pings:
                fail(f"cycle {cycle}: an SRAM read before the first ping")
            if coarse:
                pings[-1]["coarse"][number(sequencer["coarse_block"])] = cycle
            if fine:
                pings[-1]["fine"].setdefault(number(sequencer["fine_block"]), cycle)

        for line in trace:
            head = line[:1]
            if head == "#":
                close_step()
                before.clear()
                continue
            if head in ("0", "1", "x", "z", "X", "Z"):
                value, ident = head.lower(), line[1:].strip()
            elif head in ("b", "B"):
                fields = line[1:].split()
                if len(fields) != 2:
                    fail(f"unparsed trace line: {line.strip()}")
                value, ident = fields[0].lower(), fields[1]
            elif head in ("r", "R", "$") or not line.strip():
                continue
            else:
                fail(f"unparsed trace line: {line.strip()}")
            if ident in watched:
                if ident not in before:
                    before[ident] = values.get(ident)
                values[ident] = value
        close_step()

    last_block = number(sequencer["LAST_BLOCK"])
    say(f"{cycle} core cycles, {len(pings)} pings, {last_block + 1} blocks a processed ping")
    return pings, last_block


def judge(pings, last_block, limit):
    problems = []
    turnarounds = []
    processed = 0
    for index, ping in enumerate(pings):
        if not ping["processed"]:
            say(f"ping {index}: not processed")
            continue
        processed += 1
        gaps = []
        missing = sorted(set(range(last_block + 1)) - set(ping["coarse"]))
        if missing:
            problems.append(f"ping {index}: no coarse reads of blocks {missing}")
        for block, last_coarse in sorted(ping["coarse"].items()):
            first_fine = ping["fine"].get(block)
            if first_fine is None:
                problems.append(f"ping {index} block {block}: no fine read")
                continue
            gap = first_fine - last_coarse
            if gap <= 0:
                problems.append(f"ping {index} block {block}: first fine read in cycle {first_fine}, "
                                f"not after the last coarse read in cycle {last_coarse}")
            elif gap > limit:
                problems.append(f"ping {index} block {block}: {gap} cycles, over the limit of {limit}")
            gaps.append(gap)
        turnarounds += gaps
        if gaps:
            say(f"ping {index}: {len(gaps)} blocks, turnaround {min(gaps)} to {max(gaps)} cycles")
    if not turnarounds:
        problems.append("no block was measured")
    for problem in problems[:20]:
        say(problem)
    if len(problems) > 20:
        say(f"{len(problems) - 20} more problems")
    worst = max(turnarounds, default=0)
    say(f"{len(turnarounds)} blocks in {processed} processed pings, maximum {worst} cycles, limit {limit}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Turnaround from the coarse to the fine pass on the workload trace")
    parser.add_argument("--work", default="build/checks/turnaround", help="folder for the build, log and trace")
    parser.add_argument("--vcd", help="judge this trace instead of running the workload")
    parser.add_argument("--limit", type=int, default=10, help="cycles allowed, from the specification")
    options = parser.parse_args()

    started = time.monotonic()
    if options.vcd:
        trace = Path(options.vcd)
    else:
        work = Path(options.work)
        work.mkdir(parents=True, exist_ok=True)
        trace = work / "workload.vcd"
        trace.unlink(missing_ok=True)
        binary = build_bench(work)
        say(f"built in {time.monotonic() - started:.0f} s")
        run_workload(binary, trace, work)
    pings, last_block = measure(trace)
    passed = judge(pings, last_block, options.limit)
    say(f"took {time.monotonic() - started:.0f} s")
    say("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
