# Project checks

# The prerequisites need BUILD, SYNTH_DIR and DESIGN from the root Makefile,
# so include this file after them.
CHECKS_DIR := build/checks
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
SCAN_DIR := $(CHECKS_DIR)/scan
CLOCK_GATES_DIR := $(CHECKS_DIR)/clock_gates
LANE_COUNTS_DIR := $(CHECKS_DIR)/lane_counts

.PHONY: check-turnaround check-turnaround-bad check-four-state check-four-state-netlist check-four-state-bad \
    check-scan check-scan-bad check-clock-gates check-clock-gates-bad check-lane-counts check-lane-counts-bad \
    check-npc check-npc-bad

# Run a check that must fail, and fail unless it does for the reason given: $(call expect_failure,COMMAND,LOG,REASON)
expect_failure = mkdir -p $(dir $(2)); \
    if $(1) > $(2) 2>&1; then cat $(2); echo "$@: the check passed a bad input"; exit 1; fi; \
    cat $(2); \
    grep -q "$(3)" $(2) || { echo "$@: the check failed, but not on '$(3)'"; exit 1; }; \
    echo "$@: failed as expected"

# Fine pass turnaround on the workload trace
check-turnaround:
	scripts/turnaround_check.py --work $(CHECKS_DIR)/turnaround

check-turnaround-bad:
	@$(call expect_failure,scripts/turnaround_check.py --vcd tests/cases/turnaround_late.vcd,$(CHECKS_DIR)/turnaround_bad.log,block 1: 11 cycles)

# No unknown control output after the resets, on the RTL and the stitched netlist
four_state_run = scripts/four_state_check.py --list $(FOUR_STATE_DIR)/$(1).f \
    --simulate "$(call simulate_threads,$(FOUR_STATE_DIR)/$(1).f,four_state_reset_tb,1,2)"

check-four-state:
	$(call four_state_run,rtl)

# The stage whose netlist the netlist checks read: make signoff gives the final one
NETLIST_STAGE ?= 6_scan_stitch

check-four-state-netlist: $(BUILD)/$(NETLIST_STAGE).odb
	$(call four_state_run,netlist) --netlist $(BUILD)/$(NETLIST_STAGE).v

four_state_bad_run = $(call four_state_run,bad) --sources tests/cases/four_state_unreset_irq.sv

check-four-state-bad:
	@$(call expect_failure,$(four_state_bad_run),$(FOUR_STATE_DIR)/bad_run.log,irq is x)

# One name space for the nets and cells of a netlist, which the partial
# sign-off runs between layouts do not read
check-netlist-names: $(BUILD)/$(NETLIST_STAGE).odb
	python3 scripts/netlist_names.py $(BUILD)/$(NETLIST_STAGE).v

check-netlist-names-bad:
	@$(call expect_failure,python3 scripts/netlist_names.py tests/checks/netlist_names_clash.v,\
	    $(CHECKS_DIR)/netlist_names_clash.log,reset_tree_root names both a net and a cell)
	@$(call expect_failure,python3 scripts/netlist_names.py tests/checks/netlist_names_unread.v,\
	    $(CHECKS_DIR)/netlist_names_unread.log,unread statement in unread: always)

# Scan shift through every chain of a netlist
scan_run = flow/checks/scan_shift_check.py --netlist $(2) --list $(SCAN_DIR)/$(1).f \
    --simulate "$(call simulate_threads,$(SCAN_DIR)/$(1).f,scan_shift_tb,1,2)"

check-scan: $(BUILD)/$(NETLIST_STAGE).odb
	$(call scan_run,stitched,$(BUILD)/$(NETLIST_STAGE).v)

scan_bad_run = $(call scan_run,bad,tests/cases/scan_stuck_chain.v)

check-scan-bad:
	@$(call expect_failure,$(scan_bad_run),$(SCAN_DIR)/bad_run.log,chain 3: does not flush)

# Gated clocks at rest in the idle and workload runs, on the RTL
clock_gates_run = scripts/clock_gate_check.py --list $(CLOCK_GATES_DIR)/$(1).f \
    --simulate "$(call simulate_bench,$(CLOCK_GATES_DIR)/$(1).f,mnav_tb,1,4)"

check-clock-gates:
	$(call clock_gates_run,rtl)

# The fit's gate held open is clocked while a ping is captured
CLOCK_GATES_BAD := $(CLOCK_GATES_DIR)/bad/motion_fit.sv

