FLOW_BUILD := build/flow
# the layout's functional constraints; the 130 MHz grade's calls give their own with FLOW_BUILD
FLOW_SDC := flow/acq_engine.func.sdc
ECO_BUILD := build/eco
ECO_SDC := flow/acq_engine_eco.func.sdc
ECO_FROZEN := signoff/acq_engine_eco.frozen.toml
SIGNOFF_CONFIG ?= signoff/acq_engine.toml
ECO_CONFIG := signoff/acq_engine_eco.toml
LAYOUT_TARGETS := flow/layout_targets.tcl
ECO_LAYOUT_TARGETS := eco/layout_targets.tcl

# the 130 MHz grade: the same flow and late change in folders of their own, at 7.692 ns from
# synthesis on, with the released base's pin places
GRADE_BUILD := build/flow130
GRADE_ECO_BUILD := build/eco130
GRADE_VARS := FLOW_BUILD=$(GRADE_BUILD) FLOW_SDC=flow/acq_engine_130.func.sdc PIN_SOURCE=$(FLOW_BUILD)/final.def \
	ECO_BUILD=$(GRADE_ECO_BUILD) ECO_SDC=flow/acq_engine_130_eco.func.sdc ECO_FROZEN=signoff/acq_engine_130_eco.frozen.toml \
	SIGNOFF_CONFIG=signoff/acq_engine_130.toml ECO_CONFIG=signoff/acq_engine_130_eco.toml \
	LAYOUT_TARGETS=flow/layout_targets_130.tcl ECO_LAYOUT_TARGETS=flow/layout_targets_130.tcl COMPARE_BUILD=build/compare_clock130 \
	FLOW_HOLD_MARGIN=0.10
TAPS ?=

include tools/flow.mk
include tools/sim_long.mk
include eco/fix_sources.mk
include tools/fix.mk
include tools/fix_sim.mk
include tools/gates.mk
include speed_grade.mk

.PHONY: decap-capacitance intrinsic-capacitance intrinsic-capacitance-bad eco-moved-list signoff release power-table readme-picture handoff ci ci-function cases-check sim synth taps floorplan place equivalence early check-layout check-layout-final check-layout-bad picture ci-flow clean-flow clock-tree-stage \
	cts route finish gds layout power-sources ir-drop check-clock-tree check-clock-tree-bad signoff-timing signoff-layout \
	eco equivalence-final equivalence-eco check-layout-eco check-clock-tree-eco compare-clock-trees compare-clock-trees-bad own-checks \
	fix fix-layouts fix-layers fix-layers-bad

synth: $(FLOW_BUILD)/synth.v

# one synthesis for each value of TAPS, two at a time
taps:
	$(MAKE) -j2 $(FLOW_BUILD)/taps/TAPS.log

# floorplan, macros, pins and power grid
floorplan: $(FLOW_BUILD)/power.odb

# scan flops, global placement, chains, detailed placement and timing
place: $(FLOW_BUILD)/detail_place.odb $(FLOW_BUILD)/reports/timing_summary.txt

FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl flow/acq_engine.func.sdc

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS)
	$(call layout_stage,floorplan)

$(FLOW_BUILD)/macros.odb: $(FLOW_BUILD)/floorplan.odb flow/macros.tcl $(FLOW_SETTINGS)
	$(call layout_stage,macros)

# the DEF of a released layout whose pin places the 130 MHz grade takes over, and empty where
# place_pins places the pins
PIN_SOURCE :=

$(FLOW_BUILD)/pins.odb: $(FLOW_BUILD)/macros.odb flow/pins.tcl $(FLOW_SETTINGS) $(PIN_SOURCE)
	export PIN_SOURCE=$(PIN_SOURCE) && $(call layout_stage,pins)

$(FLOW_BUILD)/power.odb: $(FLOW_BUILD)/pins.odb flow/power.tcl flow/supplies.tcl $(FLOW_SETTINGS)
	$(call layout_stage,power)

$(FLOW_BUILD)/scan_swap.odb: $(FLOW_BUILD)/power.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(call layout_stage,scan_swap)

$(FLOW_BUILD)/port_cells.odb: $(FLOW_BUILD)/scan_swap.odb flow/port_cells.tcl flow/pin_sites.tcl $(FLOW_SETTINGS)
	$(call layout_stage,port_cells)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/port_cells.odb flow/global_place.tcl $(FLOW_SETTINGS)
	$(call layout_stage,global_place)

$(FLOW_BUILD)/scan_stitch.odb: $(FLOW_BUILD)/global_place.odb flow/scan_stitch.tcl $(FLOW_SETTINGS)
	$(call layout_stage,scan_stitch)

$(FLOW_BUILD)/detail_place.odb $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.v &: $(FLOW_BUILD)/scan_stitch.odb flow/detail_place.tcl $(FLOW_SETTINGS)
	$(call layout_stage,detail_place)

$(FLOW_BUILD)/reports/timing_summary.txt: $(FLOW_BUILD)/detail_place.odb flow/timing.tcl $(FLOW_SETTINGS)
	$(call layout_stage,timing)
	cat $@

equivalence: $(FLOW_BUILD)/eq/passed

# clock trees and timing repair
cts: $(FLOW_BUILD)/cts.odb

# global and detailed routing, then the repair of what extraction shows
route: $(FLOW_BUILD)/eco.odb

# fill and the final views
finish: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v

gds: $(FLOW_BUILD)/final.gds

# from synthesis to the merged layout and its picture
layout: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png $(FLOW_BUILD)/power_sources.toml

ROUTE_SETTINGS := $(FLOW_SETTINGS) flow/stage_settings.tcl flow/corners.tcl flow/timing_after_tree.tcl \
	flow/memory_inputs.tcl flow/stage_report.tcl
ECO_INPUTS := eco/north_pins.tcl eco/settings.tcl $(ECO_SDC) flow/acq_engine_eco.func.sdc $(ROUTE_SETTINGS)

# the late-change revision: its script on the routed base, then its merged layout and picture
eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png eco-moved-list

# the committed list of moved instances, which the revision's frozen check reads, must be the change's own
eco-moved-list: $(ECO_BUILD)/final.def
	diff $(ECO_FROZEN) $(ECO_BUILD)/frozen_except.toml || \
		{ echo "the change moves other instances than $(ECO_FROZEN) lists"; exit 1; }

# the late-change script on the routed base, with eight threads for its routing
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(FLOW_BUILD)/final.odb $(ECO_INPUTS)
	mkdir -p $(ECO_BUILD)/logs
	ECO_BASE=$(FLOW_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_SDC=$(ECO_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) $(ROUTING) eco/north_pins.tcl > $(ECO_BUILD)/logs/north_pins.log 2>&1 || \
		{ tail -30 $(ECO_BUILD)/logs/north_pins.log; exit 1; }
	grep '^eco instances' $(ECO_BUILD)/logs/north_pins.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || \
		{ tail -30 $(ECO_BUILD)/logs/gds.log; exit 1; }

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/logs/final_picture.log 2>&1

# the late change must stop when paths outside it end below their base slacks: at a change margin
# of 1.6 ns, which the change's own paths reach on the released base, the moved and upsized port
# cells take paths beside them below their base slacks, and the repair leaves those paths alone
ECO_MARGINS_BAD_BUILD := build/eco_margin/bad
.PHONY: eco-margins-bad
eco-margins-bad:
	test -f $(FLOW_BUILD)/final.odb && test -f $(FLOW_BUILD)/final.spef
	mkdir -p $(ECO_MARGINS_BAD_BUILD)/logs
	if ECO_SETUP_MARGIN=1.6 ECO_BASE=$(FLOW_BUILD) ECO_BUILD=$(ECO_MARGINS_BAD_BUILD) FLOW_HOOKS=$(LAYOUT_HOOKS) \
		$(ROUTING) eco/north_pins.tcl > $(ECO_MARGINS_BAD_BUILD)/logs/north_pins.log 2>&1; then \
		echo "the late change passed with paths below their base slacks"; exit 1; fi
	grep "after three rounds: change's setup misses 0, hold misses 0; other endpoints below their base and the change's margin: setup [1-9]" \
		$(ECO_MARGINS_BAD_BUILD)/logs/north_pins.log

# the threshold fix on both routed revisions, on metal and vias alone: first the changed RTL's
# synthesis against the released one outside detected_q's cone, then each revision's script
FIX_BASE_BUILD := build/fix
FIX_ECO_BUILD := build/eco_fix
FIX_INPUTS := eco/threshold_fix.tcl eco/threshold_route.tcl eco/threshold_splice.py eco/threshold_finish.tcl \
	eco/threshold_paths.tcl $(ROUTE_SETTINGS)
FIX_LAYERS := Metal1 Via1 Metal2 Via2 Metal3

fix:
	$(MAKE) fix-cone-check
	$(MAKE) fix-layouts

fix-layouts: $(FIX_BASE_BUILD)/final.gds $(FIX_BASE_BUILD)/final.png $(FIX_ECO_BUILD)/final.gds $(FIX_ECO_BUILD)/final.png
	$(MAKE) fix-layers

# $(call fix_layout,START,BUILD,SDC): connections on the spares, the changed nets routed in a scratch
# layout with every other wire held, their wiring spliced back, and the revision's views
define fix_layout
	rm -rf $(2) && mkdir -p $(2)/logs
	FIX_START=$(1) FIX_BUILD=$(2) FIX_SDC=$(3) $(LAYOUT) eco/threshold_fix.tcl > $(2)/logs/threshold_fix.log 2>&1 || \
		{ tail -30 $(2)/logs/threshold_fix.log; exit 1; }
	grep '^fix gates\|^detected_q' $(2)/logs/threshold_fix.log
	FIX_BUILD=$(2) $(ROUTING) eco/threshold_route.tcl > $(2)/logs/threshold_route.log 2>&1 || \
		{ tail -30 $(2)/logs/threshold_route.log; exit 1; }
	grep '^held nets' $(2)/logs/threshold_route.log
	test -f $(2)/route_drc.rpt && ! grep -q 'violation type' $(2)/route_drc.rpt || \
		{ echo "the router left violations on the changed nets: $(2)/route_drc.rpt"; exit 1; }
	python3 eco/threshold_splice.py $(2)/patched.def $(2)/routed_scratch.def $(2)/fix_nets.txt $(2)/final.def
	FIX_START=$(1) FIX_BUILD=$(2) FIX_SDC=$(3) $(LAYOUT) eco/threshold_finish.tcl > $(2)/logs/threshold_finish.log 2>&1 || \
		{ tail -30 $(2)/logs/threshold_finish.log; exit 1; }
	grep '^fix \|^detected_q' $(2)/logs/threshold_finish.log
endef

$(FIX_BASE_BUILD)/final.def $(FIX_BASE_BUILD)/final.odb $(FIX_BASE_BUILD)/final.v &: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FIX_INPUTS)
	$(call fix_layout,$(FLOW_BUILD),$(FIX_BASE_BUILD),flow/acq_engine.func.sdc)

$(FIX_ECO_BUILD)/final.def $(FIX_ECO_BUILD)/final.odb $(FIX_ECO_BUILD)/final.v &: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(FIX_INPUTS)
	$(call fix_layout,$(ECO_BUILD),$(FIX_ECO_BUILD),flow/acq_engine_eco.func.sdc)

$(FIX_BASE_BUILD)/final.gds $(FIX_ECO_BUILD)/final.gds: %/final.gds: %/final.def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $*/final.def $@ > $*/logs/gds.log 2>&1 || { tail -30 $*/logs/gds.log; exit 1; }

