# Narrow revision ECO

# The root Makefile includes this file after its stage lists and before the
# stage rules, so that the narrow floorplan's stamp takes the base database.
ECO_BASE_STAGE ?= 14_finish
ECO_BASE_DB := $(BUILD_ROOT)/$(ECO_BASE_STAGE).odb
NARROW_BUILD := $(BUILD_ROOT)/narrow
export ECO_BASE_DB

.PHONY: equiv-narrow

ifeq ($(REVISION),narrow)
2_floorplan_input += $(ECO_BASE_DB)

# Lay out the base first where its database is missing
$(ECO_BASE_DB):
	$(MAKE) REVISION=base layout
endif

# Equivalence of the narrow revision's final netlist to the frozen netlist
equiv-narrow:
	$(call prove_netlist,$(NARROW_BUILD)/$(FINAL_STAGE).v,build/checks/equiv_narrow,$(SYNTH_DIR)/$(DESIGN).v)
