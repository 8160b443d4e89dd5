# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: $(call synthesize,OUT_DIR,RTL_FILES,LOG)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) > $(3) 2>&1

# Router: $(call route,SCRIPT,LOG)
route = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# Simulator: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# Simulator on a few threads: $(call simulate_threads,FILE_LIST,TOP,SEED,THREADS)
simulate_threads = $(call simulate,$(1),$(2),$(3)) --threads $(4) --build-threads $(4)

# Bench with its time unit, on a few threads: $(call simulate_bench,FILE_LIST,TOP,SEED,THREADS)
simulate_bench = $(call simulate_threads,$(1),$(2),$(3),$(4)) --timescale 1ns/1ps

# Equivalence of a netlist to the RTL: $(call prove,NETLIST,WORK_DIR,RTL_FILES)
prove = tclsh tools/equiv.tcl $(1) $(2) $(3)

# Equivalence of a netlist to a golden netlist: $(call prove_netlist,NETLIST,WORK_DIR,GOLDEN)
prove_netlist = tclsh tools/equiv.tcl $(1) $(2) -golden $(3)

# The lines of a stage's log that a run record takes: the flow's own
# summaries, the area and power totals and the router's congestion and
# violation lines. A grep -e pattern.
STAGE_SUMMARY_LINES = ^timing: \|^Design area\|^Total  \|GRT-0116\|violations left\|router violations\|^check\|^cts: [0-9]

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Gate-level run for power, two-state from a seeded random start. The power
# driver fills in {files} {top} {module} {seed} {cache}; a run that records
# switching activity adds the second part, with {activity} {scope} and
# {from_ticks} (1 ps ticks), and records until the run ends. The fast
# two-state form ran the workload in ten seconds against three minutes for
# the plain one, and gave the same activity.
GATE_SIM = $(SIM_TOOL) sim -f {files} --top {top} --seed {seed} \
    --two-state=random:{seed} --two-state-module {module} --two-state-fast \
    -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
    --threads 2 --build-threads 2 --cache {cache}
GATE_SIM_ACTIVITY = --activity {activity} --activity-scope {scope} --activity-from {from_ticks}