$(FIX_BASE_BUILD)/final.png $(FIX_ECO_BUILD)/final.png: %/final.png: %/final.def flow/picture.tcl
	PICTURE_DEF=$*/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $*/logs/final_picture.log 2>&1

# the area that changed on each layer, with every layer but these routing ones held and every cell in place
fix-layers: $(FLOW_BUILD)/final.gds $(ECO_BUILD)/final.gds $(FIX_BASE_BUILD)/final.gds $(FIX_ECO_BUILD)/final.gds scripts/layer_changes.py
	$(PYTHON_EXE) scripts/layer_changes.py $(FLOW_BUILD)/final.gds $(FIX_BASE_BUILD)/final.gds --may-change $(FIX_LAYERS) \
		> $(FIX_BASE_BUILD)/layer_changes.txt || { cat $(FIX_BASE_BUILD)/layer_changes.txt; exit 1; }
	$(PYTHON_EXE) scripts/layer_changes.py $(ECO_BUILD)/final.gds $(FIX_ECO_BUILD)/final.gds --may-change $(FIX_LAYERS) \
		> $(FIX_ECO_BUILD)/layer_changes.txt || { cat $(FIX_ECO_BUILD)/layer_changes.txt; exit 1; }
	cat $(FIX_BASE_BUILD)/layer_changes.txt $(FIX_ECO_BUILD)/layer_changes.txt

# the layer comparison must fail on the late change against its base, which moved 132 cells
fix-layers-bad: $(FLOW_BUILD)/final.gds $(ECO_BUILD)/final.gds scripts/layer_changes.py
	mkdir -p build/fix_layers_bad
	if $(PYTHON_EXE) scripts/layer_changes.py $(FLOW_BUILD)/final.gds $(ECO_BUILD)/final.gds --may-change $(FIX_LAYERS) \
		> build/fix_layers_bad/layer_changes.txt; then echo "the layer comparison passed a moved layout"; exit 1; fi
	grep 'CHANGED\|LAYERS FAIL' build/fix_layers_bad/layer_changes.txt

# equivalence of the routed netlists of both revisions with the RTL
equivalence-final: $(FLOW_BUILD)/eq_final/passed
equivalence-eco: $(ECO_BUILD)/eq/passed

$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.def &: $(FLOW_BUILD)/detail_place.odb flow/cts.tcl flow/spares.tcl $(ROUTE_SETTINGS)
	$(call layout_stage,cts)

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/cts.odb flow/global_route.tcl flow/decaps.tcl $(ROUTE_SETTINGS)
	$(call layout_stage,global_route,$(ROUTING))

$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/global_route.odb flow/detail_route.tcl $(ROUTE_SETTINGS)
	$(call layout_stage,detail_route,$(ROUTING))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/detail_route.odb flow/eco.tcl $(ROUTE_SETTINGS)
	$(call layout_stage,eco,$(ROUTING))

# the nets that the threshold change taps, routed again on Metal1 to Metal3 where the router took
# them higher, in a scratch layout with every other wire held, as the change itself is routed
TAP_BUILD = $(FLOW_BUILD)/tap
$(FLOW_BUILD)/tap.def: $(FLOW_BUILD)/eco.odb flow/tap_nets.tcl eco/threshold_route.tcl eco/threshold_splice.py $(ROUTE_SETTINGS)
	rm -rf $(TAP_BUILD)
	$(call layout_stage,tap_nets)
	grep '^tap nets' $(FLOW_BUILD)/logs/tap_nets.log
	if [ -s $(TAP_BUILD)/fix_nets.txt ]; then \
		FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FIX_BUILD=$(TAP_BUILD) $(ROUTING) eco/threshold_route.tcl \
			> $(FLOW_BUILD)/logs/tap_route.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/tap_route.log; exit 1; }; \
		test -f $(TAP_BUILD)/route_drc.rpt && ! grep -q 'violation type' $(TAP_BUILD)/route_drc.rpt || \
			{ echo "the router left violations on the tap nets: $(TAP_BUILD)/route_drc.rpt"; exit 1; }; \
		python3 eco/threshold_splice.py $(TAP_BUILD)/patched.def $(TAP_BUILD)/routed_scratch.def \
			$(TAP_BUILD)/fix_nets.txt $@; \
	else \
		cp $(TAP_BUILD)/patched.def $@; \
	fi

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/tap.def flow/finish.tcl flow/supplies.tcl $(ROUTE_SETTINGS)
	$(call layout_stage,finish)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/final.def $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 || \
		{ tail -30 $(FLOW_BUILD)/logs/gds.log; exit 1; }

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/final_picture.log 2>&1

# capacitance of the decoupling cells, from the kit's models, for the specification's derivation
decap-capacitance:
	rm -rf build/decap && mkdir -p build/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit scripts/decap_capacitance.cir build/decap/
	cd build/decap && PDK=ihp-sg13g2 ngspice -b decap_capacitance.cir > decap.log 2>&1; status=$$?; \
		grep -E '^decap_[48]_ff' decap.log; test $$status -eq 0 && grep -q '^decap_8_ff' decap.log

# intrinsic supply capacitance of a routed layout: the cells' VDD-to-VSS capacitance in static
# states (kit netlists, typical models, 1.2 V, 27 C, 1 MHz) and the capacitance of the nets that
# hold their level in a cycle at the workload's activity; INTRINSIC_LAYOUT=eco takes the late change,
# INTRINSIC_DEF and INTRINSIC_RUN another layout and its sign-off run, and INTRINSIC_ACTIVITY another
# activity, such as a phase window's table of make power-phases, with INTRINSIC_C_SW its C_sw (pF)
# and INTRINSIC_CLOCK_MHZ the clock of that activity
INTRINSIC_LAYOUT ?= base
INTRINSIC_DEF ?= $(if $(filter eco,$(INTRINSIC_LAYOUT)),$(ECO_BUILD),$(FLOW_BUILD))/final.def
INTRINSIC_RUN ?= build/signoff/$(if $(filter eco,$(INTRINSIC_LAYOUT)),acq_engine_eco,acq_engine)
INTRINSIC_OUT ?= build/intrinsic$(if $(filter eco,$(INTRINSIC_LAYOUT)),_eco)
INTRINSIC_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
INTRINSIC_SPEF ?= $(INTRINSIC_RUN)/parasitics/typ_1p20V_25C.spef
INTRINSIC_ACTIVITY ?= $(INTRINSIC_RUN)/activity/activity.tcl
INTRINSIC_C_SW ?= 155
INTRINSIC_CLOCK_MHZ ?= 120.0

intrinsic-capacitance:
	@case "$(INTRINSIC_LAYOUT)" in base|eco) ;; *) echo "INTRINSIC_LAYOUT must be base or eco"; exit 1;; esac
	rm -rf $(INTRINSIC_OUT) && mkdir -p $(INTRINSIC_OUT)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(INTRINSIC_CELLS)/spice/sg13g2_stdcell.spice $(INTRINSIC_OUT)/
	python3 scripts/intrinsic_capacitance.py deck --def $(INTRINSIC_DEF) --netlist $(INTRINSIC_OUT)/sg13g2_stdcell.spice \
		--lef $(INTRINSIC_CELLS)/lef/sg13g2_stdcell.lef --out $(INTRINSIC_OUT)
	cd $(INTRINSIC_OUT) && xargs -P 4 -I{} sh -c 'PDK=ihp-sg13g2 ngspice -b {} > $$(basename {} .cir).log 2>&1 || { echo "ngspice failed on {}"; exit 1; }' < decks.txt
	python3 scripts/intrinsic_capacitance.py sum --cells $(INTRINSIC_OUT)/cells.json --spef $(INTRINSIC_SPEF) \
		--activity $(INTRINSIC_ACTIVITY) --clock-mhz $(INTRINSIC_CLOCK_MHZ) --c-sw-pf $(INTRINSIC_C_SW) --out $(INTRINSIC_OUT) > $(INTRINSIC_OUT)/report.txt; \
		status=$$?; cat $(INTRINSIC_OUT)/report.txt; exit $$status

# the same steps refuse a master without a netlist, a net without activity, an unparsed ngspice
# line and, given INTRINSIC_BAD_TABLE, an unparsed line of a phase window's activity table; needs
# a finished make intrinsic-capacitance with sign-off's activity in INTRINSIC_OUT
intrinsic-capacitance-bad:
	sh scripts/intrinsic_capacitance_bad.sh $(INTRINSIC_OUT) $(INTRINSIC_OUT)_bad $(INTRINSIC_DEF) \
		$(INTRINSIC_RUN) $(INTRINSIC_CELLS)/lef/sg13g2_stdcell.lef $(INTRINSIC_BAD_TABLE)

# supply feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
power-sources: $(FLOW_BUILD)/power_sources.toml

$(FLOW_BUILD)/power_sources.toml: $(FLOW_BUILD)/final.odb flow/power_sources.tcl flow/settings.tcl
	$(call layout_stage,power_sources)

# static drop at the workload's power, fed at those points, by a configuration that adds them
ir-drop: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/power_sources.toml
	{ echo 'include = ["$(SIGNOFF_CONFIG)"]'; cat $(FLOW_BUILD)/power_sources.toml; } > $(FLOW_BUILD)/ir_check.toml
	signoff run $(FLOW_BUILD)/ir_check.toml --only power,ir --out build/signoff_ir

# insertion, skew, utilization and pin sides of the routed design
check-clock-tree: $(FLOW_BUILD)/final.odb
	mkdir -p $(FLOW_BUILD)/logs
	$(LAYOUT) scripts/check_clock_tree.tcl

check-clock-tree-eco: $(ECO_BUILD)/final.odb
	mkdir -p $(ECO_BUILD)/logs
	CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/check_clock_tree.spef CHECK_START_DEF=$(FLOW_BUILD)/floorplan.def \
		CHECK_SETTINGS=eco/settings.tcl $(LAYOUT) scripts/check_clock_tree.tcl

# the clk tree at the clock-tree stage: cells by level and size, wire, and the path to the latest
# register with each cell's distance to the nearest spare cluster (STAGE_DB names another database)
STAGE_DB ?= $(FLOW_BUILD)/cts.odb
clock-tree-stage: $(STAGE_DB)
	mkdir -p build/clock_tree_stage
	STAGE_DB=$(STAGE_DB) STAGE_REPORT=build/clock_tree_stage/tree.txt $(LAYOUT) scripts/clock_tree_stage.tcl \
		> build/clock_tree_stage/tree.log 2>&1 || { tail -20 build/clock_tree_stage/tree.log; exit 1; }
	cat build/clock_tree_stage/tree.txt

BASE ?= $(FLOW_BUILD)/final.odb
REVISION ?= $(ECO_BUILD)/final.odb
COMPARE_BUILD := build/compare_clock

# clock cells and sinks of a revision against its base, and the insertion and skew of clk in both
compare-clock-trees:
	mkdir -p $(COMPARE_BUILD)
	COMPARE_BASE=$(BASE) COMPARE_REVISION=$(REVISION) COMPARE_DIR=$(COMPARE_BUILD) \
		$(LAYOUT) scripts/compare_clock_trees.tcl | tee $(COMPARE_BUILD)/compare.log
	grep -q '^CLOCK TREE COMPARE PASS' $(COMPARE_BUILD)/compare.log

