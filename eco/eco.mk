# Narrow revision ECO

# The root Makefile includes this file after its stage lists and before the
# stage rules, so that the narrow floorplan's stamp takes the base database.
# A congested base ends at its final stage, which is then the start.
ECO_BASE_STAGE ?= $(if $(filter 1,$(ROUTE_CONGESTED)),12_final,14_finish)
ECO_BASE_DB := $(BUILD_ROOT)/$(ECO_BASE_STAGE).odb
NARROW_BUILD := $(BUILD_ROOT)/narrow
export ECO_BASE_DB

.PHONY: equiv-narrow check-narrow check-narrow-bad narrow-chains-bad base-checksums check-base-rebuild check-base-rebuild-bad

ifeq ($(REVISION),narrow)
2_floorplan_input += $(ECO_BASE_DB)

# The narrow revision is placed from the base's places, and its chains are
# checked against the base's. Its floorplan writes both beside its database.
BASE_PLACES := $(BUILD)/base_places.txt
5_global_place_script := eco/narrow_place.tcl
5_global_place_input += $(BASE_PLACES)
6_scan_stitch_script := eco/narrow_chains.tcl
6_scan_stitch_input += $(BASE_PLACES)
$(BASE_PLACES): $(BUILD)/2_floorplan.odb ;

# Lay out the base first where its database is missing
$(ECO_BASE_DB):
	$(MAKE) REVISION=base layout
endif

# Equivalence of the narrow revision's final netlist to the frozen netlist
equiv-narrow:
	$(call prove_netlist,$(NARROW_BUILD)/$(FINAL_STAGE).v,build/checks/equiv_narrow,$(SYNTH_DIR)/$(DESIGN).v)

# Outline and pins of the narrow layout against the base
narrow_check = CHECK_DB=$(NARROW_BUILD)/$(1).odb CHECK_EDIT=$(2) $(call route,eco/narrow_check.tcl,$(3))

check-narrow:
	@mkdir -p $(NARROW_BUILD)/logs
	@$(call narrow_check,$(FINAL_STAGE),,$(NARROW_BUILD)/logs/check_narrow.log) \
	    || { grep "^check" $(NARROW_BUILD)/logs/check_narrow.log; exit 1; }
	@grep "^check" $(NARROW_BUILD)/logs/check_narrow.log

# The check must fail on a doctored copy of the narrow layout
check-narrow-bad:
	@mkdir -p $(NARROW_BUILD)/logs
	@if $(call narrow_check,$(FINAL_STAGE),tests/cases/narrow_bad_eco.tcl,$(NARROW_BUILD)/logs/check_narrow_bad.log); then \
	    echo "$@: the check passed a bad layout"; exit 1; fi
	@grep "^check" $(NARROW_BUILD)/logs/check_narrow_bad.log
	@for name in outline free_area base_scaled pins_kept east_pins; do \
	    grep -q "^check $$name .*FAIL" $(NARROW_BUILD)/logs/check_narrow_bad.log \
	        || { echo "$@: $$name did not fail"; exit 1; }; \
	done
	@echo "$@: failed as expected"

# The narrow chain check must refuse base chains that leave out a flop
# The last flop of chain 0 is taken off a copy of the base's chains.
CHAINS_BAD := build/checks/narrow_chains_bad

narrow-chains-bad: $(NARROW_BUILD)/5_global_place.odb
	@mkdir -p $(CHAINS_BAD)
	@cp $(NARROW_BUILD)/5_global_place.odb $(CHAINS_BAD)/
	@sed '/^chain 0 /s/ [^ ]*$$//' $(NARROW_BUILD)/base_places.txt > $(CHAINS_BAD)/base_places.txt
	@if BUILD_DIR=$(CHAINS_BAD) $(call route,eco/narrow_chains.tcl,$(CHAINS_BAD)/chains.log); then \
	    echo "$@: the check took chains that leave out a flop"; exit 1; fi
	@grep "narrow_chains: the base's chains hold" $(CHAINS_BAD)/chains.log \
	    || { echo "$@: the check failed, but not on the missing flop"; exit 1; }
	@echo "$@: failed as expected"

# Checksums of both signed-off revisions, and rebuilt layouts against them
BASE_CHECKSUMS := eco/base_checksums.txt
NARROW_CHECKSUMS := eco/narrow_checksums.txt

base-checksums:
	eco/base_checksums.py --def $(BUILD_ROOT)/final.def --gds $(BUILD_ROOT)/$(DESIGN).gds --write $(BASE_CHECKSUMS)
	eco/base_checksums.py --def $(NARROW_BUILD)/final.def --gds $(NARROW_BUILD)/$(DESIGN).gds --write $(NARROW_CHECKSUMS) \
	    --revision narrow

check-base-rebuild:
	@status=0; \
	eco/base_checksums.py --def $(BUILD_ROOT)/final.def --gds $(BUILD_ROOT)/$(DESIGN).gds --check $(BASE_CHECKSUMS) || status=1; \
	eco/base_checksums.py --def $(NARROW_BUILD)/final.def --gds $(NARROW_BUILD)/$(DESIGN).gds --check $(NARROW_CHECKSUMS) || status=1; \
	exit $$status

# One placed component is moved in a copy of the DEF
BASE_BAD := build/checks/base_rebuild_bad

check-base-rebuild-bad:
	@mkdir -p $(BASE_BAD)
	@sed '0,/ PLACED ( \([0-9]\)/s// PLACED ( 1\1/' $(BUILD_ROOT)/final.def > $(BASE_BAD)/final.def
	@cmp -s $(BASE_BAD)/final.def $(BUILD_ROOT)/final.def && { echo "$@: the copy was not changed"; exit 1; } || true
	@$(call expect_failure,eco/base_checksums.py --def $(BASE_BAD)/final.def --gds $(BUILD_ROOT)/$(DESIGN).gds \
	    --check $(BASE_CHECKSUMS),$(BASE_BAD)/check.log,check final.def  FAIL)
