# Beitbridge-MNAV build

DESIGN := mnav
REVISION ?= base
THREADS := 8

# A build tree of your own: make BUILD_ROOT=build/NAME
BUILD_ROOT ?= build/$(DESIGN)
BUILD := $(BUILD_ROOT)$(if $(filter base,$(REVISION)),,/$(REVISION))
SYNTH_DIR := $(BUILD_ROOT)/synth
VIEWS := $(BUILD_ROOT)/views
export REVISION
export BUILD_ROOT
export BUILD_DIR := $(BUILD)

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/settings.tcl
COMMON := flow/common.tcl $(SETTINGS)
SDC := constraints/mnav_func.sdc constraints/mnav_shift.sdc
KIT_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_VIEWS := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
NPC_EDGES := $(VIEWS)/npc_edges.txt
PICTURE := doc/mnav_base_routed.png

.PHONY: all flow layout gds eco ci ci-place ci-checks ci-equiv ci-early check-floorplan check-floorplan-bad check-scan-chains-bad check-spare-cells-bad check-open-misses-bad extraction-gap extraction-gap-bad own-checks \
    timing stage-summary congestion-map signoff signoff-revision signoff-timing picture views npc-edges synth clean versions test \
    delay-accuracy FORCE
.DELETE_ON_ERROR:

# One step at a time: each runs on 8 threads, and the machine is shared.
.NOTPARALLEL:

all: flow timing check-floorplan

# Stages are redone when the content of their inputs changes, not their
# dates. Each stage depends on a stamp that holds the hashes of its inputs,
# and the stamp is rewritten only when a hash differs. Inputs that are built
# come first as order-only prerequisites.
define stamp
$(1): FORCE | $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.tmp
	@if cmp -s $$@.tmp $$@; then rm $$@.tmp; else mv $$@.tmp $$@; echo "make: inputs of $$(@D) $$(@F) changed"; fi
endef

# SRAM run-time views
$(eval $(call stamp,$(VIEWS)/inputs.sha,flow/macro_views.tcl $(SETTINGS) $(KIT_VIEWS)))
$(SRAM_VIEWS) &: $(VIEWS)/inputs.sha
	tclsh flow/macro_views.tcl
views: $(SRAM_VIEWS)

# npc shapes near each standard cell's left and right edges
$(NPC_EDGES): scripts/npc_edges.py $(CELL_GDS) $(CELL_LEF)
	@mkdir -p $(@D)
	python3 scripts/npc_edges.py $(CELL_GDS) $(CELL_LEF) $@
npc-edges: $(NPC_EDGES)

# Synthesis
# Both revisions take the base revision's netlist.
$(eval $(call stamp,$(SYNTH_DIR)/inputs.sha,$(RTL) tools/synth.tcl $(SETTINGS) constraints/mnav_func.sdc $(SRAM_VIEWS)))
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL)) RTL files"
	$(call synthesize,$(SYNTH_DIR),$(RTL),$(SYNTH_DIR)/synth.log) || (tail -20 $(SYNTH_DIR)/synth.log; false)
	@grep -h "cells" $(SYNTH_DIR)/cells.rpt | head -3
synth: $(SYNTH_DIR)/$(DESIGN).v

# Layout stages, each from the checkpoint before it
STAGES := 2_floorplan 3_pdn 4_scan_replace 5_global_place 6_scan_stitch 7_detail_place 8_place_repair \
    9_cts 10_global_route 11_detail_route 12_final 13_eco 14_finish