# the comparison must fail on a copy of the revision with one clock buffer moved, and name that buffer
compare-clock-trees-bad:
	mkdir -p $(COMPARE_BUILD)/bad
	MOVE_DATABASE=$(REVISION) MOVE_OUTPUT=$(COMPARE_BUILD)/bad/moved.odb $(LAYOUT) scripts/move_clock_buffer.tcl
	if COMPARE_BASE=$(BASE) COMPARE_REVISION=$(COMPARE_BUILD)/bad/moved.odb COMPARE_DIR=$(COMPARE_BUILD)/bad \
		$(LAYOUT) scripts/compare_clock_trees.tcl > $(COMPARE_BUILD)/bad/compare.log 2>&1; then \
		cat $(COMPARE_BUILD)/bad/compare.log; echo "compare-clock-trees passed a moved clock buffer"; exit 1; fi
	cat $(COMPARE_BUILD)/bad/compare.log
	grep -F "cell $$(cat $(COMPARE_BUILD)/bad/moved.name) (" $(COMPARE_BUILD)/bad/compare.log
	grep '^CLOCK TREE COMPARE FAIL' $(COMPARE_BUILD)/bad/compare.log | grep -qF "$$(cat $(COMPARE_BUILD)/bad/moved.name)"

# the check must fail on a skew limit that the tree does not meet, and on a corner without libraries
check-clock-tree-bad: $(FLOW_BUILD)/final.odb
	mkdir -p $(FLOW_BUILD)/logs
	if CHECK_MAX_SKEW=0.05 $(LAYOUT) scripts/check_clock_tree.tcl; then \
		echo "check-clock-tree passed a skew limit of 0.05 ns"; exit 1; fi
	if CHECK_CORNERS="slow typ fast ff" $(LAYOUT) scripts/check_clock_tree.tcl; then \
		echo "check-clock-tree passed with a corner that has no libraries"; exit 1; fi

# sign-off pieces on the routed layout
signoff-timing: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics --out build/signoff_timing

signoff-layout: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna --out build/signoff_layout

# constraints and placement against the specification's limits
early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def

# the placed design once its clock trees and spare clusters stand, before the decoupling cells
check-layout: $(FLOW_BUILD)/cts.def
	python3 scripts/check_layout.py --settings flow/settings.tcl --settings $(LAYOUT_TARGETS) --no-decaps \
		--floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/cts.def

# the routed layout, where the clock pins meet their trees' root buffers
check-layout-final: $(FLOW_BUILD)/final.def
	python3 scripts/check_layout.py --settings flow/settings.tcl --settings $(LAYOUT_TARGETS) \
		--floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/final.def

# the revision's routed layout, with its own pin sides and order
check-layout-eco: $(ECO_BUILD)/final.def
	python3 scripts/check_layout.py --settings flow/settings.tcl --settings eco/settings.tcl --settings $(ECO_LAYOUT_TARGETS) \
		--floorplan $(FLOW_BUILD)/floorplan.def --placed $(ECO_BUILD)/final.def

# every pin of the 130 MHz grade against the released revision's. The DEFs are no prerequisites,
# so that the check never starts a layout run, and a missing DEF fails it
PINS_BASE_REFERENCE := build/flow/final.def
PINS_BASE_CANDIDATE := build/flow130/final.def
PINS_ECO_REFERENCE := build/eco/final.def
PINS_ECO_CANDIDATE := build/eco130/final.def
COMPARE_PINS_BUILD := build/compare_pins

.PHONY: compare-pins compare-pins-bad
compare-pins: scripts/compare_pins.py
	mkdir -p $(COMPARE_PINS_BUILD)
	status=0; \
	python3 scripts/compare_pins.py $(PINS_BASE_REFERENCE) $(PINS_BASE_CANDIDATE) > $(COMPARE_PINS_BUILD)/base.txt || status=1; \
	python3 scripts/compare_pins.py $(PINS_ECO_REFERENCE) $(PINS_ECO_CANDIDATE) > $(COMPARE_PINS_BUILD)/eco.txt || status=1; \
	tail -n 1 $(COMPARE_PINS_BUILD)/base.txt $(COMPARE_PINS_BUILD)/eco.txt; exit $$status

# the comparison must fail on a copy of the base DEF with one channel-manager pin moved by one track,
# and on a copy without that pin, naming that pin alone. The pin stands on the east edge in Metal3,
# so it moves up by one step of that layer's y tracks
PINS_BAD_SOURCE := $(PINS_BASE_REFERENCE)
PINS_BAD_PIN := cm_rsp_valid

compare-pins-bad: scripts/compare_pins.py
	mkdir -p $(COMPARE_PINS_BUILD)/bad
	awk -v pin='$(PINS_BAD_PIN)' '$$1 == "TRACKS" && $$2 == "Y" && $$9 == "Metal3" { step = $$7 } \
		$$1 == "PINS" { pins = 1 } $$1 == "END" && $$2 == "PINS" { pins = 0 } \
		pins && $$1 == "-" { moving = $$2 == pin } \
		moving && $$2 == "PLACED" { $$5 += step; moving = 0; moved += 1 } { print } \
		END { exit !(step && moved == 1) }' $(PINS_BAD_SOURCE) > $(COMPARE_PINS_BUILD)/bad/moved.def
	awk -v pin='$(PINS_BAD_PIN)' '$$1 == "PINS" { pins = 1; $$2 -= 1 } $$1 == "END" && $$2 == "PINS" { pins = 0 } \
		pins && $$1 == "-" { dropping = $$2 == pin; dropped += dropping } \
		dropping { dropping = $$NF != ";"; next } { print } \
		END { exit dropped != 1 }' $(PINS_BAD_SOURCE) > $(COMPARE_PINS_BUILD)/bad/dropped.def
	for case in moved dropped; do \
		if python3 scripts/compare_pins.py $(PINS_BAD_SOURCE) $(COMPARE_PINS_BUILD)/bad/$$case.def \
			> $(COMPARE_PINS_BUILD)/bad/$$case.txt; then echo "the pin comparison passed a $$case pin"; exit 1; fi; \
		cat $(COMPARE_PINS_BUILD)/bad/$$case.txt; \
		test $$(grep -c '^PIN ' $(COMPARE_PINS_BUILD)/bad/$$case.txt) -eq 1 && \
			tail -n 1 $(COMPARE_PINS_BUILD)/bad/$$case.txt | grep -q '^PINS FAIL: ' || exit 1; \
	done
	grep -qF 'PIN $(PINS_BAD_PIN) location: ' $(COMPARE_PINS_BUILD)/bad/moved.txt
	grep -qxF 'PIN $(PINS_BAD_PIN) only in the reference' $(COMPARE_PINS_BUILD)/bad/dropped.txt

# the check must refuse a rotated macro, a moved port, a port cell moved away from its pin and a
# layout with one spare cluster removed
check-layout-bad: $(FLOW_BUILD)/cts.def
	python3 scripts/check_layout.py --settings flow/settings.tcl --settings flow/layout_targets.tcl --no-decaps \
		--floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/cts.def --self-test

picture: $(FLOW_BUILD)/placed.def
	mkdir -p $(FLOW_BUILD)/logs
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) cts
	$(MAKE) check-layout
	$(MAKE) check-layout-bad

clean-flow:
	rm -rf $(FLOW_BUILD)

# every bench run in the team's simulator
sim: $(foreach r,$(BENCH_RUNS),build/sim/$(r).log)
	@echo "simulator: $(words $^) runs passed"

# continuous integration: bench, mutants and coverage, generated cases, the threshold change's
# sources, cases, cross runs and sign-off bench, flow through placement
ci: ci-function cases-check adder-test adder-test-mutant ci-fix ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function -j 8
	signoff validate $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) --only lock,design --out build/signoff/ci_eco_lock
	signoff validate signoff/acq_engine_130_eco.toml
	signoff run signoff/acq_engine_130.toml --only lock,design,bench --out build/signoff/ci_grade -j 8

# unit bench of the resampler's prefix adder: every carry chain and random operands; it must fail
# on the position adder's surviving mutant of sign-off's draw (runs/mutants.rst)
ADDER_DIR := build/adder
ADDER_MUTANT := tests/mutants/resampler_adder_generate9.patch
adder_sim = timeout 300 $(SIMULATOR) $(1) tests/adder/adder_tb.sv --top adder_tb > $(2) 2>&1

.PHONY: adder-test adder-test-mutant

adder-test:
	mkdir -p $(ADDER_DIR)
	$(call adder_sim,rtl/acq_resampler_adder.sv,$(ADDER_DIR)/adder.log) || { tail -20 $(ADDER_DIR)/adder.log; exit 1; }
	grep '^ADDER PASS' $(ADDER_DIR)/adder.log

adder-test-mutant:
	rm -rf $(ADDER_DIR)/mutant && mkdir -p $(ADDER_DIR)/mutant/rtl
	cp rtl/acq_resampler_adder.sv $(ADDER_DIR)/mutant/rtl/
	patch -p1 -d $(ADDER_DIR)/mutant < $(ADDER_MUTANT)
	$(call adder_sim,$(ADDER_DIR)/mutant/rtl/acq_resampler_adder.sv,$(ADDER_DIR)/mutant.log) || \
		{ tail -20 $(ADDER_DIR)/mutant.log; exit 1; }
	if grep -q '^ADDER PASS' $(ADDER_DIR)/mutant.log; then echo "adder bench passed the mutant"; exit 1; fi
	grep '^ADDER FAIL' $(ADDER_DIR)/mutant.log

# the committed cases must be what the generator writes
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/cases.py --out build/cases > build/cases.log
	diff -r -x README.md tests/cases build/cases

.PHONY: scan-sim scan-sim-bad xprop-sim xprop-sim-bad

# gate-level netlist and chain list of the scan and reset simulations
NETLIST ?= $(FLOW_BUILD)/placed.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt

# the simulations take the netlist as it is, and never start the layout flow to renew it
netlist_present = test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
chains_present = test -f $(SCAN_CHAINS) || { echo "no chain list $(SCAN_CHAINS)"; exit 1; }

# a pattern shifted through every chain must come out after exactly the chain's length
scan-sim:
	$(netlist_present)
	$(chains_present)
	mkdir -p build/scan
	$(call scan_shift,$(NETLIST),$(SCAN_CHAINS),build/scan/shift.log) || { tail -20 build/scan/shift.log; exit 1; }
	grep '^chain' build/scan/shift.log
	grep '^SCAN PASS' build/scan/shift.log

# the shift simulation must fail on chain 5 alone, one flop short
scan-sim-bad:
	$(netlist_present)
	$(chains_present)
	mkdir -p build/scan/bad
	python3 scripts/netlist_mutant.py $(NETLIST) build/scan/bad/netlist.v skip-flop --chain 5 --position 365
	if $(call scan_shift,build/scan/bad/netlist.v,$(SCAN_CHAINS),build/scan/bad/shift.log); then \
		echo "scan-sim passed a chain one flop short"; exit 1; fi
	grep '^chain\|FAIL' build/scan/bad/shift.log
	awk '/^chain [0-9]+ [a-z_]+ length/ { rows++; wrong += ($$2 == 5) != ($$NF == "FAIL"); if ($$2 == 5) short = ($$7 == $$5 - 1) } \
		END { exit !(rows == 10 && wrong == 0 && short) }' build/scan/bad/shift.log

# no control output unknown after the three resets, from an unknown start
xprop-sim:
	$(netlist_present)
	mkdir -p build/xprop
	$(call reset_xprop,$(NETLIST),build/xprop/netlist.log) || { tail -20 build/xprop/netlist.log; exit 1; }
	grep '^XPROP PASS' build/xprop/netlist.log
	$(call reset_xprop_rtl,build/xprop/rtl.log) || { tail -20 build/xprop/rtl.log; exit 1; }
	grep '^XPROP PASS' build/xprop/rtl.log

