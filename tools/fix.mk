# threshold fix: synthesis of the changed RTL, its comparison with the released synthesis, and the
# equivalence jobs of both fixed revisions
FIX_SRC := build/fix_src
FIX_SYNTH := build/fix_synth
FIX_RTL_FILES = $(sort $(wildcard $(FIX_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(FIX_SRC)/rtl/*.sv)))

.PHONY: fix-synth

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
