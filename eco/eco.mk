# Narrow revision ECO

# The root Makefile includes this file after its stage lists and before the
# stage rules, so that the narrow floorplan's stamp takes the base database.
# A congested base ends at its final stage, which is then the start.
ECO_BASE_STAGE ?= $(if $(filter 1,$(ROUTE_CONGESTED)),12_final,14_finish)
ECO_BASE_DB := $(BUILD_ROOT)/$(ECO_BASE_STAGE).odb
NARROW_BUILD := $(BUILD_ROOT)/narrow
export ECO_BASE_DB

.PHONY: equiv-narrow check-narrow check-narrow-bad base-checksums check-base-rebuild check-base-rebuild-bad

ifeq ($(REVISION),narrow)
2_floorplan_input += $(ECO_BASE_DB)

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

# Checksums of the signed-off base, and a rebuilt base against them
BASE_CHECKSUMS := eco/base_checksums.txt

base-checksums:
	eco/base_checksums.py --def $(BUILD_ROOT)/final.def --gds $(BUILD_ROOT)/$(DESIGN).gds --write $(BASE_CHECKSUMS)

check-base-rebuild:
	eco/base_checksums.py --def $(BUILD_ROOT)/final.def --gds $(BUILD_ROOT)/$(DESIGN).gds --check $(BASE_CHECKSUMS)

# One placed component is moved in a copy of the DEF
BASE_BAD := build/checks/base_rebuild_bad

check-base-rebuild-bad:
	@mkdir -p $(BASE_BAD)
	@sed '0,/ PLACED ( \([0-9]\)/s// PLACED ( 1\1/' $(BUILD_ROOT)/final.def > $(BASE_BAD)/final.def
	@cmp -s $(BASE_BAD)/final.def $(BUILD_ROOT)/final.def && { echo "$@: the copy was not changed"; exit 1; } || true
	@$(call expect_failure,eco/base_checksums.py --def $(BASE_BAD)/final.def --gds $(BUILD_ROOT)/$(DESIGN).gds \
	    --check $(BASE_CHECKSUMS),$(BASE_BAD)/check.log,check final.def  FAIL)
