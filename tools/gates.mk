# clock-gated RTL against the released RTL with the later mends of its function, with every clock
# gate read as the load enable of its registers and scan_en held at 0
GATES_BUILD := build/gates
GATES_RELEASE := 79a0333
GATES_MUTANTS := cm_output_entry_without_result sram_512x64_without_wdata
GATES_INPUTS := tools/gates.yaml tools/gates_rtl.yaml tools/gates_report.py tools/fix_synth.tcl tools/synth.tcl \
	flow/settings.tcl flow/acq_engine.func.sdc

.PHONY: equivalence-gates equivalence-gates-fix equivalence-gates-bad

# a patch that must apply without fuzz or offset: $(call gates_apply_patch,FOLDER,PATCH,LOG)
gates_apply_patch = patch -p1 -d $(1) --dry-run --fuzz=0 --no-backup-if-mismatch < $(2) > $(3) 2>&1 && \
	! grep -qiE 'fuzz|offset|fail|reversed|garbage|malformed' $(3) && \
	patch -p1 -d $(1) --fuzz=0 --no-backup-if-mismatch < $(2) >> $(3) 2>&1 && \
	test -z "$$(find $(1) -name '*.orig' -o -name '*.rej')"

# mends of the RTL's function made after the released RTL: each commit's own RTL diff is carried
# onto the released RTL, so that the proofs compare the clock gates alone. f638a21 keeps the
# capture unit's last_word_q through a sample-clock reset.
GATES_MENDS := f638a21
GATES_MEND_PATCHES := $(foreach m,$(GATES_MENDS),$(GATES_BUILD)/mend_$(m).patch)
$(GATES_BUILD)/mend_%.patch:
	mkdir -p $(@D)
	git diff $*^ $* -- rtl > $@
	test -s $@ || { echo "commit $* changes no RTL"; rm -f $@; exit 1; }

# released RTL from git with the mends: $(call gates_released,FOLDER)
gates_released = rm -rf $(1) && mkdir -p $(1) && git archive $(GATES_RELEASE) rtl | tar -x -C $(1) && \
	$(foreach m,$(GATES_MENDS),{ $(call gates_apply_patch,$(1),$(GATES_BUILD)/mend_$(m).patch,$(1)/mend_$(m).log) || \
		{ cat $(1)/mend_$(m).log; echo "the mend of commit $(m) does not apply exactly to $(GATES_RELEASE)"; exit 1; }; } && \
		grep '^patching file' $(1)/mend_$(m).log &&) true

# the threshold patch's RTL part alone, since its bench and model parts are written against the
# later bench; it must apply without fuzz or offset: $(call gates_apply,FOLDER,LOG)
GATES_FIX_PATCH := $(GATES_BUILD)/threshold_rtl.patch
gates_apply = $(call gates_apply_patch,$(1),$(GATES_FIX_PATCH),$(2))

$(GATES_FIX_PATCH): $(FIX_PATCH)
	mkdir -p $(@D)
	awk '/^(diff |--- )/ { keep = ($$0 ~ / a\/rtl\//) } keep' $(FIX_PATCH) > $@
	test "$$(grep -c '^+++ ' $@)" = 1 && grep -q '^+++ b/rtl/acq_detector.sv' $@ || \
		{ echo "the RTL part of $(FIX_PATCH) touches more than rtl/acq_detector.sv"; rm -f $@; exit 1; }

# slow corner views
gates_libraries = cp $(firstword $(SLOW_LIBS)) $(1)/cells.lib && \
	$(foreach m,$(SRAM_CELLS),cp $(call macro_lib,$(m)) $(1)/$(m).lib &&) true

