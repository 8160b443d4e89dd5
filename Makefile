# Beitbridge-MNAV build

DESIGN := mnav
REVISION ?= base
THREADS := 8
BUILD := build/$(DESIGN)$(if $(filter narrow,$(REVISION)),/narrow)
SYNTH_DIR := build/$(DESIGN)/synth
VIEWS := build/$(DESIGN)/views
export REVISION
export BUILD_DIR := $(BUILD)

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/settings.tcl
COMMON := flow/common.tcl $(SETTINGS)
SDC := constraints/mnav_func.sdc constraints/mnav_shift.sdc
KIT_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_VIEWS := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PICTURE := doc/mnav_placed.png

.PHONY: all flow ci ci-place ci-checks ci-equiv ci-early check-floorplan check-floorplan-bad \
    timing picture views synth clean versions FORCE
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
STAGES := 2_floorplan 3_pdn 4_scan_replace 5_global_place 6_scan_stitch 7_detail_place
2_floorplan_script := flow/floorplan.tcl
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
7_detail_place_input := $(BUILD)/6_scan_stitch.odb $(SDC)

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

# Placed timing at the slow corner, one report a mode
$(BUILD)/reports/timing_%.rpt: $(BUILD)/7_detail_place.odb flow/timing.tcl constraints/mnav_%.sdc $(COMMON)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@MODE=$* STAGE=7_detail_place $(call route,flow/timing.tcl,$(BUILD)/logs/timing_$*.log)
	@head -1 $@
timing: $(BUILD)/reports/timing_func.rpt $(BUILD)/reports/timing_shift.rpt

# Floorplan and scan check of the placed design
check-floorplan: $(BUILD)/7_detail_place.odb
	@CHECK_STAGE=7_detail_place $(call route,flow/checks/floorplan_check.tcl,$(BUILD)/logs/check_floorplan.log) \
	    || { grep "^check" $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep "^check" $(BUILD)/logs/check_floorplan.log

# The check must fail on a known bad floorplan
check-floorplan-bad: $(BUILD)/3_pdn.odb
	@if CHECK_STAGE=3_pdn CHECK_EDIT=tests/cases/floorplan_bad_pins.tcl \
	    $(call route,flow/checks/floorplan_check.tcl,$(BUILD)/logs/check_floorplan_bad.log); then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep "^check.*FAIL" $(BUILD)/logs/check_floorplan_bad.log
	@grep -q "^check pin_sides.*FAIL" $(BUILD)/logs/check_floorplan_bad.log && grep -q "^check orientation.*FAIL" $(BUILD)/logs/check_floorplan_bad.log
	@echo "check-floorplan-bad: failed as expected"

# Placed layout picture
picture: $(PICTURE)
$(PICTURE): $(BUILD)/7_detail_place.odb flow/picture.tcl
	@mkdir -p $(BUILD)/logs
	PICTURE_DEF=$(BUILD)/7_detail_place.def PICTURE_PNG=$(BUILD)/picture.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -no_init -log $(BUILD)/logs/picture.log flow/picture.tcl > /dev/null
	convert $(BUILD)/picture.png -resize 1000x -colors 64 $@
	@ls -l $@

# CI: the flow through global placement and scan stitching from an empty
# build, with its constraint, macro and supply checks; equivalence of its
# netlist to the RTL; and the early sign-off run on its DEF
ci: ci-place ci-equiv ci-early

ci-place:
	rm -rf build/$(DESIGN)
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
	    || { grep "^check" $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep "^check" $(BUILD)/logs/check_floorplan.log
	$(MAKE) check-floorplan-bad

ci-equiv: $(BUILD)/6_scan_stitch.odb
	$(call prove,$(BUILD)/6_scan_stitch.v,build/ci/equiv,$(RTL))

ci-early: $(BUILD)/6_scan_stitch.odb
	signoff run signoff/mnav.toml --early $(BUILD)/6_scan_stitch.def

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