$(CLOCK_GATES_BAD): rtl/motion_fit.sv
	@mkdir -p $(@D)
	sed 's/\.enable      (fit_enable),/.enable      (1'"'"'b1),/' $< > $@
	@! cmp -s $< $@ || { echo "$@: the fit's gate enable was not found"; rm $@; exit 1; }

check-clock-gates-bad: $(CLOCK_GATES_BAD)
	@$(call expect_failure,$(call clock_gates_run,bad) --tests workload --swap $(CLOCK_GATES_BAD),$(CLOCK_GATES_DIR)/bad_run.log,u_motion_fit.u_clock_gate gives an edge while a ping is captured)

# The bench's runs on the design at the other lane counts that the interface
# allows. Sign-off runs the bench at the default of 6 alone, and parameters
# switch code in and out: the early shift of peak_search exists only at 8.
lane_counts_run = scripts/lane_count_check.py --work $(1) \
    --simulate "$(call simulate_bench,{list},mnav_tb,1,4)"

check-lane-counts:
	$(call lane_counts_run,$(LANE_COUNTS_DIR))

# The early shift held one step longer, which at 8 lanes moves the sums of the
# next pass's first sample; run without the RTL's assertions, so that it must
# show at the ports
LANE_COUNTS_BAD := $(LANE_COUNTS_DIR)/bad/peak_search.sv

$(LANE_COUNTS_BAD): rtl/peak_search.sv
	@mkdir -p $(@D)
	sed 's/(stepping \&\& int'"'"'(step) <= LAG_LANES - 3);/(stepping \&\& int'"'"'(step) <= LAG_LANES - 2);/' $< > $@
	@! cmp -s $< $@ || { echo "$@: the early shift was not found"; rm $@; exit 1; }

check-lane-counts-bad: $(LANE_COUNTS_BAD)
	@$(call expect_failure,$(call lane_counts_run,$(LANE_COUNTS_DIR)/bad) --lanes 8 --runs +test=workload \
	    --swap $(LANE_COUNTS_BAD) --no-assertions,$(LANE_COUNTS_DIR)/bad_run.log,packet of ping 1 of case workload)

# npc spacing between abutting cells of a routed layout, which the check
# reads and leaves unchanged
NPC_STAGE ?= $(FINAL_STAGE)
npc_run = mkdir -p $(BUILD)/logs; NPC_DB=$(1) $(call route,flow/checks/npc_check.tcl,$(2))

check-npc: $(BUILD)/$(NPC_STAGE).odb $(NPC_EDGES)
	@$(call npc_run,$<,$(BUILD)/logs/check_npc.log) || { grep "^check" $(BUILD)/logs/check_npc.log; exit 1; }
	@grep "^check" $(BUILD)/logs/check_npc.log

# Copies of that layout with an o21ai_0 against an and2_0, and one site apart
NPC_CASES := $(BUILD)/npc_abutting.odb $(BUILD)/npc_apart.odb

$(NPC_CASES) &: $(BUILD)/$(NPC_STAGE).odb tests/cases/npc_pair.tcl
	@mkdir -p $(BUILD)/logs
	@NPC_DB=$< $(call route,tests/cases/npc_pair.tcl,$(BUILD)/logs/npc_pair.log) || { tail -20 $(BUILD)/logs/npc_pair.log; exit 1; }
	@grep "^npc_pair:" $(BUILD)/logs/npc_pair.log

check-npc-bad: $(NPC_CASES) $(NPC_EDGES)
	@if $(call npc_run,$(BUILD)/npc_abutting.odb,$(BUILD)/logs/check_npc_abutting.log); then \
	    grep "^check" $(BUILD)/logs/check_npc_abutting.log; echo "$@: the check passed an o21ai_0 against an and2_0"; exit 1; fi
	@grep "^check" $(BUILD)/logs/check_npc_abutting.log
	@grep -q "o21ai_0 R0 | sky130_fd_sc_hd__and2_0 R0" $(BUILD)/logs/check_npc_abutting.log \
	    || { echo "$@: the check failed, but not on the o21ai_0 and the and2_0"; exit 1; }
	@$(call npc_run,$(BUILD)/npc_apart.odb,$(BUILD)/logs/check_npc_apart.log) \
	    || { grep "^check" $(BUILD)/logs/check_npc_apart.log; echo "$@: the check failed the pair one site apart"; exit 1; }
	@grep "^check" $(BUILD)/logs/check_npc_apart.log
	@echo "$@: failed the abutting pair and passed the parted one, as expected"