# paired job: $(call gates_paired,JOB_FOLDER,RELEASED_NETLIST,GATED_NETLIST)
define gates_paired
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/released.v
	cp $(3) $(1)/in/gated.v
	$(call gates_libraries,$(1)/in)
	cp tools/gates.yaml $(1)/job.yaml
	cd "$$(realpath $(1))" && { timeout 1000 $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
endef

# job against the released RTL: $(call gates_rtl,FOLDER,JOB,SYNTHESIS)
define gates_rtl
	rm -rf $(1)/$(2) && mkdir -p $(1)/$(2)/in
	$(SYNTHESIS) ref --top acq_engine $(foreach l,$(SLOW_LIBS),--lib $(l)) -o $(1)/$(2)/in/ref.v \
		--findings $(1)/$(2)/in/ref.findings $$(ls $(1)/released/rtl/*_pkg.sv) \
		$$(ls $(1)/released/rtl/*.sv | grep -v '_pkg\.sv$$') > $(1)/$(2)/ref.log 2>&1 || \
		{ tail -20 $(1)/$(2)/ref.log; exit 1; }
	cp $(1)/$(3)/synth.v $(1)/$(2)/in/netlist.v
	cp -r $(1)/$(3)/stages $(1)/$(2)/in/stages
	$(call gates_libraries,$(1)/$(2)/in)
	cp tools/gates_rtl.yaml $(1)/$(2)/job.yaml
	if grep -q '^x' $(1)/$(2)/in/ref.findings; then \
		sed -i 's/^golden_x: free/golden_x: dont_care/' $(1)/$(2)/job.yaml; fi
	cd "$$(realpath $(1)/$(2))" && { timeout 1900 $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
endef

# synthesis: $(call gates_synthesis,RTL_DIR,OUT_DIR)
gates_synthesis = rm -rf $(2) && mkdir -p $(2)/logs && \
	$(SYNTHESIS) tools/fix_synth.tcl $(2) $(1) $(TAPS) > $(2)/logs/synth.log 2>&1 || \
	{ tail -30 $(2)/logs/synth.log; exit 1; }

# jobs against the released RTL, two at a time
$(GATES_BUILD)/%/rtl/exit_code:
	$(call gates_rtl,$(GATES_BUILD)/$*,rtl,gated_synth)

$(GATES_BUILD)/%/released_rtl/exit_code:
	$(call gates_rtl,$(GATES_BUILD)/$*,released_rtl,released_synth)

# both synthesis runs and the three jobs: $(call gates_proof,FOLDER,GATED_RTL)
define gates_proof
	$(fix_script_check)
	$(call gates_synthesis,$(1)/released/rtl,$(1)/released_synth)
	$(call gates_synthesis,$(2),$(1)/gated_synth)
	grep -h 'FLOW-040' $(1)/released_synth/logs/synth.log $(1)/gated_synth/logs/synth.log
	$(call gates_paired,$(1)/paired,$(1)/released_synth/synth.v,$(1)/gated_synth/synth.v)
	rm -rf $(1)/rtl $(1)/released_rtl
	$(MAKE) --no-print-directory -j2 $(1)/rtl/exit_code $(1)/released_rtl/exit_code
	status=0; \
	python3 tools/gates_report.py $(1)/paired strict || status=1; \
	python3 tools/gates_report.py $(1)/rtl replace || status=1; \
	python3 tools/gates_report.py $(1)/released_rtl replace || status=1; \
	exit $$status
endef

# clock-gated RTL of this tree
equivalence-gates: $(GATES_INPUTS) $(GATES_MEND_PATCHES) $(RTL_FILES)
	$(call gates_released,$(GATES_BUILD)/base/released)
	$(call gates_proof,$(GATES_BUILD)/base,rtl)

# both sides with the threshold patch, the gated side as fix-sources applies it to this tree
equivalence-gates-fix: $(GATES_INPUTS) $(GATES_MEND_PATCHES) $(GATES_FIX_PATCH) $(FIX_SRC)/applied
	$(call gates_released,$(GATES_BUILD)/fix/released)
	$(call gates_apply,$(GATES_BUILD)/fix/released,$(GATES_BUILD)/fix/released.log) || \
		{ cat $(GATES_BUILD)/fix/released.log; echo "the threshold patch does not apply exactly to $(GATES_RELEASE)"; exit 1; }
	grep '^patching file' $(GATES_BUILD)/fix/released.log
	$(call gates_proof,$(GATES_BUILD)/fix,$(FIX_SRC)/rtl)

# a mutant of the gated RTL, whose paired job must differ at registers of the pattern alone:
# $(call gates_mutant,NAME,PATTERN)
define gates_mutant
	rm -rf $(GATES_BUILD)/bad/$(1) && mkdir -p $(GATES_BUILD)/bad/$(1) && cp -r rtl $(GATES_BUILD)/bad/$(1)/rtl
	patch -p1 -d $(GATES_BUILD)/bad/$(1) < tests/mutants/$(1).patch
	$(call gates_synthesis,$(GATES_BUILD)/bad/$(1)/rtl,$(GATES_BUILD)/bad/$(1)/gated_synth)
	$(call gates_paired,$(GATES_BUILD)/bad/$(1)/paired,$(GATES_BUILD)/bad/released_synth/synth.v,$(GATES_BUILD)/bad/$(1)/gated_synth/synth.v)
	python3 tools/gates_report.py $(GATES_BUILD)/bad/$(1)/paired strict --differs '$(2)'
endef

# the queue entries' gate without the result's write and the wrappers' gate without the write
# data must each fail the paired job, with exit 1; exit 2 is no failure seen
equivalence-gates-bad: $(GATES_INPUTS) $(GATES_MEND_PATCHES) $(foreach m,$(GATES_MUTANTS),tests/mutants/$(m).patch) $(RTL_FILES)
	$(call gates_released,$(GATES_BUILD)/bad/released)
	$(fix_script_check)
	$(call gates_synthesis,$(GATES_BUILD)/bad/released/rtl,$(GATES_BUILD)/bad/released_synth)
	$(call gates_mutant,cm_output_entry_without_result,^u_cm_port\.u_output\.entry_q\[)
	$(call gates_mutant,sram_512x64_without_wdata,\.u_(bank|code|sram)\.wdata_q\[)
