# Hand-off views for chip integration, included by the Makefile
#
# make handoff builds every view from the routed database (final.odb, final.gds) into
# build/srg/handoff/, checks the abstract's layers and the pins, and reads the timing models back
# against the block. Each view restarts from the saved database when its inputs change, as the
# stages do. HANDOFF_STAGE=place (or cts, global_route) writes early views from that stage into
# build/srg/handoff_STAGE/, with estimated parasitics and no GDS.

HANDOFF_STAGE ?= final
HANDOFF_DIR := $(BUILD_DIR)/handoff$(if $(filter-out final,$(HANDOFF_STAGE)),_$(HANDOFF_STAGE))
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_COMMON := flow/stages/handoff_common.tcl $(FLOW)
STA := sta -no_init -no_splash -exit -threads $(THREADS)
export HANDOFF_STAGE HANDOFF_DIR

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pwr.v \
	$(HANDOFF_DIR)/$(DESIGN).spef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner)_early.lib) \
	$(HANDOFF_DIR)/$(DESIGN)_pins.csv $(if $(filter final,$(HANDOFF_STAGE)),$(HANDOFF_DIR)/$(DESIGN).gds)

.PHONY: handoff handoff-check-layers handoff-compare integration-pins integration-readback check-abstract-cases \
	check-models-case
# Stamps and figures that pattern rules make are kept, or make would delete them after each run
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc_$(mode).stamp) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/liberty_$(corner).stamp $(HANDOFF_DIR)/ports_$(corner).stamp \
		$(HANDOFF_DIR)/compare/block_$(corner).tcl $(HANDOFF_DIR)/model/$(DESIGN)_$(corner)_written.lib)

handoff: $(HANDOFF_VIEWS) handoff-check-layers handoff-compare
	@echo "make: hand-off views of the $(HANDOFF_STAGE) database in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{printf "  %12d  %s\n", $$5, $$9}'

# Netlists, LEF abstract and parasitics, in one session on the saved database
# Each stage's views have a folder and stamps of their own, so the stamps need not name the stage.
# A target-specific setting here would reach every stage stamp below and rerun the flow.
$(HANDOFF_DIR)/handoff.stamp: $(BUILD_DIR)/$(HANDOFF_STAGE).stamp flow/stages/handoff.tcl $(HANDOFF_COMMON) FORCE
	$(stamp)
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pwr.v \
		$(HANDOFF_DIR)/$(DESIGN).spef &: $(HANDOFF_DIR)/handoff.stamp | $(BUILD_DIR)/$(HANDOFF_STAGE).odb
	$(call run,$(OPENROAD) flow/stages/handoff.tcl,handoff)

# Pins with their sides, layers and positions; fails on a pin off its tracks
$(HANDOFF_DIR)/pins.stamp: $(HANDOFF_DIR)/handoff.stamp flow/stages/handoff_pins.tcl FORCE
	$(stamp)
$(HANDOFF_DIR)/$(DESIGN)_pins.csv: $(HANDOFF_DIR)/pins.stamp | $(BUILD_DIR)/$(HANDOFF_STAGE).odb
	$(call run,$(OPENROAD) flow/stages/handoff_pins.tcl,handoff_pins)

# The pin table of doc/integration.rst, generated from the database's pins
integration-pins: $(BUILD_DIR)/$(HANDOFF_STAGE).odb
	PINS_DOC=doc/integration_pins.rst $(OPENROAD) flow/stages/handoff_pins.tcl | grep '^flow'

# Constraints by mode, resolved on the database at every corner
$(HANDOFF_DIR)/sdc_%.stamp: $(HANDOFF_DIR)/handoff.stamp flow/stages/handoff_sdc.tcl constraints/%.sdc FORCE
	$(stamp)
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/sdc_%.stamp | $(HANDOFF_DIR)/$(DESIGN).spef
	$(call run,MODE=$* $(OPENROAD) flow/stages/handoff_sdc.tcl,handoff_sdc_$*)

# The block's own figures at every port, at each corner, from func.sdc without drivers on the clock
# ports. The timing models are set to them, and read back against them.
$(HANDOFF_DIR)/func_views.sdc: constraints/func.sdc flow/stages/handoff_views_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/stages/handoff_views_sdc.tcl constraints/func.sdc $@
$(HANDOFF_DIR)/ports_%.stamp: $(HANDOFF_DIR)/handoff.stamp flow/stages/handoff_ports.tcl \
		constraints/func.sdc flow/stages/handoff_views_sdc.tcl FORCE
	$(stamp)