2_floorplan_script := $(if $(filter narrow,$(REVISION)),eco/narrow_floorplan.tcl,flow/floorplan.tcl)
2_floorplan_input := $(SYNTH_DIR)/$(DESIGN).v $(SRAM_VIEWS)
3_pdn_script := flow/pdn.tcl
3_pdn_input := $(BUILD)/2_floorplan.odb
4_scan_replace_script := flow/scan_replace.tcl
4_scan_replace_input := $(BUILD)/3_pdn.odb
5_global_place_script := flow/global_place.tcl
5_global_place_input := $(BUILD)/4_scan_replace.odb $(SDC)
6_scan_stitch_script := flow/scan_stitch.tcl
6_scan_stitch_input := $(BUILD)/5_global_place.odb $(SDC)
7_detail_place_script := flow/detail_place.tcl
7_detail_place_input := $(BUILD)/6_scan_stitch.odb $(SDC) flow/spare_cells.tcl
8_place_repair_script := flow/place_repair.tcl
8_place_repair_input := $(BUILD)/7_detail_place.odb $(SDC)
9_cts_script := flow/cts.tcl
9_cts_input := $(BUILD)/8_place_repair.odb $(SDC) flow/idle_recovery.tcl flow/reset_tree.tcl
10_global_route_script := flow/global_route.tcl
10_global_route_input := $(BUILD)/9_cts.odb $(SDC) $(BUILD)/route_mode
11_detail_route_script := flow/detail_route.tcl
11_detail_route_input := $(BUILD)/10_global_route.odb $(SDC)
12_final_script := flow/final.tcl
12_final_input := $(BUILD)/11_detail_route.odb $(SDC)
13_eco_script := flow/eco.tcl
13_eco_input := $(BUILD)/12_final.odb $(SDC) flow/reset_tree.tcl $(if $(ECO_PARASITICS),$(wildcard $(ECO_PARASITICS)/*.spef))
14_finish_script := flow/finish.tcl
14_finish_input := $(BUILD)/13_eco.odb $(SDC) flow/reset_tree.tcl $(BUILD)/reports/antenna_open.rpt $(NPC_EDGES)
include eco/eco.mk

# The route mode is an input of global routing, so that a congested route
# (ROUTE_CONGESTED=1, see the flow settings) is never taken for a clean one.
ROUTE_CONGESTED ?= 0
export ROUTE_CONGESTED
$(BUILD)/route_mode: FORCE
	@mkdir -p $(@D)
	@echo "route_congested $(ROUTE_CONGESTED)" | cmp -s - $@ || echo "route_congested $(ROUTE_CONGESTED)" > $@

define layout_stage
$(eval $(call stamp,$(BUILD)/hash/$(1).sha,$($(1)_script) $(COMMON) $($(1)_input)))
$(BUILD)/$(1).odb: $(BUILD)/hash/$(1).sha
	@mkdir -p $(BUILD)/logs
	@echo "flow: $(1) ($(REVISION))"
	@start=$$$$(date +%s); \
	$$(call route,$($(1)_script),$(BUILD)/logs/$(1).log) || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

flow: $(BUILD)/7_detail_place.odb

# Routed layout and its GDS
# Every clean route ends with the timing ECO on the flow's own extraction and
# the finishing fixes: buffers at the pins that the open tool's antenna check
# fails and a free site between cells that break npc spacing. A congested
# route ends at its final stage. The ECO can also start from sign-off's
# parasitics: make eco ECO_PARASITICS=build/signoff/mnav/parasitics.
FINAL_STAGE ?= $(if $(filter 1,$(ROUTE_CONGESTED)),12_final,14_finish)

# Antenna check of the ECO's layout by the open tool
# The router's own check passes side-area ratios at the SRAMs' met4 pins that
# sign-off fails, so the open tool's check decides which pins get a buffer.
$(BUILD)/reports/antenna_open.rpt: $(BUILD)/13_eco.odb flow/antenna_check.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	ANTENNA_DEF=$(BUILD)/13_eco.def ANTENNA_REPORT=$@.tmp \
	    openroad -exit -no_splash -no_init -log $(BUILD)/logs/antenna_check.log flow/antenna_check.tcl > /dev/null
	@grep "^antenna_check:" $(BUILD)/logs/antenna_check.log
	@mv $@.tmp $@
export ECO_PARASITICS
layout: $(BUILD)/$(DESIGN).gds
eco: $(BUILD)/13_eco.odb

$(BUILD)/final.def: $(BUILD)/$(FINAL_STAGE).odb FORCE
	@cmp -s $(BUILD)/$(FINAL_STAGE).def $@ || { cp $(BUILD)/$(FINAL_STAGE).def $@; echo "layout: final.def from $(FINAL_STAGE)"; }

SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
LAYOUT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(CELL_LEF) $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
gds: $(BUILD)/$(DESIGN).gds
$(BUILD)/$(DESIGN).gds: $(BUILD)/final.def flow/gds.py
	@start=$$(date +%s); \
	klayout -zz -rd DEF=$(BUILD)/final.def -rd OUT=$@ -rd LYT=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    -rd LEFS="$(abspath $(LAYOUT_LEFS))" -rd GDS_FILES="$(CELL_GDS) $(SRAM_GDS)" \
	    -r flow/gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }; \
	echo "flow: gds took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
	@ls -l $@

# Congestion map of the last global route, also of one that overflowed
congestion-map:
	python3 flow/congestion_map.py $(BUILD)/reports/congestion.rpt $(BUILD)/9_cts.def \
	    $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(BUILD)/reports/congestion.png

# Timing of one stage, one report a mode: make timing TIMING_STAGE=9_cts
TIMING_STAGE ?= 7_detail_place
$(BUILD)/reports/$(TIMING_STAGE)/%.rpt: $(BUILD)/$(TIMING_STAGE).odb flow/timing.tcl constraints/mnav_%.sdc $(COMMON)
	@mkdir -p $(BUILD)/reports/$(TIMING_STAGE) $(BUILD)/logs
	@MODE=$* STAGE=$(TIMING_STAGE) $(call route,flow/timing.tcl,$(BUILD)/logs/timing_$(TIMING_STAGE)_$*.log)
	@head -1 $@
timing: $(BUILD)/reports/$(TIMING_STAGE)/func.rpt $(BUILD)/reports/$(TIMING_STAGE)/shift.rpt

# The lines of each stage's log that the run records take
stage-summary:
	@for stage in $(STAGES); do \
	    log=$(BUILD)/logs/$$stage.log; [ -f $$log ] || continue; \
	    echo "$$stage:"; \
	    grep -h "$(STAGE_SUMMARY_LINES)" $$log | sed 's/^/  /'; \
	done
	@grep -h "took" $(BUILD)/logs/times.txt | tail -20

# Floorplan and scan check of the placed design
CHECK_FLOORPLAN_STAGE ?= 7_detail_place
check-floorplan: $(BUILD)/$(CHECK_FLOORPLAN_STAGE).odb
	@CHECK_STAGE=$(CHECK_FLOORPLAN_STAGE) $(call route,flow/checks/floorplan_check.tcl,$(BUILD)/logs/check_floorplan.log) \
	    || { grep "^check" $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep "^check" $(BUILD)/logs/check_floorplan.log

# The check must fail on a known bad floorplan
check-floorplan-bad: $(BUILD)/3_pdn.odb
	@if CHECK_STAGE=3_pdn CHECK_EDIT=tests/cases/floorplan_bad_pins.tcl \
	    $(call route,flow/checks/floorplan_check.tcl,$(BUILD)/logs/check_floorplan_bad.log); then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep "^check.*FAIL" $(BUILD)/logs/check_floorplan_bad.log
	@grep -q "^check pin_sides.*FAIL" $(BUILD)/logs/check_floorplan_bad.log && grep -q "^check orientation.*FAIL" $(BUILD)/logs/check_floorplan_bad.log
	@if CHECK_STAGE=3_pdn CHECK_EDIT=tests/cases/floorplan_bad_met5.tcl \
	    $(call route,flow/checks/floorplan_check.tcl,$(BUILD)/logs/check_floorplan_bad_met5.log); then \
	    echo "check-floorplan-bad: the check passed a signal wire on met5"; exit 1; fi
	@grep "^check routing_layers" $(BUILD)/logs/check_floorplan_bad_met5.log
	@grep -q "^check routing_layers *FAIL.*irq wire on met5" $(BUILD)/logs/check_floorplan_bad_met5.log
	@echo "check-floorplan-bad: failed as expected"

# Layout picture of the routed base revision
PICTURE_STAGE ?= $(FINAL_STAGE)
picture: $(PICTURE)
$(PICTURE): $(BUILD)/$(PICTURE_STAGE).odb flow/picture.tcl
	@mkdir -p $(BUILD)/logs
	PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(BUILD)/picture.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -no_init -log $(BUILD)/logs/picture.log flow/picture.tcl > /dev/null
	convert $(BUILD)/picture.png -resize 1000x -colors 64 $@
	@ls -l $@

# CI: the flow through global placement and scan stitching from an empty
# build, with its constraint, macro and supply checks; equivalence of its
# netlist to the RTL; and the early sign-off run on its DEF
ci: ci-place ci-equiv ci-early

ci-place:
	rm -rf $(BUILD_ROOT)
	$(MAKE) $(BUILD)/6_scan_stitch.odb
	$(MAKE) ci-checks

ci-checks: $(BUILD)/6_scan_stitch.odb
	@for mode in func shift; do \
	    log=$(BUILD)/logs/check_constraints_$$mode.log; \
	    CHECK_MODE=$$mode CHECK_STAGE=6_scan_stitch $(call route,flow/checks/constraints_check.tcl,$$log); \
	    status=$$?; grep "^check\|Warning" $$log; \
	    if [ $$status -ne 0 ] || grep -q "unconstrained endpoint\|unclocked" $$log; then \
	        echo "ci-checks: $$mode constraints FAIL"; exit 1; fi; \
	    echo "ci-checks: $$mode constraints pass"; \
	done
	@CHECK_STAGE=6_scan_stitch $(call route,flow/checks/floorplan_check.tcl,$(BUILD)/logs/check_floorplan.log) \
	    || { grep "^check" $(BUILD)/logs/check_floorplan.log; python3 scripts/open_misses.py $(BUILD)/logs/check_floorplan.log signoff/pending; }
	@grep "^check" $(BUILD)/logs/check_floorplan.log
	$(MAKE) check-floorplan-bad check-scan-chains-bad check-open-misses-bad

# The chain check must fail where a chain ends on a synchronizer first stage
check-scan-chains-bad: $(BUILD)/6_scan_stitch.odb
	@if CHECK_STAGE=6_scan_stitch CHECK_EDIT=tests/checks/chain_end_first_stage.tcl \
	    $(call route,flow/checks/floorplan_check.tcl,$(BUILD)/logs/check_scan_chains_bad.log); then \
	    echo "$@: the check passed a bad chain"; exit 1; fi
	@grep "^check scan_chain_0 .*FAIL.*ends on the synchronizer first stage u_bad_sync.stage1" \
	    $(BUILD)/logs/check_scan_chains_bad.log || { echo "$@: chain 0 did not fail"; exit 1; }
	@echo "$@: failed as expected"

# The spare check must fail where a spare is half in use
check-spare-cells-bad: $(BUILD)/7_detail_place.odb
	@if CHECK_STAGE=7_detail_place CHECK_EDIT=tests/checks/spare_half_used.tcl \
	    $(call route,flow/checks/floorplan_check.tcl,$(BUILD)/logs/check_spare_cells_bad.log); then \
	    echo "$@: the check passed a half-used spare"; exit 1; fi
	@grep "^check spare_cells .*FAIL.*spare_00_nand2_1_1" $(BUILD)/logs/check_spare_cells_bad.log \
	    || { echo "$@: spare_cells did not fail on the half-used spare"; exit 1; }
	@echo "$@: failed as expected"

# CI lands with the own misses that the pending list holds, and with no other
check-open-misses-bad:
	@if python3 scripts/open_misses.py tests/cases/open_misses_bad.log signoff/pending; then \
	    echo "$@: an unlisted failure passed"; exit 1; fi
	@echo "$@: failed as expected"

ci-equiv: $(BUILD)/6_scan_stitch.odb
	$(call prove,$(BUILD)/6_scan_stitch.v,build/ci/equiv,$(RTL))

ci-early: $(BUILD)/6_scan_stitch.odb
	signoff run signoff/mnav.toml --early $(BUILD)/6_scan_stitch.def

# Sign-off of the routed layout
# Each revision is built and signed off in turn, and the project's own checks
# run on each final layout, with the flow's extraction measured against
# sign-off's. The rebuilt base must match the checksums of the signed-off
# base. The target fails if any step fails, after all have run.
SIGNOFF_CONFIG := signoff/$(DESIGN)$(if $(filter base,$(REVISION)),,_$(REVISION)).toml
SIGNOFF_OUT = build/signoff/$(DESIGN)$(if $(filter base,$(REVISION)),,_$(REVISION))
signoff:
	@status=0; \
	for revision in base narrow; do \
	    $(MAKE) signoff-revision REVISION=$$revision || status=1; \
	    $(MAKE) own-checks REVISION=$$revision || status=1; \
	    $(MAKE) extraction-gap REVISION=$$revision || status=1; \
	done; \
	$(MAKE) check-base-rebuild || status=1; \
	$(MAKE) check-turnaround check-four-state || status=1; \
	exit $$status

# Only SIGNOFF PASS counts: an open verdict, whose misses are all on the
# pending list, still fails the target. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv. Each run starts from an empty folder,
# because the command refuses one that a stopped run has left files in.
signoff-revision: $(SYNTH_DIR)/$(DESIGN).v $(BUILD)/final.def $(BUILD)/$(DESIGN).gds
	@rm -rf $(SIGNOFF_OUT) $(SIGNOFF_OUT).log
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_ROOT) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_OUT).log
	@grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT).log || { echo "signoff-revision: $(REVISION) is not signed off"; exit 1; }

# The project's own checks on one revision's final layout, with the typical
# corner's parasitics from its sign-off run
own-checks: $(BUILD)/$(FINAL_STAGE).odb
	@status=0; \
	$(MAKE) check-floorplan CHECK_FLOORPLAN_STAGE=$(FINAL_STAGE) check-spare-cells-bad || status=1; \
	$(MAKE) check-npc NPC_STAGE=$(FINAL_STAGE) || status=1; \
	$(MAKE) check-four-state-netlist check-scan check-netlist-names NETLIST_STAGE=$(FINAL_STAGE) || status=1; \
	$(MAKE) check-idle-power POWER_NETLIST=$(BUILD)/$(FINAL_STAGE).v POWER_DIR=$(BUILD)/idle \
	    POWER_SPEF=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef || status=1; \
	if [ $(REVISION) = narrow ]; then $(MAKE) equiv-narrow check-narrow || status=1; fi; \
	exit $$status


# Setup slack under the flow's extraction against sign-off's, on the final
# layout of one revision after its sign-off run
GAP_DIR = $(BUILD)/extraction_gap
GAP_SIGNOFF_SLACKS = $(SIGNOFF_OUT)/timing/func/ss_100C_1v60/sta.tsv
extraction-gap: $(BUILD)/$(FINAL_STAGE).odb
	@mkdir -p $(GAP_DIR)
	@STAGE=$(FINAL_STAGE) GAP_DIR=$(GAP_DIR) SIGNOFF_SLACKS=$(GAP_SIGNOFF_SLACKS) \
	    SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    $(call route,flow/extraction_gap.tcl,$(GAP_DIR)/gap.log)
	@python3 scripts/extraction_gap.py --flow $(GAP_DIR)/flow.tsv --signoff-spef $(GAP_DIR)/signoff_spef.tsv \
	    --signoff $(GAP_SIGNOFF_SLACKS) | tee $(GAP_DIR)/gap.txt

# The comparison must fail where an endpoint has no flow slack
extraction-gap-bad:
	@$(call expect_failure,python3 scripts/extraction_gap.py --flow tests/checks/extraction_gap_missing.tsv \
	    --signoff-spef tests/checks/extraction_gap_missing.tsv --signoff tests/checks/extraction_gap_signoff.tsv,\
	    build/checks/extraction_gap_bad.log,is missing)

# Timing groups alone, between layouts, in a folder of the build's own.
# These groups read no netlist, so the netlist's names are checked beside
# them: a net that took its cell's name passed them and failed the whole run.
signoff-timing: $(SYNTH_DIR)/$(DESIGN).v $(BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_ROOT) --only slack,electrical,clocks --out $(BUILD)/so_timing
	$(MAKE) check-netlist-names NETLIST_STAGE=$(FINAL_STAGE)

# The test command: model, RTL and bench sign-off groups, the flow through
# scan stitching with its checks, and the project's own checks
test:
	python3 model/test_model.py
	signoff run signoff/mnav.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff
	$(MAKE) ci
	$(MAKE) check-turnaround check-turnaround-bad check-four-state check-four-state-netlist \
	    check-four-state-bad check-scan check-scan-bad check-clock-gates check-clock-gates-bad \
	    check-lane-counts check-lane-counts-bad extraction-gap-bad check-netlist-names check-netlist-names-bad

# Coarse delay error of the model's inner range blocks against F (about 30 s)
delay-accuracy:
	python3 model/delay_accuracy.py --seed 1

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

include scripts/checks.mk
include scripts/power.mk
include scripts/handoff.mk
