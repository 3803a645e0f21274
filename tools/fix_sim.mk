# bench runs of the threshold change in the simulator; each bench reads the cases of its own tree
FIX_RTL_FILES := $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(RTL_FILES))
FIX_BENCH := $(FIX_SRC)/tb/acq_engine_tb.sv

# $(call fix_bench_run,RTL,BENCH,RUN,LOG): the log's .time file holds the seconds and the exit
# status, and the verdict reads the log, so the status is not taken here
define fix_bench_run
	@mkdir -p $(dir $(4))
	@echo "bench run $(3): $(4)"
	@start=$$(date +%s.%N); \
	timeout 300 $(SIMULATOR) +define+FUNCTIONAL $(SRAM_MODELS) tests/models/sg13g2_slgcp_1.v $(1) $(2) \
		--top acq_engine_tb +test=$(3) +period_ns=8.333 > $(4) 2>&1; status=$$?; \
	echo "$$start $$(date +%s.%N) $$status" | awk '{ printf "%.1f %d\n", $$2 - $$1, $$3 }' > $(4:.log=.time)
endef

$(FIX_CROSS)/fix_on_fix/%.log: $(FIX_SRC)/applied
	$(call fix_bench_run,$(FIX_RTL_FILES),$(FIX_BENCH),$*,$@)

$(FIX_CROSS)/fix_on_released/%.log: $(FIX_SRC)/applied $(RTL_FILES)
	$(call fix_bench_run,$(RTL_FILES),$(FIX_BENCH),$*,$@)

$(FIX_CROSS)/released_on_fix/%.log: $(FIX_SRC)/applied tb/acq_engine_tb.sv $(wildcard tests/cases/*.hex)
	$(call fix_bench_run,$(FIX_RTL_FILES),tb/acq_engine_tb.sv,$*,$@)

# the fixed bench on its own RTL, with the threshold-0 result's ratio changed in a copy of its cases
$(FIX_CROSS)/bad/threshold.log: $(FIX_SRC)/applied
	rm -rf $(FIX_CROSS)/bad_src && mkdir -p $(FIX_CROSS)/bad_src/tests
	cp -r $(FIX_SRC)/tb $(FIX_CROSS)/bad_src/
	cp -r $(FIX_SRC)/tests/cases $(FIX_CROSS)/bad_src/tests/
	sed -i '$(FIX_THRESHOLD_ZERO_LINE)s/5$$/6/' $(FIX_CROSS)/bad_src/tests/cases/searches.hex
	! cmp -s $(FIX_CROSS)/bad_src/tests/cases/searches.hex $(FIX_SRC)/tests/cases/searches.hex
	$(call fix_bench_run,$(FIX_RTL_FILES),$(FIX_CROSS)/bad_src/tb/acq_engine_tb.sv,threshold,$@)

# a run that cannot start, since one RTL file is missing
$(FIX_CROSS)/missing/threshold.log: $(FIX_SRC)/applied
	$(call fix_bench_run,$(filter-out %/acq_detector.sv,$(FIX_RTL_FILES)) $(FIX_CROSS)/missing/acq_detector.sv,$(FIX_BENCH),threshold,$@)
