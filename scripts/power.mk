# Idle power against full load

ifndef GATE_SIM
include tools/tools.mk
endif

# Inputs: the latest routing stage with a netlist, else the placed netlist
# without a clock tree. Without a SPEF, the DEF of the same stage gives the
# placement that parasitics are estimated from.
POWER_DIR ?= build/idle
POWER_STAGES := 14_finish 13_eco 12_final 11_detail_route 10_global_route 9_cts
POWER_NETLIST ?= $(firstword $(wildcard $(POWER_STAGES:%=$(BUILD)/%.v)) $(BUILD)/7_detail_place.v)
POWER_SPEF ?=
POWER_DEF ?= $(if $(POWER_SPEF),,$(POWER_NETLIST:.v=.def))
POWER_SDC ?= constraints/mnav_func.sdc

# Windows: events that the runs print, NAME or NAME:INDEX counted from 0.
# Full load is the processing of ping 2, from its TLAST to the first word of
# its packet: ping 0 only fills the reference and ping 1 is the first estimate.
POWER_IDLE_WINDOW ?= idle_start_ns idle_end_ns
POWER_FULL_WINDOW ?= ping_end_ps:2 packet_start_ps:2
POWER_LIMIT_PCT ?= 15
POWER_MIN_ANNOTATED_PCT ?= 90

# POWER_BREAKDOWN=1 also writes each window's power by unit, clock subtree
# and macro input tree beside the figures (power.idle.breakdown).
export POWER_BREAKDOWN

# Check: $(call check_idle_power,WORK_DIR,IDLE_WINDOW)
check_idle_power = python3 scripts/idle_power.py --netlist $(POWER_NETLIST) --sdc $(POWER_SDC) \
    $(if $(POWER_SPEF),--spef $(POWER_SPEF),$(if $(POWER_DEF),--def $(POWER_DEF))) \
    --work $(1) --cache $(POWER_DIR)/cache --idle-window "$(2)" --full-window "$(POWER_FULL_WINDOW)" \
    --limit-pct $(POWER_LIMIT_PCT) --min-annotated-pct $(POWER_MIN_ANNOTATED_PCT) \
    --simulator '$(GATE_SIM)' --activity-options '$(GATE_SIM_ACTIVITY)'

.PHONY: check-idle-power check-idle-power-bad

check-idle-power:
	@$(call check_idle_power,$(POWER_DIR),$(POWER_IDLE_WINDOW))

# The check must refuse an idle window in which the estimator works
check-idle-power-bad:
	@mkdir -p $(POWER_DIR)/bad
	@$(call check_idle_power,$(POWER_DIR)/bad,$$(grep -v '^#' tests/cases/idle_power_bad_window.txt)) \
	    | tee $(POWER_DIR)/bad/check.log
	@grep -q "^idle_power: FAIL the idle window is not idle" $(POWER_DIR)/bad/check.log \
	    || { echo "check-idle-power-bad: the check did not refuse the window"; exit 1; }
	@echo "check-idle-power-bad: failed as expected"
