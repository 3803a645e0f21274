# threshold fix: synthesis of the changed RTL, its comparison with the released synthesis, and the
# equivalence jobs of both fixed revisions
FIX_SRC := build/fix_src
FIX_SYNTH := build/fix_synth
FIX_RTL_FILES = $(sort $(wildcard $(FIX_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(FIX_SRC)/rtl/*.sv)))

.PHONY: fix-synth fix-cone-check fix-cone-check-bad equivalence-fix equivalence-eco-fix

# fix_synth.tcl may differ from the released script in the RTL folder alone
fix_script_check = sed -e '1s|fix_synth.tcl OUT_DIR RTL_DIR|synth.tcl OUT_DIR|' -e '2,3d' -e '/^set rtl_dir /d' \
	-e 's|\$$rtl_dir/|rtl/|g' -e 's|lindex \$$argv 2|lindex $$argv 1|' tools/fix_synth.tcl | diff tools/synth.tcl - || \
	{ echo "tools/fix_synth.tcl differs from tools/synth.tcl in more than the RTL folder"; exit 1; }

# $(call fix_synthesis,RTL_DIR,OUT_DIR)
define fix_synthesis
	$(fix_script_check)
	rm -rf $(2) && mkdir -p $(2)/logs
	$(SYNTHESIS) tools/fix_synth.tcl $(2) $(1) $(TAPS) > $(2)/logs/synth.log 2>&1 || \
		{ tail -30 $(2)/logs/synth.log; exit 1; }
	grep 'FLOW-040' $(2)/logs/synth.log
endef

fix-synth: $(FIX_SYNTH)/synth.v

$(FIX_SYNTH)/synth.v: $(FIX_SRC)/applied tools/fix_synth.tcl tools/synth.tcl flow/settings.tcl flow/acq_engine.func.sdc
	$(call fix_synthesis,$(FIX_SRC)/rtl,$(FIX_SYNTH))

# comparison with the released synthesis, register by register
CONE_REGISTER := u_detector.detected_q$$_DFFE_PP_
CONE_POINT := $(CONE_REGISTER):data
CONE_INPUTS := tools/cut_pin.py tools/cone_check.yaml tools/cone_report.py scripts/netlist_cone.py

# $(call cone_job,RELEASED,CHANGED,FOLDER,CUT); with CUT the register's data pin is driven by one new input in both
define cone_job
	rm -rf $(3) && mkdir -p $(3)/in
	$(if $(4),python3 tools/cut_pin.py acq_engine '$(CONE_REGISTER)' D cone_cut $(1) $(3)/in/released.v,cp $(1) $(3)/in/released.v)
	$(if $(4),python3 tools/cut_pin.py acq_engine '$(CONE_REGISTER)' D cone_cut $(2) $(3)/in/changed.v,cp $(2) $(3)/in/changed.v)
	cp $(firstword $(SLOW_LIBS)) $(3)/in/cells.lib
	$(foreach m,$(SRAM_CELLS),cp $(call macro_lib,$(m)) $(3)/in/$(m).lib &&) true
	cp tools/cone_check.yaml $(3)/job.yaml
	cd "$$(realpath $(3))" && { timeout 1000 $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
endef

# $(call cone_check,RELEASED,CHANGED,FOLDER): the verdict goes to FOLDER/check.txt and FOLDER/status
define cone_check
	test -f $(1) || { echo "no released synthesis $(1)"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)
	python3 scripts/netlist_cone.py $(foreach l,$(SLOW_LIBS),--lib $(l)) --pin '$(CONE_REGISTER)/D' \
		released=$(1) changed=$(2) > $(3)/cone.txt
	grep 'levels of logic\|no counterpart\|function is' $(3)/cone.txt
	$(call cone_job,$(1),$(2),$(3)/cut,cut)
	$(call cone_job,$(1),$(2),$(3)/open,)
	python3 tools/cone_report.py '$(CONE_POINT)' $(3)/cut $(3)/open > $(3)/check.txt; echo $$? > $(3)/status
	cat $(3)/check.txt
endef

fix-cone-check: $(FIX_SYNTH)/synth.v $(CONE_INPUTS)
	$(call cone_check,$(FLOW_BUILD)/synth.v,$(FIX_SYNTH)/synth.v,$(FIX_SYNTH)/cone_check)
	cp $(FIX_SYNTH)/cone_check/cone.txt $(FIX_SYNTH)/cone.txt
	test "$$(cat $(FIX_SYNTH)/cone_check/status)" = 0

# the changed RTL with the detector's done_q inverted, outside the cone
FIX_BAD := build/fix_bad
FIX_BAD_MUTANT := tests/mutants/detector_done_inverted.patch

$(FIX_BAD)/synth/synth.v: $(FIX_SRC)/applied $(FIX_BAD_MUTANT) tools/fix_synth.tcl tools/synth.tcl flow/settings.tcl flow/acq_engine.func.sdc
	rm -rf $(FIX_BAD)/src && mkdir -p $(FIX_BAD)/src && cp -r $(FIX_SRC)/rtl $(FIX_BAD)/src/rtl
	patch -p1 -d $(FIX_BAD)/src < $(FIX_BAD_MUTANT)
	$(call fix_synthesis,$(FIX_BAD)/src/rtl,$(FIX_BAD)/synth)

# the check must fail on the mutant, at done_q's data in both jobs and for no other reason
fix-cone-check-bad: $(FIX_BAD)/synth/synth.v $(CONE_INPUTS)
	$(call cone_check,$(FLOW_BUILD)/synth.v,$(FIX_BAD)/synth/synth.v,$(FIX_BAD)/cone_check)
	test "$$(cat $(FIX_BAD)/cone_check/status)" = 1 || { echo "the cone check did not fail on the mutant"; exit 1; }
	printf '%s\n' 'FAIL cut: differs outside the cone at u_detector.done_q$$_DFF_PP0_:data' \
		'FAIL open: differs outside the cone at u_detector.done_q$$_DFF_PP0_:data' > $(FIX_BAD)/cone_check/expected.txt
	grep '^FAIL' $(FIX_BAD)/cone_check/check.txt | diff $(FIX_BAD)/cone_check/expected.txt - || \
		{ echo "the cone check failed on the mutant for another reason"; exit 1; }
	echo "the cone check fails on the mutant at done_q's data alone"

# equivalence of the fixed revisions' routed netlists with the changed RTL; FIX_NETLIST, ECO_FIX_NETLIST,
# FIX_EQ and ECO_FIX_EQ let the job run on another netlist in another folder
FIX_NETLIST ?= build/fix/final.v
ECO_FIX_NETLIST ?= build/eco_fix/final.v
FIX_EQ ?= build/fix/eq
ECO_FIX_EQ ?= build/eco_fix/eq

equivalence-fix: $(FIX_EQ)/passed
equivalence-eco-fix: $(ECO_FIX_EQ)/passed

# the released job, reading the changed RTL and the fix synthesis's stages; private keeps both
# settings away from the rules of the prerequisites
$(FIX_EQ)/passed $(ECO_FIX_EQ)/passed: private RTL_FILES = $(FIX_RTL_FILES)
$(FIX_EQ)/passed $(ECO_FIX_EQ)/passed: private FLOW_BUILD = $(FIX_SYNTH)
fix_verdict = grep -q 'Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate' $(1)/eqcheck.log || \
	{ echo "no checked certificate in $(1)/eqcheck.log"; exit 1; }

$(FIX_EQ)/passed: $(FIX_NETLIST) $(FIX_SYNTH)/synth.v $(FIX_SRC)/applied tools/eqcheck.yaml tools/drop_port.py
	$(call equivalence_job,$(FIX_NETLIST),$(FIX_EQ))
	$(call fix_verdict,$(FIX_EQ))
	touch $@

$(ECO_FIX_EQ)/passed: $(ECO_FIX_NETLIST) $(FIX_SYNTH)/synth.v $(FIX_SRC)/applied tools/eqcheck.yaml tools/drop_port.py
	$(call equivalence_job,$(ECO_FIX_NETLIST),$(ECO_FIX_EQ))
	$(call fix_verdict,$(ECO_FIX_EQ))
	touch $@
