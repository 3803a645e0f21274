FIX_SRC := build/fix_src
FIX_PATCH := eco/threshold.patch
FIX_CASES := build/fix_cases
FIX_CROSS := build/fix_cross
FIX_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design_fix.json'))['bench']['plusargs']))")
FIX_RELEASED := $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/*)
FIX_CONFIG := signoff/acq_engine_fix.toml
ECO_FIX_CONFIG := signoff/acq_engine_eco_fix.toml

.PHONY: fix-sources fix-sources-bad fix-cases-check fix-cases-check-bad fix-bench-cross fix-bench-cross-bad \
	fix-sim fix-cross-runs fix-cross-bad-runs fix-function ci-fix

# $(call apply_exactly,FOLDER,LOG): the patch must apply as written, so a dry run first, and any
# fuzz, offset or leftover .orig or .rej refuses the copy
apply_exactly = patch -p1 -d $(1) --dry-run --fuzz=0 --no-backup-if-mismatch < $(FIX_PATCH) > $(2) 2>&1 && \
	! grep -qiE 'fuzz|offset|fail|reversed|garbage|malformed' $(2) && \
	patch -p1 -d $(1) --fuzz=0 --no-backup-if-mismatch < $(FIX_PATCH) >> $(2) 2>&1 && \
	test -z "$$(find $(1) -name '*.orig' -o -name '*.rej')"

# released sources with the threshold change applied
fix-sources: $(FIX_SRC)/applied

$(FIX_SRC)/applied: $(FIX_PATCH) $(FIX_RELEASED)
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)/tests
	cp -r rtl model tb $(FIX_SRC)/
	cp -r tests/cases $(FIX_SRC)/tests/
	rm -rf $(FIX_SRC)/model/__pycache__
	$(call apply_exactly,$(FIX_SRC),build/fix_src.log) || \
		{ cat build/fix_src.log; echo "$(FIX_PATCH) does not apply exactly"; exit 1; }
	grep '^patching file' build/fix_src.log
	touch $@

# the same rule must refuse sources moved by one line, to which the patch applies with an offset
fix-sources-bad:
	rm -rf build/fix_src_bad && mkdir -p build/fix_src_bad/tests
	cp -r rtl model tb build/fix_src_bad/
	cp -r tests/cases build/fix_src_bad/tests/
	sed -i '1i // moved' build/fix_src_bad/rtl/acq_detector.sv
	if $(call apply_exactly,build/fix_src_bad,build/fix_src_bad.log); then \
		echo "a patch applied with an offset was taken"; exit 1; fi
	grep -i offset build/fix_src_bad.log

# the patched cases must be what the patched generator writes
FIX_CASES_COMMITTED ?= $(FIX_SRC)/tests/cases
fix-cases-check: $(FIX_SRC)/applied
	rm -rf $(FIX_CASES) && mkdir -p $(FIX_CASES)
	python3 $(FIX_SRC)/model/cases.py --out $(FIX_CASES) > build/fix_cases.log
	diff -r -x README.md $(FIX_CASES_COMMITTED) $(FIX_CASES)

# and must refuse patched cases whose threshold-0 result says detected; that result stands after
# the file's first line, eight searches of 20 lines, and its own header and three beats
FIX_THRESHOLD_ZERO_LINE := 166

fix-cases-check-bad: $(FIX_SRC)/applied
	rm -rf build/fix_cases_bad && mkdir -p build/fix_cases_bad
	cp -r $(FIX_SRC)/tests/cases build/fix_cases_bad/
	sed -i '$(FIX_THRESHOLD_ZERO_LINE)s/^38/3c/' build/fix_cases_bad/cases/searches.hex
	! cmp -s build/fix_cases_bad/cases/searches.hex $(FIX_SRC)/tests/cases/searches.hex
	if $(MAKE) --no-print-directory fix-cases-check FIX_CASES_COMMITTED=build/fix_cases_bad/cases > build/fix_cases_bad.log 2>&1; then \
		echo "cases with a wrong detected bit were taken"; exit 1; fi
	grep -A2 '^diff.*searches.hex' build/fix_cases_bad.log

# both benches on the other function, each with its own cases: the fixed bench must fail on the
# released RTL in the threshold run and the released bench on the changed RTL in the ring_busy run,
# each on the detected bit alone, and every other run must pass
FIX_EXPECTED_FAIL_fix_on_released := threshold
FIX_EXPECTED_FAIL_released_on_fix := ring_busy

# $(call bench_verdict,LOG,RUN,EXPECTED): pass or fail; a run that printed no count line did not run
bench_verdict = awk -v run=$(2) -v expected=$(3) -v timing="$$(cat $(1:.log=.time) 2>/dev/null)" -f eco/bench_verdict.awk $(1)

# $(call judge_cross,FOLDER,RUNS,FAILING)
define judge_cross
	@echo "verdicts in $(1):"
	@status=0; \
	for run in $(2); do \
		expected=pass; \
		for failing in $(3); do test $$run = $$failing && expected=fail; done; \
		$(call bench_verdict,$(1)/$$run.log,$$run,$$expected) || status=1; \
	done; \
	exit $$status
endef

fix-bench-cross: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory -j6 fix-cross-runs
	$(call judge_cross,$(FIX_CROSS)/fix_on_released,$(FIX_BENCH_RUNS),$(FIX_EXPECTED_FAIL_fix_on_released))
	$(call judge_cross,$(FIX_CROSS)/released_on_fix,$(BENCH_RUNS),$(FIX_EXPECTED_FAIL_released_on_fix))

# the verdict must refuse a run that passes where a failure is expected, one that fails elsewhere
# than in the detected bit, and one that could not start
fix-bench-cross-bad: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory -j3 fix-cross-bad-runs
	@echo "verdicts that must be refused:"
	if $(call bench_verdict,$(FIX_CROSS)/fix_on_fix/threshold.log,threshold,fail); then \
		echo "a passing run was taken as the expected failure"; exit 1; fi
	if $(call bench_verdict,$(FIX_CROSS)/bad/threshold.log,threshold,fail); then \
		echo "a failure in another field was taken as the expected failure"; exit 1; fi
	if $(call bench_verdict,$(FIX_CROSS)/missing/threshold.log,threshold,fail); then \
		echo "a run that did not start was taken as a failure"; exit 1; fi

# the changed function's bench on its RTL, every run
fix-sim: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory -j6 $(foreach r,$(FIX_BENCH_RUNS),$(FIX_CROSS)/fix_on_fix/$(r).log)
	$(call judge_cross,$(FIX_CROSS)/fix_on_fix,$(FIX_BENCH_RUNS),)

fix-cross-runs: $(foreach r,$(FIX_BENCH_RUNS),$(FIX_CROSS)/fix_on_released/$(r).log) \
	$(foreach r,$(BENCH_RUNS),$(FIX_CROSS)/released_on_fix/$(r).log)

fix-cross-bad-runs: $(FIX_CROSS)/fix_on_fix/threshold.log $(FIX_CROSS)/bad/threshold.log $(FIX_CROSS)/missing/threshold.log

# the changed function's own runs and sign-off checks
fix-function: $(FIX_SRC)/applied
	signoff run $(FIX_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/fix_function -j 6

FIX_SIGNOFF_JOBS ?= 8
ci-fix: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory fix-cases-check
	$(MAKE) --no-print-directory fix-sources-bad
	$(MAKE) --no-print-directory fix-cases-check-bad
	$(MAKE) --no-print-directory fix-bench-cross
	$(MAKE) --no-print-directory fix-bench-cross-bad
	signoff validate $(FIX_CONFIG)
	signoff validate $(ECO_FIX_CONFIG)
	signoff run $(FIX_CONFIG) --only lock,design,bench --out build/signoff/ci_fix_function -j $(FIX_SIGNOFF_JOBS)
	signoff run $(ECO_FIX_CONFIG) --only lock,design --out build/signoff/ci_eco_fix_lock
