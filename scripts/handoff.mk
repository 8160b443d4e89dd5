# Hand-off views

# The views are taken from a finished layout and its sign-off parasitics,
# and no layout stage is run for them: make handoff REVISION=narrow
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_STAGE := 14_finish
HANDOFF_PARASITICS = $(SIGNOFF_OUT)/parasitics
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_READS := gds abstract netlist $(addprefix liberty_,$(HANDOFF_CORNERS)) $(addprefix spef_,$(HANDOFF_CORNERS)) \
    $(addprefix sdc_,$(HANDOFF_MODES)) corners
HANDOFF_INPUTS = $(BUILD)/$(HANDOFF_STAGE).odb $(BUILD)/$(DESIGN).gds $(SRAM_VIEWS) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef)
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
    HANDOFF_CORNERS="$(HANDOFF_CORNERS)"

.PHONY: handoff handoff-views handoff-read handoff-bad

# The views take seconds, so they run on two threads.
handoff handoff-views handoff-read handoff-bad $(HANDOFF_VIEWS) $(HANDOFF_WORK)/%: THREADS := 2

handoff: handoff-read
	@ls -l $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_VIEWS)

# Layout, GDS and parasitics that the views are taken from
# None of them is a prerequisite, because each has a layout rule behind it
# that would start the flow. A missing one stops the hand-off instead.
$(HANDOFF_WORK)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_INPUTS); do \
	    [ -f $$file ] || { echo "handoff: $$file is missing; finish and sign off the $(REVISION) layout first"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_INPUTS) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "handoff: inputs of $(REVISION) changed"; fi

# GDS
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp $(BUILD)/$(DESIGN).gds $@

# Abstract and netlists
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v &: $(HANDOFF_WORK)/inputs.sha flow/handoff_abstract.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	@$(HANDOFF_ENV) $(call route,flow/handoff_abstract.tcl,$(BUILD)/logs/handoff_abstract.log) \
	    || { tail -20 $(BUILD)/logs/handoff_abstract.log; exit 1; }
	@grep "^handoff:" $(BUILD)/logs/handoff_abstract.log

# Constraints of each mode
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/inputs.sha flow/handoff_constraints.tcl constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D) $(BUILD)/logs
	@MODE=$* $(HANDOFF_ENV) $(call route,flow/handoff_constraints.tcl,$(BUILD)/logs/handoff_sdc_$*.log) \
	    || { tail -20 $(BUILD)/logs/handoff_sdc_$*.log; exit 1; }
	@grep "^handoff:" $(BUILD)/logs/handoff_sdc_$*.log

# Timing model of each corner, each in a session of its own
# With several corners loaded, the writer gives the fast model the slow
# corner's delays. The drivers of the ports are left out of the model's
# constraints, because the model would add them to every input arc.
$(HANDOFF_WORK)/$(DESIGN)_model.sdc: constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/inputs.sha flow/handoff_model.tcl $(HANDOFF_WORK)/$(DESIGN)_model.sdc
	@mkdir -p $(@D) $(BUILD)/logs
	@CORNER=$* MODEL_SDC=$(HANDOFF_WORK)/$(DESIGN)_model.sdc $(HANDOFF_ENV) \
	    $(call route,flow/handoff_model.tcl,$(BUILD)/logs/handoff_model_$*.log) \
	    || { tail -20 $(BUILD)/logs/handoff_model_$*.log; exit 1; }
	@grep "^handoff:" $(BUILD)/logs/handoff_model_$*.log

# Sign-off parasitics of each corner
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_PARASITICS)/$*.spef $@

# Read-back of each view by the tool that consumes it
# A read passes on exit status 0 with every check passed, and for OpenSTA
# with no warning either, since a name that the netlist lacks is only a
# warning there.
read_layout = LEF=$(1) NETLIST=$(2) openroad -exit -no_splash -threads 2 -log $(3) scripts/handoff_read_layout.tcl > /dev/null
read_timing = VIEW=$(1) CORNER=$(2) VIEW_FILE=$(3) NETLIST=$(or $(5),$(HANDOFF)/$(DESIGN).v) READ_WORK=$(HANDOFF_WORK) \
    sta -no_splash -threads 2 -exit scripts/handoff_read_timing.tcl > $(4) 2>&1 && ! grep -q "^Warning\|^Error" $(4)