$(HANDOFF_DIR)/compare/block_%.tcl: $(HANDOFF_DIR)/ports_%.stamp $(HANDOFF_DIR)/func_views.sdc \
		| $(HANDOFF_DIR)/$(DESIGN).spef
	$(call run,CORNER=$* $(OPENROAD) flow/stages/handoff_ports.tcl,handoff_ports_$*)

# Timing models, late and early view at each corner: the writer's model of the block, then each
# arc moved onto the block's figures in sta
$(HANDOFF_DIR)/liberty_%.stamp: $(HANDOFF_DIR)/handoff.stamp flow/stages/handoff_liberty.tcl \
		constraints/func.sdc flow/stages/handoff_views_sdc.tcl FORCE
	$(stamp)
$(HANDOFF_DIR)/model/$(DESIGN)_%_written.lib: $(HANDOFF_DIR)/liberty_%.stamp $(HANDOFF_DIR)/func_views.sdc \
		| $(HANDOFF_DIR)/$(DESIGN).spef
	$(call run,CORNER=$* MODEL_STEP=write $(OPENROAD) flow/stages/handoff_liberty.tcl,handoff_liberty_$*)
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%_early.lib: $(HANDOFF_DIR)/model/$(DESIGN)_%_written.lib \
		$(HANDOFF_DIR)/compare/block_%.tcl flow/stages/handoff_liberty.tcl $(HANDOFF_COMMON)
	$(call run,CORNER=$* MODEL_STEP=adjust $(STA) flow/stages/handoff_liberty.tcl,handoff_model_$*)

# The GDS of the routed block, as the flow streamed it
$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD_DIR)/gds.stamp | $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.gds $@

# No layer above M7 in the abstract or the GDS, and the supply pins on M7 alone
handoff-check-layers: $(HANDOFF_DIR)/$(DESIGN).lef $(if $(filter final,$(HANDOFF_STAGE)),$(HANDOFF_DIR)/$(DESIGN).gds)
	$(PYTHON) scripts/check_layers.py --abstract $(HANDOFF_DIR)/$(DESIGN).lef \
		$(if $(filter final,$(HANDOFF_STAGE)),--gds $(HANDOFF_DIR)/$(DESIGN).gds) | tee $(HANDOFF_DIR)/check_layers.txt

# Liberty read-back: each corner's models in sta against the block's figures at every port; fails
# when a model figure is better than the block's
$(HANDOFF_DIR)/compare/compare_%.txt: $(HANDOFF_DIR)/compare/block_%.tcl $(HANDOFF_DIR)/$(DESIGN)_%.lib \
		$(HANDOFF_DIR)/$(DESIGN)_%_early.lib flow/stages/handoff_compare.tcl $(HANDOFF_COMMON)
	$(call run,CORNER=$* $(STA) flow/stages/handoff_compare.tcl,handoff_compare_$*)
handoff-compare: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compare/compare_$(corner).txt)
	@for file in $^; do cat $$file; done

# The read-back tables of doc/integration.rst, every port at each corner
integration-readback: handoff-compare
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_DIR)/compare/compare_$(corner).csv doc/integration_readback_$(corner).csv;)

# The abstract check on the inputs it must fail on, run with the other own checks' cases
check-cases: check-abstract-cases
check-abstract-cases:
	sh tests/cases/expect_fail.sh check_layers 'supply pin VSS on M6' $(PYTHON) scripts/check_layers.py --abstract tests/cases/layers_abstract_supply_m6.lef
	sh tests/cases/expect_fail.sh check_layers 'M8 in OBS' $(PYTHON) scripts/check_layers.py --abstract tests/cases/layers_abstract_obs_m8.lef

# The read-back on SS models with one hold arc 5 ps optimistic must fail. It needs the hand-off
# models, so it stays out of check-cases, which CI runs without a routed block.
MODELS_CASE_DIR := build/checks/cases/models
check-models-case: $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_DIR)/$(DESIGN)_ss_early.lib $(HANDOFF_DIR)/compare/block_ss.tcl
	@mkdir -p $(MODELS_CASE_DIR)
	tclsh tests/cases/models_hold_5ps.tcl $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_DIR)/$(DESIGN)_ss_early.lib $(MODELS_CASE_DIR)
	CORNER=ss MODEL_LATE=$(MODELS_CASE_DIR)/$(DESIGN)_ss.lib MODEL_EARLY=$(MODELS_CASE_DIR)/$(DESIGN)_ss_early.lib \
		COMPARE_OUT=$(MODELS_CASE_DIR)/compare_ss sh tests/cases/expect_fail.sh handoff_compare "model optimistic" \
		$(STA) flow/stages/handoff_compare.tcl