# the reset simulation must fail when the command buffer's count keeps no reset
xprop-sim-bad:
	$(netlist_present)
	mkdir -p build/xprop/bad
	python3 scripts/netlist_mutant.py $(NETLIST) build/xprop/bad/netlist.v tie-reset --instance 'u_cm_port.u_input.count_q[[]0]*'
	if $(call reset_xprop,build/xprop/bad/netlist.v,build/xprop/bad/netlist.log); then \
		echo "xprop-sim passed a control register without reset"; exit 1; fi
	grep 'is x\|FAIL' build/xprop/bad/netlist.log
	grep -q 'cm_cmd_ready is x' build/xprop/bad/netlist.log

# rebuild both revisions to GDS and judge them: the sign-off command on each, side by side, then
# the project's own checks; a run records its figures, and RELEASE=1 applies the release bars
# and compares the figures with the record instead
SIGNOFF_JOBS ?= 4
SIGNOFF_REVISIONS := acq_engine acq_engine_eco acq_engine_fix acq_engine_eco_fix acq_engine_130 acq_engine_130_eco
SIGNOFF_RUN = signoff run $(1) -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release,--record) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1
# at most four runs side by side: six at once ran out of the machine's 47 GB, and two were killed
SIGNOFF_PARALLEL ?= 4
signoff: layout eco fix power-table grade
	mkdir -p build/signoff
	status=0; pids=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
		test -z "$$pids" || sleep 60; \
		while [ "$$(for pid in $$pids; do kill -0 $$pid 2>/dev/null && echo $$pid; done | wc -l)" -ge $(SIGNOFF_PARALLEL) ]; do sleep 30; done; \
		$(call SIGNOFF_RUN,signoff/$$revision.toml,$$revision) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for revision in $(SIGNOFF_REVISIONS); do tail -1 build/signoff/$$revision.log; done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

release:
	$(MAKE) signoff RELEASE=1

# the grade's layout and late change
.PHONY: grade
grade: layout
	$(MAKE) layout eco $(GRADE_VARS)

# the project's own checks on the four routed revisions, in four chains side by side
OWN_LAYOUT_CHECKS := check-layout check-layout-final check-layout-eco check-clock-tree check-clock-tree-eco compare-clock-trees fix-layers
OWN_EQUIVALENCE_CHECKS := equivalence-final equivalence-eco equivalence-fix equivalence-eco-fix equivalence-gates equivalence-gates-fix
OWN_HANDOFF_CHECKS := handoff handoff-constraints handoff-signoff check-views-driven kit-liberty-timing export-wiring-all
OWN_NETLISTS := $(FLOW_BUILD)/final.v $(ECO_BUILD)/final.v $(FIX_BASE_BUILD)/final.v $(FIX_ECO_BUILD)/final.v
GRADE_NETLISTS := $(GRADE_BUILD)/final.v $(GRADE_ECO_BUILD)/final.v
# the grade's checks of its own layouts, as the released base's run on theirs
GRADE_CHECKS := check-layout check-layout-final check-layout-eco check-clock-tree check-clock-tree-eco \
	compare-clock-trees equivalence-final equivalence-eco
own_chain = status=0; \
	for target in $(1); do $(MAKE) $$target || { echo "own check $$target failed"; status=1; }; done; \
	exit $$status

.PHONY: own-checks-layout own-checks-equivalence own-checks-handoff own-checks-simulation own-checks-grade
own-checks:
	$(MAKE) -k -j5 own-checks-layout own-checks-equivalence own-checks-handoff own-checks-simulation own-checks-grade

own-checks-grade:
	$(call own_chain,compare-pins $(addprefix grade-,$(GRADE_CHECKS)))

grade-%:
	$(MAKE) $* $(GRADE_VARS)

own-checks-layout:
	$(call own_chain,$(OWN_LAYOUT_CHECKS))

own-checks-equivalence:
	$(call own_chain,$(OWN_EQUIVALENCE_CHECKS))

own-checks-handoff:
	$(call own_chain,$(OWN_HANDOFF_CHECKS))

own-checks-simulation:
	status=0; \
	for netlist in $(OWN_NETLISTS); do \
		$(MAKE) scan-sim NETLIST=$$netlist || { echo "scan-sim on $$netlist failed"; status=1; }; \
		$(MAKE) xprop-sim NETLIST=$$netlist || { echo "xprop-sim on $$netlist failed"; status=1; }; \
	done; \
	for netlist in $(GRADE_NETLISTS); do \
		$(MAKE) scan-sim NETLIST=$$netlist SCAN_CHAINS=$(GRADE_BUILD)/scan_chains.txt || { echo "scan-sim on $$netlist failed"; status=1; }; \
		$(MAKE) xprop-sim NETLIST=$$netlist || { echo "xprop-sim on $$netlist failed"; status=1; }; \
	done; \
	exit $$status

# the sign-off configuration's feed points, from the routed layout
power-table: $(FLOW_BUILD)/power_sources.toml
	{ echo "# generated by 'make power-table' from the routed layout (flow/power_sources.tcl); do not edit"; \
	  echo "# feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps"; \
	  cat $<; } > signoff/acq_engine.power.toml

# the README's picture of the routed layout
readme-picture: $(FLOW_BUILD)/final.def flow/picture.tcl
	mkdir -p $(FLOW_BUILD)/logs
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=640 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/readme_picture.log 2>&1

# hand-off views of every revision: GDS, LEF, netlist and the parasitics of a finished sign-off run
# on the same layouts, so 'make signoff' must have run first; then for each corner in sessions of
# their own the constraints of each mode, with the reference pins that sign-off chose for that mode
# and corner, and a timing view; the constraint steps copy text and time nothing, and stay in the
# flow's timer, which reads the routed database to check those pins; the views are timed in
# OpenROAD's timer, the one that sign-off runs, which cannot read that database, from the hand-off's
# own netlist, parasitics and view constraints (flow/timing_view.tcl); in the flow's own timer the
# least period of clk at the slow corner stood 12.5 ps above, as its worst path read 12.6 ps below
# the layout folder of each revision; flow/revisions.tcl gives each mode's constraints and the
# folder under which sign-off's run read the layout, which these folders may hold copies of
HANDOFF_REVISIONS := acq_engine acq_engine_eco acq_engine_fix acq_engine_eco_fix acq_engine_130 acq_engine_130_eco
revision_build = $(or $(word 2,$(subst :, ,$(filter $(1):%,acq_engine:$(FLOW_BUILD) acq_engine_eco:$(ECO_BUILD) \
	acq_engine_fix:$(FIX_BASE_BUILD) acq_engine_eco_fix:$(FIX_ECO_BUILD) \
	acq_engine_130:$(GRADE_BUILD) acq_engine_130_eco:$(GRADE_ECO_BUILD)))),$(error no layout folder of revision $(1)))
HANDOFF_CORNERS := slow typ fast
HANDOFF_LOGS := build/handoff_logs
SIGNOFF_FROM ?= build/signoff
SIGNOFF_TIMING := openroad -no_splash -threads 2 -exit
handoff: $(foreach r,$(HANDOFF_REVISIONS),$(call revision_build,$(r))/final.odb $(call revision_build,$(r))/final.gds) \
		flow/handoff.tcl flow/revisions.tcl flow/signoff_pins.tcl flow/timing_view.tcl scripts/signoff_parasitics.py \
		$(foreach r,$(HANDOFF_REVISIONS),$(SIGNOFF_FROM)/$(r)/report.json)
	mkdir -p $(HANDOFF_LOGS)
	for layout in $(foreach r,$(HANDOFF_REVISIONS),$(r):$(call revision_build,$(r))); do \
		revision=$${layout%%:*}; export HANDOFF_BUILD=$${layout#*:} HANDOFF_LOGS=$(HANDOFF_LOGS); \
		log=$(HANDOFF_LOGS)/handoff_$${revision}_views.log; \
		HANDOFF_REVISION=$$revision HANDOFF_STEP=views HANDOFF_SIGNOFF=$(SIGNOFF_FROM)/$$revision \
			$(LAYOUT) flow/handoff.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^SIGNOFF PARASITICS' $$log; \
		for corner in $(HANDOFF_CORNERS); do \
			for step in func shift; do \
				log=$(HANDOFF_LOGS)/handoff_$${revision}_$${step}_$${corner}.log; \
				HANDOFF_REVISION=$$revision HANDOFF_STEP=$$step HANDOFF_CORNER=$$corner \
					HANDOFF_SIGNOFF=$(SIGNOFF_FROM)/$$revision $(TIMING) flow/handoff.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			done; \
			grep -h '^reference pin' $(HANDOFF_LOGS)/handoff_$${revision}_func_$${corner}.log \
				$(HANDOFF_LOGS)/handoff_$${revision}_shift_$${corner}.log; \
		done; \
		pids=""; \
		for corner in $(HANDOFF_CORNERS); do \
			log=$(HANDOFF_LOGS)/handoff_$${revision}_timing_$${corner}.log; \
			HANDOFF_REVISION=$$revision HANDOFF_STEP=timing HANDOFF_CORNER=$$corner \
				HANDOFF_SIGNOFF=$(SIGNOFF_FROM)/$$revision $(SIGNOFF_TIMING) flow/handoff.tcl > $$log 2>&1 & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
		for corner in $(HANDOFF_CORNERS); do \
			log=$(HANDOFF_LOGS)/handoff_$${revision}_timing_$${corner}.log; \
			test -z "$$status" || { tail -5 $$log; }; \
		done; \
		test -z "$$status" || { echo "a timing view session of $$revision failed"; exit 1; }; \
	done
	ls -l $(foreach r,$(HANDOFF_REVISIONS),build/handoff/$(r))

.PHONY: handoff-constraints handoff-constraints-bad

# the hand-off constraints, read with the hand-off files alone, against the flow's own constraints on
# the routed database with the reference pins that sign-off chose, one corner a session; the checks
# take the hand-off as it is, and never start the flow to renew it
HANDOFF_CHECK := build/handoff_check
HANDOFF_FROM ?= build/handoff
HANDOFF_MODES := func shift
handoff_sessions = $(foreach r,$(1),$(foreach m,$(2),$(foreach c,$(4),$(HANDOFF_CHECK)/$(3)/$(r)/$(m)/flow_$(c).figures \
	$(HANDOFF_CHECK)/$(3)/$(r)/$(m)/handoff_$(c).figures)))
handoff_compare = python3 scripts/compare_handoff.py compare --runs $(HANDOFF_CHECK)/$(1) --handoff $(2) \
	--revisions $(3) --modes $(4) --corners $(5) --csv $(HANDOFF_CHECK)/$(1)/port_slacks.csv

# one session, RUN/REVISION/MODE/flow_CORNER or RUN/REVISION/MODE/handoff_CORNER, two threads each
session_part = $(word $(1),$(subst /, ,$*))
$(HANDOFF_CHECK)/%.figures:
	mkdir -p $(@D)
	TIMING_SESSION=$(firstword $(subst _, ,$(call session_part,4))) TIMING_CORNER=$(word 2,$(subst _, ,$(call session_part,4))) \
		TIMING_REVISION=$(call session_part,2) TIMING_MODE=$(call session_part,3) \
		TIMING_HANDOFF=$(HANDOFF_FROM)/$(call session_part,2) TIMING_SIGNOFF=$(SIGNOFF_FROM)/$(call session_part,2) TIMING_FIGURES=$@ \
		TIMING_BUILD=$(call revision_build,$(call session_part,2)) $(TIMING) scripts/handoff_timing.tcl > $(@:.figures=.log) 2>&1 || { tail -20 $(@:.figures=.log); exit 1; }

# every port's worst setup and hold slack must agree within 1 ps, for each revision, mode and corner
handoff-constraints:
	python3 scripts/compare_handoff.py scan $(foreach r,$(HANDOFF_REVISIONS),$(HANDOFF_FROM)/$(r))
	rm -rf $(HANDOFF_CHECK)/good
	$(MAKE) -j2 $(call handoff_sessions,$(HANDOFF_REVISIONS),$(HANDOFF_MODES),good,$(HANDOFF_CORNERS))
	$(call handoff_compare,good,$(HANDOFF_FROM),$(HANDOFF_REVISIONS),$(HANDOFF_MODES),$(HANDOFF_CORNERS)) \
		> $(HANDOFF_CHECK)/good/summary.txt; status=$$?; cat $(HANDOFF_CHECK)/good/summary.txt; exit $$status

# the check must refuse the flow's own constraints and the grade's, a stray file, corners that differ in
# more than their pins, a budget 5 ps off, a port name that matches nothing and a warning
BAD_HANDOFF = $(HANDOFF_CHECK)/$(1)/handoff/acq_engine
bad_handoff_folder = rm -rf $(HANDOFF_CHECK)/$(1) && mkdir -p $(call BAD_HANDOFF,$(1)) && \
	for file in acq_engine.v acq_engine_slow.spef; do ln -s $(abspath $(HANDOFF_FROM))/acq_engine/$$file $(call BAD_HANDOFF,$(1))/$$file; done
handoff-constraints-bad:
	$(call bad_handoff_folder,bad_helper)
	cp flow/acq_engine.func.sdc $(call BAD_HANDOFF,bad_helper)/acq_engine.func_slow.sdc
	cp flow/acq_engine_130_eco.func.sdc $(call BAD_HANDOFF,bad_helper)/acq_engine.func_typ.sdc
	if python3 scripts/compare_handoff.py scan $(call BAD_HANDOFF,bad_helper) --modes func --corners slow typ \
		> $(HANDOFF_CHECK)/bad_helper/scan.log; then \
		cat $(HANDOFF_CHECK)/bad_helper/scan.log; echo "the scan passed the flow's own constraints"; exit 1; fi
	grep 'acq_engine.func_slow.sdc:.*not portable: source' $(HANDOFF_CHECK)/bad_helper/scan.log
	grep 'acq_engine.func_slow.sdc:.*not portable: set clk_outside \[at_mean_arrival clk\]' $(HANDOFF_CHECK)/bad_helper/scan.log
	grep 'acq_engine.func_typ.sdc:.*not portable: source \[file join \[file dirname \[info script\]\] acq_engine_eco.func.sdc\]' \
		$(HANDOFF_CHECK)/bad_helper/scan.log
	$(call bad_handoff_folder,bad_files)
	cp $(foreach f,acq_engine.func_slow.sdc view_slow.sdc view_typ.sdc,$(HANDOFF_FROM)/acq_engine/$(f)) $(call BAD_HANDOFF,bad_files)
	cp $(HANDOFF_FROM)/acq_engine/acq_engine.func_slow.sdc $(call BAD_HANDOFF,bad_files)/acq_engine.func.sdc
	python3 scripts/sdc_mutant.py $(HANDOFF_FROM)/acq_engine/acq_engine.func_typ.sdc $(call BAD_HANDOFF,bad_files)/acq_engine.func_typ.sdc \
		'-max [expr {0.40 * $$clk_period}] $$cm_inputs' '-max [expr {0.40 * $$clk_period + 0.005}] $$cm_inputs'
	if python3 scripts/compare_handoff.py scan $(call BAD_HANDOFF,bad_files) --modes func --corners slow typ \
		> $(HANDOFF_CHECK)/bad_files/scan.log; then \
		cat $(HANDOFF_CHECK)/bad_files/scan.log; echo "the scan passed a stray file and corners that differ"; exit 1; fi
	grep 'HANDOFF SDC SCAN FAIL: 3 problems' $(HANDOFF_CHECK)/bad_files/scan.log
	grep 'the func constraints of the typ corner differ from the slow corner.s in more than the reference pins' \
		$(HANDOFF_CHECK)/bad_files/scan.log
	grep 'view_typ.sdc: not the typ corner.s functional constraints without the driving cell' $(HANDOFF_CHECK)/bad_files/scan.log
	grep 'acq_engine.func.sdc: a constraint file of no mode and corner' $(HANDOFF_CHECK)/bad_files/scan.log
	$(call bad_handoff_folder,bad_budget)
	python3 scripts/sdc_mutant.py $(HANDOFF_FROM)/acq_engine/acq_engine.func_slow.sdc $(call BAD_HANDOFF,bad_budget)/acq_engine.func_slow.sdc \
		'-max [expr {0.40 * $$clk_period}] $$cm_inputs' '-max [expr {0.40 * $$clk_period + 0.005}] $$cm_inputs'
	$(MAKE) -j2 HANDOFF_FROM=$(HANDOFF_CHECK)/bad_budget/handoff $(call handoff_sessions,acq_engine,func,bad_budget,slow)
	if $(call handoff_compare,bad_budget,$(HANDOFF_CHECK)/bad_budget/handoff,acq_engine,func,slow) \
		> $(HANDOFF_CHECK)/bad_budget/summary.txt; then \
		cat $(HANDOFF_CHECK)/bad_budget/summary.txt; echo "the comparison passed a budget 5 ps off"; exit 1; fi
	grep 'HANDOFF CONSTRAINTS FAIL: 66 problems' $(HANDOFF_CHECK)/bad_budget/summary.txt
	test "$$(grep -c 'acq_engine func slow: cm_\(cmd_data\[[0-9]*\]\|cmd_valid\|rsp_ready\) input setup: .* 5.000 ps apart' \
		$(HANDOFF_CHECK)/bad_budget/summary.txt)" = 66
	$(call bad_handoff_folder,bad_unmatched)
	python3 scripts/sdc_mutant.py $(HANDOFF_FROM)/acq_engine/acq_engine.func_slow.sdc $(call BAD_HANDOFF,bad_unmatched)/acq_engine.func_slow.sdc \
		'cm_rsp_ready}' 'cm_rsp_ack}'
	if $(MAKE) HANDOFF_FROM=$(HANDOFF_CHECK)/bad_unmatched/handoff $(HANDOFF_CHECK)/bad_unmatched/acq_engine/func/handoff_slow.figures; then \
		echo "the hand-off session passed a port name that matches nothing"; exit 1; fi
	grep 'get_ports: cm_rsp_ack matches nothing' $(HANDOFF_CHECK)/bad_unmatched/acq_engine/func/handoff_slow.log
	$(call bad_handoff_folder,bad_warning)
	python3 scripts/sdc_mutant.py $(HANDOFF_FROM)/acq_engine/acq_engine.func_slow.sdc $(call BAD_HANDOFF,bad_warning)/acq_engine.func_slow.sdc \
		'set_load 0.020 [all_outputs]' 'set_load 0.020 [all_outputs]; set_input_transition 0.1 [all_outputs]'
	$(MAKE) -j2 HANDOFF_FROM=$(HANDOFF_CHECK)/bad_warning/handoff $(call handoff_sessions,acq_engine,func,bad_warning,slow)
	if $(call handoff_compare,bad_warning,$(HANDOFF_CHECK)/bad_warning/handoff,acq_engine,func,slow) \
		> $(HANDOFF_CHECK)/bad_warning/summary.txt; then \
		cat $(HANDOFF_CHECK)/bad_warning/summary.txt; echo "the comparison passed a warning of the hand-off session"; exit 1; fi
	grep 'handoff_slow.log:[0-9]*: .WARNING.*set_input_transition' $(HANDOFF_CHECK)/bad_warning/summary.txt

.PHONY: handoff-signoff handoff-signoff-bad

# every port's slack of the hand-off against the sign-off run's, for each revision, mode and corner:
# the hand-off files as handoff-constraints times them, and sign-off's exported layout, parasitics
# and effective constraints in the same timer, which must also agree with the slacks that sign-off
# printed, except for the outputs, which may only lie below them; both are taken as they are
SIGNOFF_CHECK := build/handoff_signoff
signoff_sessions = $(foreach r,$(1),$(foreach m,$(2),$(foreach c,$(4),$(SIGNOFF_CHECK)/$(3)/$(r)/$(m)/handoff_$(c).figures \
	$(SIGNOFF_CHECK)/$(3)/$(r)/$(m)/signoff_$(c).figures)))
signoff_compare = python3 scripts/compare_handoff.py signoff --runs $(SIGNOFF_CHECK)/$(1) --handoff $(2) --signoff $(SIGNOFF_FROM) \
	--revisions $(3) --modes $(4) --corners $(5) --csv $(SIGNOFF_CHECK)/$(1)/port_slacks.csv

# one session, RUN/REVISION/MODE/handoff_CORNER or RUN/REVISION/MODE/signoff_CORNER, two threads
# each, in OpenROAD's timer, the one that sign-off runs: the flow's own timer read 12.6 ps less on
# the base's worst path, where an sg13g2_buf_1 drives 47.5 fF of wire behind a memory output
$(SIGNOFF_CHECK)/%.figures:
	mkdir -p $(@D)
	TIMING_SESSION=$(firstword $(subst _, ,$(call session_part,4))) TIMING_CORNER=$(word 2,$(subst _, ,$(call session_part,4))) \
		TIMING_REVISION=$(call session_part,2) TIMING_MODE=$(call session_part,3) \
		TIMING_HANDOFF=$(HANDOFF_FROM)/$(call session_part,2) TIMING_SIGNOFF=$(SIGNOFF_FROM)/$(call session_part,2) \
		TIMING_FIGURES=$@ $(SIGNOFF_TIMING) scripts/handoff_timing.tcl > $(@:.figures=.log) 2>&1 || { tail -20 $(@:.figures=.log); exit 1; }

handoff-signoff:
	rm -rf $(SIGNOFF_CHECK)/good
	$(MAKE) -j2 $(call signoff_sessions,$(HANDOFF_REVISIONS),$(HANDOFF_MODES),good,$(HANDOFF_CORNERS))
	$(call signoff_compare,good,$(HANDOFF_FROM),$(HANDOFF_REVISIONS),$(HANDOFF_MODES),$(HANDOFF_CORNERS)) \
		> $(SIGNOFF_CHECK)/good/summary.txt; status=$$?; cat $(SIGNOFF_CHECK)/good/summary.txt; exit $$status

# the check must refuse an input budget 5 ps off, and an output budget 300 ps short, which puts the
# outputs above the slacks that sign-off printed; the parasitics check of the hand-off, which passes
# on the names of the last hand-off's database, must refuse a renamed net and instance, a sign-off
# run of another layout, and the late change's run, which read the base layout as its frozen start
SIGNOFF_BAD = $(SIGNOFF_CHECK)/bad_budget/handoff/acq_engine
handoff-signoff-bad:
	rm -rf $(SIGNOFF_CHECK)/bad_budget && mkdir -p $(SIGNOFF_BAD)
	for file in acq_engine.v acq_engine_slow.spef; do ln -s $(abspath $(HANDOFF_FROM))/acq_engine/$$file $(SIGNOFF_BAD)/$$file; done
	python3 scripts/sdc_mutant.py $(HANDOFF_FROM)/acq_engine/acq_engine.func_slow.sdc $(SIGNOFF_BAD)/acq_engine.func_slow.sdc \
		'-max [expr {0.40 * $$clk_period}] $$cm_inputs' '-max [expr {0.40 * $$clk_period + 0.005}] $$cm_inputs'
	python3 scripts/sdc_mutant.py $(SIGNOFF_BAD)/acq_engine.func_slow.sdc $(SIGNOFF_BAD)/acq_engine.func_slow.sdc \
		'-max [expr {0.40 * $$clk_period}] $$cm_outputs' '-max [expr {0.40 * $$clk_period - 0.3}] $$cm_outputs'
	$(MAKE) -j2 HANDOFF_FROM=$(SIGNOFF_CHECK)/bad_budget/handoff $(call signoff_sessions,acq_engine,func,bad_budget,slow)
	if $(call signoff_compare,bad_budget,$(SIGNOFF_CHECK)/bad_budget/handoff,acq_engine,func,slow) \
		> $(SIGNOFF_CHECK)/bad_budget/summary.txt; then \
		cat $(SIGNOFF_CHECK)/bad_budget/summary.txt; echo "the comparison passed budgets 5 ps and 300 ps off"; exit 1; fi
	grep 'HANDOFF SIGNOFF FAIL' $(SIGNOFF_CHECK)/bad_budget/summary.txt
	test "$$(grep -c 'acq_engine func slow: cm_\(cmd_data\[[0-9]*\]\|cmd_valid\|rsp_ready\) input setup: .* [45]\.[0-9]* ps apart' \
		$(SIGNOFF_CHECK)/bad_budget/summary.txt)" = 66
	test "$$(grep -c 'acq_engine func slow: cm_\(rsp_data\[[0-9]*\]\|rsp_valid\|cmd_ready\) output setup: .* \(299\|300\)\.[0-9]* ps apart' \
		$(SIGNOFF_CHECK)/bad_budget/summary.txt)" = 66
	test "$$(grep -c 'acq_engine func slow: cm_\(rsp_data\[[0-9]*\]\|rsp_valid\|cmd_ready\) output setup: hand-off .* ps above the .* that sign-off printed' \
		$(SIGNOFF_CHECK)/bad_budget/summary.txt)" = 66
	rm -rf $(SIGNOFF_CHECK)/bad_names && mkdir -p $(SIGNOFF_CHECK)/bad_names
	python3 scripts/signoff_parasitics.py --run $(SIGNOFF_FROM)/acq_engine \
		--names $(HANDOFF_LOGS)/handoff_acq_engine_names.tsv --corners slow > $(SIGNOFF_CHECK)/bad_names/unchanged.log || \
		{ tail -5 $(SIGNOFF_CHECK)/bad_names/unchanged.log; echo "the last hand-off is not of this sign-off run's layout"; exit 1; }
	sed 's/^\(\*[0-9]* \)cm_rsp_ready$$/\1cm_rsp_ack/; s/^\(\*[0-9]* u_main_reset\\\.logic_q\)/\1_renamed/' \
		$(SIGNOFF_FROM)/acq_engine/parasitics/slow_1p08V_125C.spef > $(SIGNOFF_CHECK)/bad_names/renamed.spef
	if python3 scripts/signoff_parasitics.py --run $(SIGNOFF_FROM)/acq_engine \
		--names $(HANDOFF_LOGS)/handoff_acq_engine_names.tsv --spef $(SIGNOFF_CHECK)/bad_names/renamed.spef \
		> $(SIGNOFF_CHECK)/bad_names/check.log; then \
		cat $(SIGNOFF_CHECK)/bad_names/check.log; echo "the parasitics check passed renamed names"; exit 1; fi
	cat $(SIGNOFF_CHECK)/bad_names/check.log
	grep -q 'net cm_rsp_ack is not in the database' $(SIGNOFF_CHECK)/bad_names/check.log
	grep -q 'routed net cm_rsp_ready has no parasitics' $(SIGNOFF_CHECK)/bad_names/check.log
	grep -q "connects \[('I', 'u_main_reset.logic_q_renamed\$$_DFF_P_'" $(SIGNOFF_CHECK)/bad_names/check.log
	if python3 scripts/signoff_parasitics.py --run $(SIGNOFF_FROM)/acq_engine --layout $(ECO_BUILD)/final.def \
		--names $(HANDOFF_LOGS)/handoff_acq_engine_names.tsv --corners slow > $(SIGNOFF_CHECK)/bad_names/layout.log; then \
		cat $(SIGNOFF_CHECK)/bad_names/layout.log; echo "the parasitics check passed a run of another layout"; exit 1; fi
	grep 'the run did not read $(ECO_BUILD)/final.def' $(SIGNOFF_CHECK)/bad_names/layout.log
	if python3 scripts/signoff_parasitics.py --run $(SIGNOFF_FROM)/acq_engine_eco --revision acq_engine --layout $(FLOW_BUILD)/final.def \
		--names $(HANDOFF_LOGS)/handoff_acq_engine_names.tsv --corners slow > $(SIGNOFF_CHECK)/bad_names/frozen.log; then \
		cat $(SIGNOFF_CHECK)/bad_names/frozen.log; echo "the parasitics check passed another revision's run"; exit 1; fi
	grep 'the run signed off acq_engine_eco, not acq_engine' $(SIGNOFF_CHECK)/bad_names/frozen.log

.PHONY: kit-liberty-timing kit-liberty-timing-bad

# flat timing of every routed revision, as a finished sign-off run exported them, on its parasitics
# with the kit's installed cell Liberty, or with the flow platform's copy that sign-off reads
# (KIT_CELLS=platform), each mode and corner in a session of its own in OpenROAD's timer, which
# sign-off runs; the flow's own timer read the base's worst path 12.5 ps below sign-off. Each report
# holds the worst setup and hold slack, those of the paths from each input port group and to each
# output port group, the worst data and clock transitions against the constraints' limits, the
# timer's slew, capacitance and fanout checks with the Liberty's own limits, clk's latest
# arrival, skew and SRAM clock pins as the clock-tree check measures them, the latest arrival,
# skew and clock transition of the clk, ring_clk and fe_clk trees, the timer's pulse-width check,
# then the failing paths.
# The target fails on a failing check, a figure it cannot compute or read, and in the control on a
# design or output slack more than 1 ps from the one that sign-off printed
KIT_BUILD := build/kit_liberty
KIT_CELLS ?= kit
kit_reports = $(foreach r,$(HANDOFF_REVISIONS),$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(KIT_BUILD)/$(1)/$(r)/$(m)/$(c).txt)))
# $(call kit_session,CELLS,REVISION,MODE,CORNER,REPORT), two threads
kit_session = KIT_CELLS=$(1) KIT_REVISION=$(2) KIT_MODE=$(3) KIT_CORNER=$(4) KIT_SIGNOFF=$(SIGNOFF_FROM)/$(2) KIT_REPORT=$(5) \
	$(SIGNOFF_TIMING) scripts/kit_liberty_timing.tcl > $(5:.txt=.log) 2>&1
# $(call kit_summary,CSV,REPORTS)
kit_summary = python3 scripts/kit_liberty_summary.py --signoff $(SIGNOFF_FROM) --csv $(1) $(2)

# one session, CELLS/REVISION/MODE/CORNER
$(KIT_BUILD)/%.txt:
	mkdir -p $(@D)
	$(call kit_session,$(call session_part,1),$(call session_part,2),$(call session_part,3),$(call session_part,4),$@) || \
		{ tail -20 $(@:.txt=.log); exit 1; }

kit-liberty-timing:
	rm -rf $(KIT_BUILD)/$(KIT_CELLS)
	$(MAKE) -j2 $(call kit_reports,$(KIT_CELLS))
	$(call kit_summary,$(KIT_BUILD)/$(KIT_CELLS)/figures.csv,$(call kit_reports,$(KIT_CELLS))) > $(KIT_BUILD)/$(KIT_CELLS)/summary.txt; \
		status=$$?; cat $(KIT_BUILD)/$(KIT_CELLS)/summary.txt; exit $$status

# the checks must fail on the base's slow functional session with the cm_* inputs' budget 5 ns
# larger, no timed path from the ring inputs, transition limits of 0.5 and 0.15 ns, a capacitance
# limit of 20 fF, clock-tree limits of 1.0 ns insertion, 0.05 ns skew and 0.01 ns early on every
# tree and a 4.5 ns pulse width on clk; the session must stop on constraints without a clock
# transition limit; and the summary, which passes a good report, must refuse it without a port
# group, a clock-tree line, a capacitance check, a pulse-width line or the ring_clk tree, with a
# figure it cannot read, with a tree or pulse-width figure past its limit but no failure named,
# and as a control, whose slacks are not the ones sign-off printed
KIT_BAD := $(KIT_BUILD)/bad
KIT_GOOD := $(KIT_BUILD)/kit/acq_engine/func/fast.txt
kit_bad_report = $(KIT_BAD)/$(1)/$(or $(2),kit)/acq_engine/func/$(or $(3),fast).txt
kit-liberty-timing-bad: $(KIT_GOOD)
	rm -rf $(KIT_BAD) && mkdir -p $(KIT_BAD)/limits/kit/acq_engine/func $(KIT_BAD)/no_limit/kit/acq_engine/func
	python3 scripts/sdc_mutant.py flow/acq_engine.func.sdc $(KIT_BAD)/limits/func.sdc \
		'-max [expr {0.40 * $$clk_period}] $$cm_inputs' '-max [expr {0.40 * $$clk_period + 5.0}] $$cm_inputs'
	python3 scripts/sdc_mutant.py $(KIT_BAD)/limits/func.sdc $(KIT_BAD)/limits/func.sdc \
		'set_max_transition 0.75 [current_design]' 'set_max_transition 0.5 [current_design]; set_max_capacitance 0.020 [current_design]'
	python3 scripts/sdc_mutant.py $(KIT_BAD)/limits/func.sdc $(KIT_BAD)/limits/func.sdc \
		'set_max_transition -clock_path 0.25' 'set_max_transition -clock_path 0.15'
	echo 'set_false_path -from $$ring_inputs' >> $(KIT_BAD)/limits/func.sdc
	echo 'set_min_pulse_width 4.5 [get_clocks clk]' >> $(KIT_BAD)/limits/func.sdc
	KIT_SDC=$(KIT_BAD)/limits/func.sdc CHECK_MAX_INSERTION=1.0 CHECK_MAX_SKEW=0.05 CHECK_MAX_EARLY=0.01 \
		$(call kit_session,kit,acq_engine,func,slow,$(call kit_bad_report,limits,,slow)) || \
		{ tail -20 $(KIT_BAD)/limits/kit/acq_engine/func/slow.log; exit 1; }
	if $(call kit_summary,$(KIT_BAD)/limits.csv,$(call kit_bad_report,limits,,slow)) > $(KIT_BAD)/limits.log; then \
		cat $(KIT_BAD)/limits.log; echo "the summary passed tightened limits"; exit 1; fi
	cat $(KIT_BAD)/limits.log
	for failure in 'design setup -[0-9.]* ns, [1-9][0-9]* failing endpoints' 'port cm_inputs setup -[0-9.]* ns at cm_' \
		'port ring_inputs setup: no path' 'port ring_inputs hold: no path' 'slew data [0-9.]* ns at .* over 0.5000' \
		'slew clock [0-9.]* ns at .* over 0.1500' 'limit max_slew VIOLATED' 'limit max_capacitance VIOLATED' \
		'limit violators: [1-9][0-9]* listed' 'clock slow: insertion [0-9.]* ns over 1.000' 'clock slow: skew [0-9.]* ns over 0.050' \
		'clock slow: a memory clock [0-9.]* ns ahead of the register mean, over 0.010' \
		'tree ring_clk slow: insertion [0-9.]* ns over 1.000' 'tree fe_clk slow: insertion [0-9.]* ns over 1.000' \
		'tree ring_clk slow: skew [0-9.]* ns over 0.050' 'tree fe_clk slow: skew [0-9.]* ns over 0.050' \
		'tree ring_clk slow: slew [0-9.]* ns at .* over 0.1500' 'tree fe_clk slow: slew [0-9.]* ns at .* over 0.1500' \
		'pulse width -[0-9.]* ns at .*/CLK (high), 4.5000 ns required' 'pulse width violators: [1-9][0-9]*$$'; do \
		grep -q "^problem: acq_engine func slow kit: $$failure" $(KIT_BAD)/limits.log || { echo "no failure '$$failure'"; exit 1; }; \
	done
	sed '/^set_max_transition -clock_path/d' flow/acq_engine.func.sdc > $(KIT_BAD)/no_limit/func.sdc
	if KIT_SDC=$(KIT_BAD)/no_limit/func.sdc $(call kit_session,kit,acq_engine,func,slow,$(call kit_bad_report,no_limit,,slow)); then \
		echo "the session passed constraints without a clock transition limit"; exit 1; fi
	grep 'sets no clock transition limit' $(KIT_BAD)/no_limit/kit/acq_engine/func/slow.log
	for case in good no_port no_tree no_capacitance unread no_width no_spread unread_width violation control; do \
		mkdir -p $$(dirname $(call kit_bad_report,$$case)) $$(dirname $(call kit_bad_report,$$case,platform)); done
	cp $(KIT_GOOD) $(call kit_bad_report,good)
	$(call kit_summary,$(KIT_BAD)/good.csv,$(call kit_bad_report,good)) > $(KIT_BAD)/good.log || \
		{ cat $(KIT_BAD)/good.log; echo "the summary refused a good report"; exit 1; }
	sed '/^port ring_inputs /d' $(KIT_GOOD) > $(call kit_bad_report,no_port)
	sed '/^clock tree /d' $(KIT_GOOD) > $(call kit_bad_report,no_tree)
	sed '/^limit max_capacitance /d' $(KIT_GOOD) > $(call kit_bad_report,no_capacitance)
	sed 's/^\(slew data [0-9.]*\) ns/\1 mV/' $(KIT_GOOD) > $(call kit_bad_report,unread)
	sed '/^pulse width slack /d' $(KIT_GOOD) > $(call kit_bad_report,no_width)
	sed '/^tree ring_clk /d' $(KIT_GOOD) > $(call kit_bad_report,no_spread)
	sed 's/^\(pulse width slack [0-9.]*\) ns/\1 ps/' $(KIT_GOOD) > $(call kit_bad_report,unread_width)
	sed 's/^\(tree fe_clk .*, latest\) [0-9.]* ns/\1 3.5000 ns/; s/^\(tree ring_clk .*, slew\) [0-9.]* ns/\1 0.2600 ns/; s/^pulse width violators 0$$/pulse width violators 2/' \
		$(KIT_GOOD) > $(call kit_bad_report,violation)
	sed 's/^\(session .*\) kit$$/\1 platform/' $(KIT_GOOD) > $(call kit_bad_report,control,platform)
	if $(call kit_summary,$(KIT_BAD)/sections.csv,$(foreach c,no_port no_tree no_capacitance unread no_width no_spread \
		unread_width violation,$(call kit_bad_report,$(c))) \
		$(call kit_bad_report,control,platform)) > $(KIT_BAD)/sections.log; then \
		cat $(KIT_BAD)/sections.log; echo "the summary passed reports with missing or unread lines"; exit 1; fi
	cat $(KIT_BAD)/sections.log
	grep -q 'problem: .*/no_port/.*: 8 port group lines and 9 member lines, not 9' $(KIT_BAD)/sections.log
	grep -q 'problem: .*/no_tree/.*: no tree line' $(KIT_BAD)/sections.log
	grep -q 'problem: .*/no_capacitance/.*: no limit capacitance line' $(KIT_BAD)/sections.log
	grep -q 'problem: .*/unread/.*:[0-9]*: unread line: slew data [0-9.]* mV' $(KIT_BAD)/sections.log
	grep -q 'problem: .*/no_width/.*: no width line' $(KIT_BAD)/sections.log
	grep -q 'problem: .*/no_spread/.*: no spread ring_clk line' $(KIT_BAD)/sections.log
	grep -q 'problem: .*/unread_width/.*:[0-9]*: unread line: pulse width slack [0-9.]* ps' $(KIT_BAD)/sections.log
	grep -q 'problem: acq_engine func fast kit: fe_clk insertion 3.5000 ns over 3.0 ns' $(KIT_BAD)/sections.log
	grep -q 'problem: acq_engine func fast kit: ring_clk slew 0.2600 ns at .* over 0.25 ns' $(KIT_BAD)/sections.log
	grep -q 'problem: acq_engine func fast kit: pulse width [0-9.]* ns at .*, 2 violators' $(KIT_BAD)/sections.log
	grep -q 'problem: acq_engine func fast platform: design setup [0-9.]* ns, sign-off printed [0-9.]* ns, -[0-9.]* ps apart' \
		$(KIT_BAD)/sections.log
	grep -q 'KIT LIBERTY FAIL: ' $(KIT_BAD)/sections.log

# sign-off's export of each revision's layout, layout/final.def of its run, against the final.def
# of the revision's layout folder: components, pins, and the special wiring and wiring of every net
# as rectangles per layer, from the wires and from the vias of the technology LEF and the VIAS
# section, so that two writings of the same shapes compare equal
.PHONY: export-wiring export-wiring-all export-wiring-bad
EXPORT_BUILD := build/export_wiring
EXPORT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
REV ?= acq_engine_fix
# $(call export_wiring,LABEL,EXPORT,LAYOUT,REPORT)
export_wiring = python3 scripts/compare_def_wiring.py --lef $(EXPORT_LEF) --label $(1) $(2) $(3) > $(4)

export-wiring:
	mkdir -p $(EXPORT_BUILD)
	$(call export_wiring,$(REV),$(SIGNOFF_FROM)/$(REV)/layout/final.def,$(call revision_build,$(REV))/final.def,$(EXPORT_BUILD)/$(REV).txt); \
		status=$$?; cat $(EXPORT_BUILD)/$(REV).txt; exit $$status

# every revision, one after another, and a failure only once all have run
export-wiring-all:
	failed=""; for revision in $(HANDOFF_REVISIONS); do \
		$(MAKE) --no-print-directory export-wiring REV=$$revision || failed="$$failed $$revision"; done; \
		test -z "$$failed" || { echo "EXPORT WIRING FAIL on$$failed"; exit 1; }

# the comparison must fail on a copy of the base fix's export with one Metal3 segment moved by a
# track, one Via1 dropped, one component flipped, one pin moved by a site and one Metal5 stripe moved
# by a track, each found by name, and on a copy it cannot read; it must pass a copy with one wire
# written as two pieces in another order
EXPORT_BAD := $(EXPORT_BUILD)/bad
EXPORT_BAD_FROM = $(SIGNOFF_FROM)/acq_engine_fix/layout/final.def
export-wiring-bad:
	rm -rf $(EXPORT_BAD) && mkdir -p $(EXPORT_BAD)
	for mode in changed rewritten unread; do \
		python3 scripts/def_mutant.py $$mode $(EXPORT_BAD_FROM) $(EXPORT_BAD)/$$mode.def > $(EXPORT_BAD)/$$mode.changes || \
			{ cat $(EXPORT_BAD)/$$mode.changes; exit 1; }; done
	if $(call export_wiring,changed,$(EXPORT_BAD)/changed.def,$(EXPORT_BAD_FROM),$(EXPORT_BAD)/changed.txt); then \
		cat $(EXPORT_BAD)/changed.txt; echo "the comparison passed a copy with moved, dropped and flipped shapes"; exit 1; fi
	cat $(EXPORT_BAD)/changed.txt
	while read -r change; do grep -F -q ": $$change:" $(EXPORT_BAD)/changed.txt || { echo "no difference '$$change'"; exit 1; }; \
		done < $(EXPORT_BAD)/changed.changes
	grep -q '^EXPORT WIRING FAIL: changed: [0-9]* differences' $(EXPORT_BAD)/changed.txt
	if $(call export_wiring,unread,$(EXPORT_BAD)/unread.def,$(EXPORT_BAD_FROM),$(EXPORT_BAD)/unread.txt); then \
		cat $(EXPORT_BAD)/unread.txt; echo "the comparison passed a copy with a line it cannot read"; exit 1; fi
	cat $(EXPORT_BAD)/unread.txt
	grep -F -q "unread.def:$$(cut -d' ' -f2 $(EXPORT_BAD)/unread.changes): cannot read" $(EXPORT_BAD)/unread.txt
	$(call export_wiring,rewritten,$(EXPORT_BAD)/rewritten.def,$(EXPORT_BAD_FROM),$(EXPORT_BAD)/rewritten.txt) || \
		{ cat $(EXPORT_BAD)/rewritten.txt; echo "the comparison refused a wire written otherwise"; exit 1; }
	grep '^nets: .* 1 written otherwise with the same wiring, 0 with other wiring' $(EXPORT_BAD)/rewritten.txt
	grep '^EXPORT WIRING PASS: rewritten' $(EXPORT_BAD)/rewritten.txt

# timing views of every revision against flat timing of the hand-off netlist and parasitics,
# first at the constraints' own slews, then at the slews of the functional constraints' driver,
# in OpenROAD's timer, which writes the views and which sign-off runs
.PHONY: check-views check-views-driven check-views-bad
VIEWS_BUILD := build/views
VIEWS_FROM := build/handoff
VIEWS_LAYOUT := $(SIGNOFF_TIMING)
VIEWS_CORNERS := slow typ fast
views_suffix = $(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C)))
views_lib = $(VIEWS_FROM)/$(1)/acq_engine_$(call views_suffix,$(2)).lib
views_flat = $(VIEWS_BUILD)/$(1)/flat_$(2)_constraints.txt
views_flat_driven = $(VIEWS_BUILD)/$(1)/flat_$(2)_constraints.txt $(VIEWS_BUILD)/$(1)/flat_$(2)_driver.txt
views_compare = python3 scripts/compare_views.py --csv $(1) $(foreach r,$(HANDOFF_REVISIONS),$(foreach c,$(VIEWS_CORNERS), \
	--view $(r)/$(c) $(call views_lib,$(r),$(c)) $(call $(2),$(r),$(c))))

# $(call views_session,REVISION,CORNER,CONDITION)
define views_session
$(VIEWS_BUILD)/$(1)/flat_$(2)_$(3).txt: scripts/compare_views.tcl $(VIEWS_FROM)/$(1)/acq_engine.v \
		$(VIEWS_FROM)/$(1)/acq_engine_$(2).spef $(VIEWS_FROM)/$(1)/view_$(2).sdc $(VIEWS_FROM)/$(1)/acq_engine.func_$(2).sdc \
		$(if $(filter driver,$(3)),$(VIEWS_BUILD)/$(1)/flat_$(2)_constraints.txt)
	mkdir -p $$(@D)
	VIEWS_HANDOFF=$(VIEWS_FROM)/$(1) VIEWS_CORNER=$(2) VIEWS_CONDITION=$(3) VIEWS_OUTPUT=$$@ \
		timeout 1200 $(VIEWS_LAYOUT) scripts/compare_views.tcl > $$(@D)/flat_$(2)_$(3).log 2>&1 || \
		{ tail -20 $$(@D)/flat_$(2)_$(3).log; exit 1; }
endef
$(foreach r,$(HANDOFF_REVISIONS),$(foreach c,$(VIEWS_CORNERS),$(foreach m,constraints driver, \
	$(eval $(call views_session,$(r),$(c),$(m))))))

# two sessions side by side, then every arc of every view at the constraints' own slews
check-views:
	$(MAKE) -j2 $(foreach r,$(HANDOFF_REVISIONS),$(foreach c,$(VIEWS_CORNERS),$(call views_flat,$(r),$(c))))
	$(call views_compare,$(VIEWS_BUILD)/views.csv,views_flat) | tee $(VIEWS_BUILD)/compare.log
	grep -q '^VIEWS COMPARE PASS' $(VIEWS_BUILD)/compare.log

# the same, and again with each input driven as the functional constraints drive it, which holds
# only while every pin meets its cell within the floorplan's reach
check-views-driven:
	$(MAKE) -j2 $(foreach r,$(HANDOFF_REVISIONS),$(foreach c,$(VIEWS_CORNERS),$(call views_flat_driven,$(r),$(c))))
	$(call views_compare,$(VIEWS_BUILD)/views_driven.csv,views_flat_driven) | tee $(VIEWS_BUILD)/compare_driven.log
	grep -q '^VIEWS COMPARE PASS' $(VIEWS_BUILD)/compare_driven.log

# the comparison must fail on the slow view named as the fast one, in every kind of arc, on a
# line it cannot read and on a port the view lacks
VIEWS_BAD := $(VIEWS_BUILD)/bad
views_bad = python3 scripts/compare_views.py --csv $(VIEWS_BAD)/$(1).csv --view acq_engine/fast $(2) \
	$(call views_flat,acq_engine,fast) > $(VIEWS_BAD)/$(1).log
check-views-bad: $(call views_flat,acq_engine,fast)
	mkdir -p $(VIEWS_BAD)
	if $(call views_bad,swapped,$(call views_lib,acq_engine,slow)); then \
		cat $(VIEWS_BAD)/swapped.log; echo "check-views passed the slow view as the fast one"; exit 1; fi
	for arc in setup_rising hold_rising rising_edge_late rising_edge_early rising_edge_late_transition \
		min_clock_tree_path max_clock_tree_path minimum_period; do \
		grep -q "^FAIL acq_engine/fast: constraints [^ ]* $$arc " $(VIEWS_BAD)/swapped.log || \
			{ echo "no $$arc failure on the swapped view"; exit 1; }; \
	done
	grep '^VIEWS COMPARE FAIL' $(VIEWS_BAD)/swapped.log
	sed '/^  cell ("acq_engine") {$$/a\    timing_model_type extracted;' $(call views_lib,acq_engine,fast) > $(VIEWS_BAD)/unreadable.lib
	if $(call views_bad,unreadable,$(VIEWS_BAD)/unreadable.lib); then \
		echo "check-views passed a view with a line it cannot read"; exit 1; fi
	grep "^FAIL acq_engine/fast: .*unreadable.lib:[0-9]*: cannot read the statement timing_model_type" $(VIEWS_BAD)/unreadable.log
	sed 's/^    pin("cm_cmd_valid") {$$/    pin("cm_cmd_valid_n") {/' $(call views_lib,acq_engine,fast) > $(VIEWS_BAD)/renamed.lib
	if $(call views_bad,renamed,$(VIEWS_BAD)/renamed.lib); then \
		echo "check-views passed a view without cm_cmd_valid"; exit 1; fi
	grep "^FAIL acq_engine/fast: port cm_cmd_valid is in the netlist but not in the view" $(VIEWS_BAD)/renamed.log

# power of a routed revision by class of cell and unit, from a sign-off run's power table, and by
# workload phase, from the bench's workload on the synthesized netlist with the activity of each
# phase window annotated on the routed layout (typical corner, the sign-off run's typical SPEF)
POWER_NAME ?= base
POWER_LAYOUT ?= $(FLOW_BUILD)
POWER_SIGNOFF ?= build/signoff/acq_engine
POWER_NETLIST ?= $(FLOW_BUILD)/synth.v
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_OUT ?= build/power/$(POWER_NAME)
# the bench's main clock period, the grade's for its layouts
POWER_PERIOD ?= 8.333
# clock of the power tables (MHz), from the period, and 120.0 at release 1.6's period as its
# tables were made
POWER_CLOCK_MHZ ?= $(if $(filter 8.333,$(POWER_PERIOD)),120.0,$(shell python3 -c 'print(round(1000 / $(POWER_PERIOD), 3))'))
POWER_SIM := $(POWER_OUT)/sim
POWER_WINDOWS := load capture search whole load_linear capture_linear search_linear
POWER_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(SRAM_CELLS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
POWER_TIMER := openroad -threads 4 -no_splash -exit
POWER_CLASSES = python3 scripts/power_classes.py $(1) --def $(POWER_LAYOUT)/final.def --liberty $(POWER_LIBS) \
	--report $(POWER_SIGNOFF)/report.json

include tools/power_sim.mk

.PHONY: power-breakdown power-breakdown-bad power-phases power-phases-bad intrinsic-capacitance-search power-decoupling

power-breakdown:
	$(call POWER_CLASSES,table) --instances $(POWER_SIGNOFF)/power/instances.tsv --out $(POWER_OUT)/breakdown

# cell models from the Liberty functions; the clock gate's latch has none, and its model comes
# from tests/models
$(POWER_SIM)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(POWER_SIM)/cells.log 2>&1 || \
		{ cat $(POWER_SIM)/cells.log; exit 1; }
	! grep -q '^module sg13g2_slgcp_1' $@

$(POWER_SIM)/power_top.sv $(POWER_SIM)/nets.txt &: $(POWER_NETLIST) scripts/power_activity.py scripts/power_netlist.py
	python3 scripts/power_activity.py probe --netlist $(POWER_NETLIST) --out $(POWER_SIM)

$(POWER_OUT)/activity/windows.txt: $(POWER_SIM)/counts.txt $(POWER_LAYOUT)/final.def scripts/power_activity.py
	python3 scripts/power_activity.py windows --netlist $(POWER_NETLIST) --nets $(POWER_SIM)/nets.txt \
		--counts $(POWER_SIM)/counts.txt --def $(POWER_LAYOUT)/final.def --liberty $(POWER_LIBS) \
		--out $(POWER_OUT)/activity

# with the memories' read data timed from the clock, the read data and the cells it drives keep no
# activity in the power engine, so the run reads copies of the memory views with that arc
# made combinational
POWER_RUN_LIBS := $(firstword $(POWER_LIBS)) $(foreach m,$(SRAM_CELLS),$(POWER_OUT)/liberty/$(m)_typ_1p20V_25C.lib)

$(POWER_OUT)/liberty/%.lib: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%.lib
	mkdir -p $(@D)
	sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' $< > $@
	grep -q 'timing_type : combinational ;' $@

$(POWER_OUT)/phases/whole.instances.tsv: $(POWER_OUT)/activity/windows.txt flow/power_phases.tcl $(POWER_RUN_LIBS)
	mkdir -p $(@D)
	POWER_LIBERTY="$(POWER_RUN_LIBS)" POWER_DEF=$(POWER_LAYOUT)/final.def POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_OUT)/activity \
		POWER_OUT=$(@D) POWER_WINDOWS="$(POWER_WINDOWS)" $(POWER_TIMER) flow/power_phases.tcl \
		> $(@D)/power.log 2>&1 || { tail -20 $(@D)/power.log; exit 1; }
	grep -q '^POWER done' $(@D)/power.log || { tail -20 $(@D)/power.log; exit 1; }

power-phases: $(POWER_OUT)/phases/whole.instances.tsv
	$(call POWER_CLASSES,phases) --clock-mhz $(POWER_CLOCK_MHZ) --windows $(POWER_OUT)/activity/windows.txt --power-dir $(POWER_OUT)/phases \
		--activity-dir $(POWER_OUT)/activity --out $(POWER_OUT)/phases

# each check must refuse its bad inputs: an unknown cell, a table cut short or 0.2% high, a line
# it cannot read, a window whose power is 5% high, a window whose counts are dropped and counts
# cut short
power-breakdown-bad:
	sh scripts/power_bad.sh breakdown $(POWER_OUT) "$(call POWER_CLASSES,table)" $(POWER_SIGNOFF)/power/instances.tsv \
		$(POWER_LAYOUT)/final.def

power-phases-bad: $(POWER_OUT)/phases/whole.instances.tsv
	sh scripts/power_bad.sh phases $(POWER_OUT) "$(call POWER_CLASSES,phases) --clock-mhz $(POWER_CLOCK_MHZ)" \
		"python3 scripts/power_activity.py windows --netlist $(POWER_NETLIST) --nets $(POWER_SIM)/nets.txt \
		--def $(POWER_LAYOUT)/final.def --liberty $(POWER_LIBS)" \
		"POWER_LIBERTY='$(POWER_RUN_LIBS)' POWER_DEF=$(POWER_LAYOUT)/final.def POWER_SPEF=$(POWER_SPEF) \
		$(POWER_TIMER) flow/power_phases.tcl"

# the search window's C_sw and intrinsic capacitance, the droop of the layout as built and the
# decoupling that keeps it within 7%, fitted to the layout's free spans as the flow places it
POWER_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(SRAM_CELLS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

# reads the tables of a finished make power-phases, whose checks need not have passed
intrinsic-capacitance-search:
	$(MAKE) intrinsic-capacitance INTRINSIC_DEF=$(POWER_LAYOUT)/final.def INTRINSIC_SPEF=$(POWER_SPEF) \
		INTRINSIC_ACTIVITY=$(POWER_OUT)/activity/search.tsv INTRINSIC_OUT=$(POWER_OUT)/intrinsic_search \
		INTRINSIC_CLOCK_MHZ=$(POWER_CLOCK_MHZ) \
		INTRINSIC_C_SW=$$(python3 -c "import json; print(round(json.load(open('$(POWER_OUT)/phases/phases.json'))['c_sw_search_pf'], 1))")

# POWER_DECOUPLING_WINDOW=search_linear takes C_sw from the window with the whole run's static
# probabilities, and POWER_SETTINGS the decoupling settings that built the layout
POWER_DECOUPLING_WINDOW ?= search
POWER_SETTINGS ?= flow/settings.tcl

power-decoupling:
	python3 scripts/decap_search.py --phases $(POWER_OUT)/phases/phases.json --window $(POWER_DECOUPLING_WINDOW) \
		--clock-mhz $(POWER_CLOCK_MHZ) \
		--intrinsic $(POWER_OUT)/intrinsic_search/summary.txt --def $(POWER_LAYOUT)/final.def --lef $(POWER_LEFS) \
		--settings $(POWER_SETTINGS) --out $(POWER_OUT)/decoupling$(if $(filter-out search,$(POWER_DECOUPLING_WINDOW)),_$(POWER_DECOUPLING_WINDOW))