read_gds = klayout -zz -rd GDS=$(1) -rd LEF=$(2) -r scripts/handoff_read_gds.py > $(3) 2>&1

read_gds_command = $(call read_gds,$(HANDOFF)/$(DESIGN).gds,$(HANDOFF)/$(DESIGN).lef,$(1))
read_abstract_command = $(call read_layout,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF)/$(DESIGN).v,$(1))
read_netlist_command = $(call read_layout,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF)/$(DESIGN).pg.v,$(1))
$(foreach corner,$(HANDOFF_CORNERS),$(eval read_liberty_$(corner)_command = \
    $$(call read_timing,liberty,$(corner),$(HANDOFF)/$(DESIGN)_$(corner).lib,$$(1))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval read_spef_$(corner)_command = \
    $$(call read_timing,spef,$(corner),$(HANDOFF)/$(DESIGN)_$(corner).spef,$$(1))))
$(foreach mode,$(HANDOFF_MODES),$(eval read_sdc_$(mode)_command = \
    $$(call read_timing,sdc,tt_025C_1v80,$(HANDOFF)/$(DESIGN)_$(mode).sdc,$$(1))))

# Clock-to-output of the timing models, from the fast corner to the slow one
read_corners = python3 scripts/handoff_corner_order.py $(1) > $(2) 2>&1
read_corners_command = $(call read_corners,$(foreach corner,ff_n40C_1v95 tt_025C_1v80 ss_100C_1v60,$(HANDOFF)/$(DESIGN)_$(corner).lib),$(1))

handoff-read: $(addprefix $(HANDOFF_WORK)/read_,$(addsuffix .pass,$(HANDOFF_READS)))

$(HANDOFF_WORK)/read_%.pass: $(HANDOFF_VIEWS) scripts/handoff_read_layout.tcl scripts/handoff_read_timing.tcl \
    scripts/handoff_read_gds.py scripts/handoff_corner_order.py
	@echo "handoff read: $*"
	@$(call read_$*_command,$(HANDOFF_WORK)/read_$*.log) || { grep -h "^handoff read\|Error\|Warning" $(HANDOFF_WORK)/read_$*.log | head -20; \
	    echo "handoff read: $* FAIL"; exit 1; }
	@grep -h "^handoff read" $(HANDOFF_WORK)/read_$*.log
	@touch $@

# Each read-back must fail on a doctored copy of its view
# $(call expect_read_failure,READ_COMMAND,LOG,REASON)
expect_read_failure = if $(1); then echo "$@: the read passed a bad view"; exit 1; fi; \
    grep -q "$(3)" $(2) || { tail -5 $(2); echo "$@: the read failed, but not on '$(3)'"; exit 1; }; \
    grep -h -m 3 "$(3)" $(2); echo "$@: failed as expected"

HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_CASES := gds abstract netlist liberty spef sdc unclocked corners
.PHONY: $(addprefix handoff-bad-,$(HANDOFF_BAD_CASES))

handoff-bad: $(addprefix handoff-bad-,$(HANDOFF_BAD_CASES))

# GDS cut off halfway
handoff-bad-gds: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	@head -c $$(( $$(stat -c %s $(HANDOFF)/$(DESIGN).gds) / 2 )) $(HANDOFF)/$(DESIGN).gds > $(HANDOFF_BAD)/$(DESIGN).gds
	@$(call expect_read_failure,$(call read_gds,$(HANDOFF_BAD)/$(DESIGN).gds,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_BAD)/gds.log),$(HANDOFF_BAD)/gds.log,end-of-file)

# Abstract without the pin of result_tlast
handoff-bad-abstract: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	@sed '/^  PIN result_tlast$$/,/^  END result_tlast$$/d' $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_BAD)/$(DESIGN).lef
	@$(call expect_read_failure,$(call read_layout,$(HANDOFF_BAD)/$(DESIGN).lef,$(HANDOFF)/$(DESIGN).v,$(HANDOFF_BAD)/abstract.log),$(HANDOFF_BAD)/abstract.log,ports .*FAIL)

