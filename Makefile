# SRG block flow on ASAP7 cut to M7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := srg
STREAM_SYMBOLS ?= 4
THREADS ?= 12
SEED ?= 1
BUILD_DIR ?= build/$(DESIGN)$(if $(filter-out 4,$(STREAM_SYMBOLS)),_w$(STREAM_SYMBOLS))
KIT_DIR := build/kit
PYTHON ?= $(or $(PYTHON_EXE),python3)
export STREAM_SYMBOLS THREADS SEED BUILD_DIR
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -c
TOOLS := $(shell yosys -V; openroad -version)
SETTINGS := W=$(STREAM_SYMBOLS) threads=$(THREADS) seed=$(SEED) tools=$(TOOLS)

RTL_FILES ?=
RTL := $(or $(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES
FLOW := flow/lib.tcl flow/srg/setup.tcl
LOG := $(BUILD_DIR)/logs

.PHONY: all setup synth synth-units floorplan scan global_place repair place cts global_route detail_route eco vt_swap finish gds \
	signoff own-checks check-layers check-vt-mix check-clock-tree check-reset-x check-scan-shift check-shift-clocks \
	check-cases images routed-image ci check-floorplan check-floorplan-routed \
	check-floorplan-case check-spares-case check-port-flops-case drc-draws clean FORCE
all: place

# Stamps
# A stage runs again when the content of one of its inputs changes, not its date. Each stamp holds
# a hash of the stage's scripts, sources, settings and the stamp of the stage before. Its recipe
# always runs and rewrites the stamp only when that hash has changed.
define stamp
	@mkdir -p $(@D) $(LOG)
	@{ echo '$(SETTINGS)'; sha1sum $(filter-out FORCE,$^); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(@F) changed"; fi
endef

# Runs one stage into its log, shows the flow's own lines, and records the run time
define run
	@mkdir -p $(LOG)
	@echo "make: $(2)"; start=$$(date +%s); \
	if ! $(1) > $(LOG)/$(2).log 2>&1; then tail -n 30 $(LOG)/$(2).log; echo "make: $(2) failed"; exit 1; fi; \
	grep -E '^(flow|floorplan|scan|guides|clock|kit|FLOW)[: ]' $(LOG)/$(2).log || true; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(BUILD_DIR)/times.txt
endef

# Kit copies: the technology LEF cut to M7 and plain Liberty files, shared by every width
$(KIT_DIR)/kit.stamp: SETTINGS := tools=$(TOOLS)
$(KIT_DIR)/kit.stamp: flow/stages/kit.tcl flow/srg/setup.tcl FORCE
	$(stamp)
$(KIT_DIR)/kit.done: $(KIT_DIR)/kit.stamp
	tclsh flow/stages/kit.tcl
	touch $@
setup: $(KIT_DIR)/kit.done

# Synthesis; a width other than 4 (make STREAM_SYMBOLS=8 synth) builds in a folder of its own
$(BUILD_DIR)/synth.stamp: $(KIT_DIR)/kit.stamp flow/stages/synth.tcl flow/synth_read.tcl flow/srg/setup.tcl $(RTL) FORCE
	$(stamp)
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp | $(KIT_DIR)/kit.done
	$(call run,$(YOSYS) flow/stages/synth.tcl,synth)
synth: $(BUILD_DIR)/synth.v

# Cells and flip-flops by unit, from a synthesis that keeps the hierarchy (for the plan's size table)
$(BUILD_DIR)/synth_units.stamp: $(BUILD_DIR)/synth.stamp flow/stages/synth_units.tcl flow/synth_read.tcl FORCE
	$(stamp)
$(BUILD_DIR)/synth_units.txt: $(BUILD_DIR)/synth_units.stamp | $(KIT_DIR)/kit.done
	$(call run,$(YOSYS) flow/stages/synth_units.tcl,synth_units)
synth-units: $(BUILD_DIR)/synth_units.txt

# Floorplan: outline, macros, pins, guides, taps and power grid
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.stamp flow/stages/floorplan.tcl flow/srg/floorplan.tcl \
		flow/srg/power.tcl $(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp | $(BUILD_DIR)/synth.v
	$(call run,$(OPENROAD) flow/stages/floorplan.tcl,floorplan)
floorplan: $(BUILD_DIR)/floorplan.odb

# Scan flops in place of plain ones
$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/floorplan.stamp flow/stages/scan.tcl flow/scan.tcl $(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.stamp | $(BUILD_DIR)/floorplan.odb
	$(call run,$(OPENROAD) flow/stages/scan.tcl,scan)
scan: $(BUILD_DIR)/scan.odb

# Global placement and scan chains
$(BUILD_DIR)/global_place.stamp: $(BUILD_DIR)/scan.stamp flow/stages/global_place.tcl flow/scan.tcl flow/srg/ports.tcl \
		flow/srg/spares.tcl \
		constraints/func.sdc $(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.stamp | $(BUILD_DIR)/scan.odb
	$(call run,$(OPENROAD) flow/stages/global_place.tcl,global_place)
global_place: $(BUILD_DIR)/global_place.odb

# Electrical repair
$(BUILD_DIR)/repair.stamp: $(BUILD_DIR)/global_place.stamp flow/stages/repair.tcl constraints/func.sdc \
		$(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/repair.odb: $(BUILD_DIR)/repair.stamp | $(BUILD_DIR)/global_place.odb
	$(call run,$(OPENROAD) flow/stages/repair.tcl,repair)
repair: $(BUILD_DIR)/repair.odb

# Detailed placement, timing at SS and the layout picture
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/repair.stamp flow/stages/detail_place.tcl flow/picture.py \
		constraints/func.sdc $(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp | $(BUILD_DIR)/repair.odb
	$(call run,$(OPENROAD) flow/stages/detail_place.tcl,place)
	$(PYTHON) flow/picture.py $(BUILD_DIR)/place.def $(BUILD_DIR)/place.png $(BUILD_DIR)/synth.scopes \
		$(KIT_DIR)/asap7_tech_m7.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	@cat $(BUILD_DIR)/place.cells $(BUILD_DIR)/place.paths | head -12
place: $(BUILD_DIR)/place.odb

# Clock trees and timing repair with propagated clocks, a first draft outside CI
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.stamp flow/stages/cts.tcl flow/srg/clock.tcl flow/srg/macro_gates.tcl flow/srg/buffers.tcl \
		constraints/func.sdc constraints/shift.sdc \
		$(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp | $(BUILD_DIR)/place.odb
	$(call run,$(OPENROAD) flow/stages/cts.tcl,cts)
cts: $(BUILD_DIR)/cts.odb

# Global route and repair on its parasitics
$(BUILD_DIR)/global_route.stamp: $(BUILD_DIR)/cts.stamp flow/stages/global_route.tcl flow/srg/clock_split.tcl constraints/func.sdc constraints/shift.sdc \
		$(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.stamp | $(BUILD_DIR)/cts.odb
	$(call run,$(OPENROAD) flow/stages/global_route.tcl,global_route)
global_route: $(BUILD_DIR)/global_route.odb

# Detailed route with the router's full passes
$(BUILD_DIR)/detail_route.stamp: $(BUILD_DIR)/global_route.stamp flow/stages/detail_route.tcl constraints/func.sdc $(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/detail_route.stamp | $(BUILD_DIR)/global_route.odb
	$(call run,$(OPENROAD) flow/stages/detail_route.tcl,detail_route)
detail_route: $(BUILD_DIR)/detail_route.odb

# The ECO round on the routed database (hold, slew, capacitance, clock nets and ports), in a
# session of its own that restarts from detail_route.odb
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/detail_route.stamp flow/stages/eco.tcl flow/srg/eco.tcl \
		flow/srg/ports.tcl flow/srg/macro_gates.tcl flow/srg/buffers.tcl flow/srg/clock_split.tcl flow/srg/clock_cross.tcl flow/srg/clock_merge.tcl flow/srg/check_routed.tcl flow/srg/slew_split.tcl \
		flow/srg/eco_route.tcl \
		constraints/func.sdc constraints/shift.sdc $(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp | $(BUILD_DIR)/detail_route.odb
	$(call run,$(OPENROAD) flow/stages/eco.tcl,eco)
eco: $(BUILD_DIR)/eco.odb

# Threshold swap of the logic cells on paths under the setup margin, on the ECO round's extraction;
# no wire changes (flow/stages/vt_swap.tcl)
$(BUILD_DIR)/vt_swap.stamp: $(BUILD_DIR)/eco.stamp flow/stages/vt_swap.tcl flow/srg/eco_route.tcl \
		constraints/func.sdc constraints/shift.sdc $(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/vt_swap.odb: $(BUILD_DIR)/vt_swap.stamp | $(BUILD_DIR)/eco.odb
	$(call run,$(OPENROAD) flow/stages/vt_swap.tcl,vt_swap)
vt_swap: $(BUILD_DIR)/vt_swap.odb

# Fill, final database, netlist and parasitics
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/vt_swap.stamp flow/stages/finish.tcl $(FLOW) FORCE
	$(stamp)
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp | $(BUILD_DIR)/vt_swap.odb
	$(call run,$(OPENROAD) flow/stages/finish.tcl,finish)
finish: $(BUILD_DIR)/final.odb

# GDS with the kit's cells
$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.stamp flow/stages/gds.sh flow/def_split_paths.py FORCE
	$(stamp)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp | $(BUILD_DIR)/final.odb
	$(call run,bash flow/stages/gds.sh,gds)
gds: $(BUILD_DIR)/final.gds

# Own checks of what sign-off does not measure
check-layers: $(BUILD_DIR)/final.gds
	$(PYTHON) scripts/check_layers.py --gds $(BUILD_DIR)/final.gds --lef $(KIT_DIR)/asap7_tech_m7.lef
check-vt-mix: $(BUILD_DIR)/final.odb
	ODB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_vt_mix.tcl
check-clock-tree: $(BUILD_DIR)/final.odb
	ODB=$(BUILD_DIR)/final.odb SDC=constraints/func.sdc SPEF=$(BUILD_DIR)/final.spef $(OPENROAD) scripts/check_clock_tree.tcl
check-reset-x: $(BUILD_DIR)/synth.v
	sh scripts/check_reset_x.sh $(BUILD_DIR)/synth.v
SCAN_ODB ?= $(BUILD_DIR)/final.odb
check-scan-shift: $(SCAN_ODB)
	ODB=$(SCAN_ODB) $(OPENROAD) scripts/check_scan_shift.tcl
# Every scan flip-flop has its clock edge and a timed hold check at SI in shift mode
check-shift-clocks: $(SCAN_ODB)
	ODB=$(SCAN_ODB) $(OPENROAD) scripts/check_shift_clocks.tcl
# Each own check is a target of its own, so that make -k runs the others when one fails (run H's
# floorplan check did not run after the clock tree check had failed)
check-floorplan-routed: $(BUILD_DIR)/final.odb
	$(CHECK_FLOORPLAN) $(BUILD_DIR)/final.odb
own-checks: check-layers check-vt-mix check-clock-tree check-reset-x check-scan-shift check-shift-clocks \
	check-floorplan-routed

# Each own check on the input it must fail on
check-cases: $(KIT_DIR)/kit.done
	sh tests/cases/expect_fail.sh check_layers '1 shapes on M8' $(PYTHON) scripts/check_layers.py --gds tests/cases/layers_m8_v7.gds.txt
	sh tests/cases/expect_fail.sh check_layers 'names M8 V7' $(PYTHON) scripts/check_layers.py --lef tests/cases/layers_tech_m8.lef
	$(OPENROAD) tests/cases/vt_mix_slvt.tcl > /dev/null
	ODB=build/checks/cases/vt_mix_slvt.odb sh tests/cases/expect_fail.sh check_vt_mix 'SLVT 37.5% of 8 standard cells' $(OPENROAD) scripts/check_vt_mix.tcl
	sh tests/cases/expect_fail.sh check_routed 'have no wire' $(OPENROAD) tests/cases/routed_open.tcl
	$(OPENROAD) tests/cases/clock_tree_late.tcl > /dev/null
	ODB=build/checks/cases/clock_tree_late.odb SDC=tests/cases/clock_tree_late.sdc \
		sh tests/cases/expect_fail.sh check_clock_tree 'core_clk insertion 714.7 ps over 350 ps' $(OPENROAD) scripts/check_clock_tree.tcl
	$(OPENROAD) tests/cases/clock_tree_unclocked.tcl > /dev/null
	ODB=build/checks/cases/clock_tree_unclocked.odb SDC=tests/cases/clock_tree_late.sdc \
		sh tests/cases/expect_fail.sh check_clock_tree 'sinks without a propagated clock, first u_free/CLK' $(OPENROAD) scripts/check_clock_tree.tcl
	sh tests/cases/expect_fail.sh read_mode_constraints 'scan_en holds 1 after the shift constraints were read' $(OPENROAD) tests/cases/read_mode_held.tcl
	sh tests/cases/expect_fail.sh check_reset_x 'unknown samples' sh scripts/check_reset_x.sh tests/cases/reset_x_unreset.v
	NETLIST=tests/cases/scan_shift_se_low.v sh tests/cases/expect_fail.sh check_scan_shift '1 of 8 chains lost the pattern' $(OPENROAD) scripts/check_scan_shift.tcl
	NETLIST=tests/cases/shift_clocks_gated.v TOP=shift_clocks_gated SDC=tests/cases/shift_clocks_scan_en_held.sdc \
		sh tests/cases/expect_fail.sh check_shift_clocks 'have no clock edge at CLK' $(OPENROAD) scripts/check_shift_clocks.tcl
	NETLIST=tests/cases/shift_clocks_gated.v TOP=shift_clocks_gated SDC=tests/cases/shift_clocks_si_cut.sdc \
		sh tests/cases/expect_fail.sh check_shift_clocks 'have no timed hold check at SI' $(OPENROAD) scripts/check_shift_clocks.tcl
	NETLIST=tests/cases/shift_clocks_gated.v TOP=shift_clocks_gated SDC=tests/cases/shift_clocks_scan_en_free.sdc \
		$(OPENROAD) scripts/check_shift_clocks.tcl | tail -n 1
	sh tests/cases/expect_fail.sh drc_windows 'the drc check did not run' $(PYTHON) scripts/drc_windows.py tests/cases/drc_draw_not_run

# The whole sign-off: every stage to GDS, the sign-off command and the own checks. It runs for hours.
# The sign-off command writes its figures to runs/signoff.csv (--record) on SIGNOFF_CORES cores.
SIGNOFF_CORES ?= 12
signoff: $(BUILD_DIR)/final.gds
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --record | tee $(BUILD_DIR)/signoff.txt || status=1; \
	$(MAKE) -k own-checks 2>&1 | tee $(BUILD_DIR)/own_checks.txt && own=passed || { own=failed; status=1; }; \
	echo "make: $(DESIGN): $$(tail -n 1 $(BUILD_DIR)/signoff.txt); own checks $$own"; \
	exit $$status

# Further draws of sign-off's drc windows on the routed block, then the list of the windows that each
# drew and their union. Seed 0 is the draw that make signoff ran. The target has no prerequisite, so
# that no stage is rebuilt under the GDS that is being checked.
SEEDS ?= 1 2 3 4
drc-draws:
	status=0; \
	for seed in $(SEEDS); do \
		signoff run signoff/$(DESIGN).toml --only drc --seed $$seed --out build/signoff/drc_seed$$seed \
			-j $(SIGNOFF_CORES) > build/signoff/drc_seed$$seed.txt 2>&1 || status=1; \
		tail -n 1 build/signoff/drc_seed$$seed.txt; \
	done; \
	$(PYTHON) scripts/drc_windows.py build/signoff/$(DESIGN) \
		$(foreach seed,$(SEEDS),build/signoff/drc_seed$(seed)) > build/signoff/drc_draws.txt || status=1; \
	cat build/signoff/drc_draws.txt; \
	exit $$status

# The small layout picture of the README, drawn from the placed DEF
images: $(BUILD_DIR)/place.odb
	@mkdir -p doc/images
	PICTURE_WIDTH=640 $(PYTHON) flow/picture.py $(BUILD_DIR)/place.def doc/images/srg_placed.png \
		$(BUILD_DIR)/synth.scopes $(KIT_DIR)/asap7_tech_m7.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN := openroad -python -exit scripts/check_floorplan.py
# The routed picture, from the GDS
routed-image: $(BUILD_DIR)/final.gds
	@mkdir -p doc/images
	PICTURE_WIDTH=800 $(PYTHON) flow/picture_routed.py $(BUILD_DIR)/final.gds doc/images/srg_routed.png \
		$(BUILD_DIR)/final.def $(BUILD_DIR)/synth.scopes $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
		$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

check-floorplan: $(BUILD_DIR)/global_place.odb
	$(CHECK_FLOORPLAN) $(BUILD_DIR)/global_place.odb

# The same check on a database with a bank turned the wrong way must fail
check-floorplan-case: $(BUILD_DIR)/global_place.odb
	$(OPENROAD) tests/cases/floorplan_r90.tcl
	sh tests/cases/expect_fail.sh check_floorplan 'is R90, not upright' $(CHECK_FLOORPLAN) $(BUILD_DIR)/cases/floorplan_r90.odb \
		$(BUILD_DIR)/synth.scopes

# And on a database with every spare cluster packed into one corner
check-spares-case: $(BUILD_DIR)/global_place.odb
	$(OPENROAD) tests/cases/spares_corner.tcl
	sh tests/cases/expect_fail.sh check_floorplan "spares: stream 0's stripe holds 0 clusters" $(CHECK_FLOORPLAN) \
		$(BUILD_DIR)/cases/spares_corner.odb $(BUILD_DIR)/synth.scopes

# And on a port flip-flop moved far from its pin, and on two ports driven by one flip-flop
check-port-flops-case: $(BUILD_DIR)/global_place.odb
	$(OPENROAD) tests/cases/port_flops.tcl
	sh tests/cases/expect_fail.sh check_floorplan "output ports: dn0_data[0] has its flip-flop" $(CHECK_FLOORPLAN) \
		$(BUILD_DIR)/cases/port_flop_far.odb $(BUILD_DIR)/synth.scopes
	sh tests/cases/expect_fail.sh check_floorplan "output ports: dn0_k[0], dn0_k[1] share the flip-flop" $(CHECK_FLOORPLAN) \
		$(BUILD_DIR)/cases/port_flop_shared.odb $(BUILD_DIR)/synth.scopes

# Landing checks, about 20 minutes at THREADS=8. The RTL checks of the sign-off command read no
# build file, so they run beside the flow to global placement in a folder of their own; their lines
# are printed when both have ended, and either one failing fails the target.
ci:
	@mkdir -p $(LOG)
	@signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rtl \
		> $(LOG)/ci_rtl.txt 2>&1 & rtl=$$!; \
	status=0; $(MAKE) global_place || status=1; \
	wait $$rtl || status=1; \
	cat $(LOG)/ci_rtl.txt; \
	if [ $$status -ne 0 ]; then echo "make: ci failed"; fi; exit $$status
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/global_place.odb --out build/signoff/ci_early
	$(MAKE) check-floorplan check-floorplan-case check-spares-case check-port-flops-case check-cases check-reset-x
	$(MAKE) check-scan-shift check-shift-clocks SCAN_ODB=$(BUILD_DIR)/global_place.odb

include flow/handoff.mk

clean:
	rm -rf $(BUILD_DIR) $(KIT_DIR)

FORCE:
