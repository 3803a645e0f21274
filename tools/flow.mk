# installed locations, where the environment does not give them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export PDK_ROOT FLOW_HOME PYTHON_EXE

# synthesis, layout and equivalence tools of the flow
SYNTHESIS := gatesyn
LAYOUT := laypnr -threads 4 -no_splash -exit
ROUTING := laypnr -threads 8 -no_splash -exit
TIMING := laypnr -threads 2 -no_splash -exit
LAYOUT_HOOKS := tools/hooks
EQUIVALENCE := eqcheck

# views as the flow settings choose them
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_CELLS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
macro_lib = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAM_CELLS),$(call macro_lib,$(m)))
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# one layout stage: $(call layout_stage,NAME), or $(call layout_stage,NAME,$(ROUTING)) with eight threads
layout_stage = mkdir -p $(FLOW_BUILD)/logs && \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) $(or $(2),$(LAYOUT)) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
	{ tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }

$(FLOW_BUILD)/synth.v: tools/synth.tcl flow/settings.tcl flow/acq_engine.func.sdc $(FLOW_SDC) $(RTL_FILES)
	mkdir -p $(FLOW_BUILD)/logs
	FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) $(SYNTHESIS) tools/synth.tcl $(FLOW_BUILD) $(TAPS) > $(FLOW_BUILD)/logs/synth.log 2>&1 || \
		{ tail -30 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	grep 'FLOW-040' $(FLOW_BUILD)/logs/synth.log

# cell count for each value of TAPS
TAPS_VALUES := 4 5 6 7 8
$(FLOW_BUILD)/taps/%/synth.v: tools/synth.tcl flow/settings.tcl flow/acq_engine.func.sdc $(RTL_FILES)
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl $(@D) $* > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

$(FLOW_BUILD)/taps/TAPS.log: $(foreach t,$(TAPS_VALUES),$(FLOW_BUILD)/taps/$(t)/synth.v) tools/cell_count.sh
	tools/cell_count.sh $(foreach t,$(TAPS_VALUES),$(FLOW_BUILD)/taps/$(t)) > $@
	cat $@

# equivalence of a layout netlist with the RTL, in its own folder; the checker refuses paths
# through links: $(call equivalence_job,NETLIST,FOLDER)
define equivalence_job
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS) ref --top acq_engine $(foreach l,$(SLOW_LIBS),--lib $(l)) $(if $(TAPS),-G TAPS=$(TAPS)) \
		--remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL_FILES) \
		> $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	python3 tools/drop_port.py acq_engine scan_out $(1) $(2)/in/netlist.v
	cp -r $(FLOW_BUILD)/stages $(2)/in/stages
	cp $(firstword $(SLOW_LIBS)) $(2)/in/cells.lib
	$(foreach m,$(SRAM_CELLS),cp $(call macro_lib,$(m)) $(2)/in/$(m).lib &&) true
	cp tools/eqcheck.yaml $(2)/job.yaml
	# an x that the reference holds may take any value only where its findings name one
	if grep -q '^x' $(2)/in/ref.findings; then \
		grep '^x\|^warning' $(2)/in/ref.findings; \
		sed -i 's/^golden_x: free/golden_x: dont_care/' $(2)/job.yaml; fi
	cd "$$(realpath $(2))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -15 eqcheck.log; echo "equivalence exit $$status"; test $$status -eq 0
endef

$(FLOW_BUILD)/eq/passed: $(FLOW_BUILD)/placed.v $(FLOW_BUILD)/synth.v tools/eqcheck.yaml tools/drop_port.py
	$(call equivalence_job,$(FLOW_BUILD)/placed.v,$(FLOW_BUILD)/eq)
	touch $@

$(FLOW_BUILD)/eq_final/passed: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/synth.v tools/eqcheck.yaml tools/drop_port.py
	$(call equivalence_job,$(FLOW_BUILD)/final.v,$(FLOW_BUILD)/eq_final)
	touch $@

$(ECO_BUILD)/eq/passed: $(ECO_BUILD)/final.v $(FLOW_BUILD)/synth.v tools/eqcheck.yaml tools/drop_port.py
	$(call equivalence_job,$(ECO_BUILD)/final.v,$(ECO_BUILD)/eq)
	touch $@

# bench runs in the simulator, with the kit's memory models
SIMULATOR := poppy sim --threads 1
SRAM_MODELS := $(foreach m,$(SRAM_CELLS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_SOURCES := +define+FUNCTIONAL $(SRAM_MODELS) tests/models/sg13g2_slgcp_1.v $(RTL_FILES) tb/acq_engine_tb.sv
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

build/sim/%.log: $(RTL_FILES) tb/acq_engine_tb.sv $(wildcard tests/cases/*.hex)
	mkdir -p $(@D)
	$(SIMULATOR) $(SIM_SOURCES) --top acq_engine_tb +test=$* +period_ns=8.333 > $@ 2>&1 || { tail -20 $@; exit 1; }
	grep -q '^BENCH PASS' $@ && ! grep -q 'BENCH FAIL' $@ || { tail -20 $@; exit 1; }

# gate-level runs from an unknown start, with the kit's cell models and no timing
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_SIMULATOR := timeout 900 $(SIMULATOR) -nospecify --timescale 1ns/10ps +define+FUNCTIONAL \
	$(STDCELL_MODELS) $(SRAM_MODELS)

# $(call scan_shift,NETLIST,CHAINS,LOG)
scan_shift = $(GATE_SIMULATOR) $(1) tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(2) > $(3) 2>&1

# $(call reset_xprop,NETLIST,LOG), and the same on the RTL
reset_xprop = $(GATE_SIMULATOR) $(1) tests/xprop/reset_xprop_tb.sv --top reset_xprop_tb > $(2) 2>&1
reset_xprop_rtl = timeout 900 $(SIMULATOR) --timescale 1ns/10ps +define+FUNCTIONAL $(SRAM_MODELS) \
	tests/models/sg13g2_slgcp_1.v $(RTL_FILES) tests/xprop/reset_xprop_tb.sv --top reset_xprop_tb > $(1) 2>&1