# Netlist with one cell's power pin on ground
handoff-bad-netlist: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	@sed '0,/\.VPWR(vccd1)/s//.VPWR(vssd1)/' $(HANDOFF)/$(DESIGN).pg.v > $(HANDOFF_BAD)/$(DESIGN).pg.v
	@$(call expect_read_failure,$(call read_layout,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_BAD)/$(DESIGN).pg.v,$(HANDOFF_BAD)/netlist.log),$(HANDOFF_BAD)/netlist.log,supplies .*FAIL)

# Fast model whose result_tlast pin lost its name
handoff-bad-liberty: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	@sed 's/pin("result_tlast")/pin("result_last")/' $(HANDOFF)/$(DESIGN)_ff_n40C_1v95.lib > $(HANDOFF_BAD)/$(DESIGN)_ff_n40C_1v95.lib
	@$(call expect_read_failure,$(call read_timing,liberty,ff_n40C_1v95,$(HANDOFF_BAD)/$(DESIGN)_ff_n40C_1v95.lib,$(HANDOFF_BAD)/liberty.log),$(HANDOFF_BAD)/liberty.log,ports .*FAIL)

# Slow parasitics without their first net
handoff-bad-spef: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	    $(HANDOFF)/$(DESIGN)_ss_100C_1v60.spef > $(HANDOFF_BAD)/$(DESIGN)_ss_100C_1v60.spef
	@$(call expect_read_failure,$(call read_timing,spef,ss_100C_1v60,$(HANDOFF_BAD)/$(DESIGN)_ss_100C_1v60.spef,$(HANDOFF_BAD)/spef.log),$(HANDOFF_BAD)/spef.log,annotated .*FAIL)

# Functional constraints on a port that the block does not have
handoff-bad-sdc: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	@sed 's/echo_tvalid/echo_valid/' $(HANDOFF)/$(DESIGN)_func.sdc > $(HANDOFF_BAD)/$(DESIGN)_func.sdc
	@$(call expect_read_failure,$(call read_timing,sdc,tt_025C_1v80,$(HANDOFF_BAD)/$(DESIGN)_func.sdc,$(HANDOFF_BAD)/sdc.log),$(HANDOFF_BAD)/sdc.log,echo_valid.*not found)

# Netlist in which one fabric register's clock pin is tied low like a
# spare's: the constraints must then leave a pin that is no spare's unclocked
handoff-bad-unclocked: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	@sed '0,/\.CLK(clknet_leaf_[0-9]*_hclk)/s//.CLK(spare_00_tie_0_low)/' $(HANDOFF)/$(DESIGN).v > $(HANDOFF_BAD)/$(DESIGN).v
	@$(call expect_read_failure,$(call read_timing,sdc,tt_025C_1v80,$(HANDOFF)/$(DESIGN)_func.sdc,$(HANDOFF_BAD)/unclocked.log,$(HANDOFF_BAD)/$(DESIGN).v),$(HANDOFF_BAD)/unclocked.log,constrained .*FAIL)

# Fast model written with the slow corner's delays
handoff-bad-corners: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	@$(call expect_read_failure,$(call read_corners,$(foreach corner,ss_100C_1v60 tt_025C_1v80 ss_100C_1v60,$(HANDOFF)/$(DESIGN)_$(corner).lib),$(HANDOFF_BAD)/corners.log),$(HANDOFF_BAD)/corners.log,corners .*FAIL)

# East pin order for the image former, written into the integration notes
# Pins are fixed at the floorplan and no later stage moves them, so any
# stage's DEF of both revisions serves: make east-pins EAST_PINS_STAGE=2_floorplan
EAST_PINS_STAGE ?= final
.PHONY: east-pins
east-pins:
	python3 scripts/east_pin_table.py --base $(BUILD_ROOT)/$(EAST_PINS_STAGE).def \
	    --narrow $(BUILD_ROOT)/narrow/$(EAST_PINS_STAGE).def --document doc/integration.rst
