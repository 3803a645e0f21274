# long capture run, past word 2^20, on the RTL and on a copy with the word-number mutant
SIM_LONG_TEST := long_capture
SIM_LONG_MUTANT := tests/mutants/capture_word_bit20.patch
SIM_LONG_DIR := build/sim_long
SIM_LONG_MUTANT_DIR := build/sim_long_mutant

# $(call sim_long,SOURCES,LOG)
sim_long = timeout 900 $(SIMULATOR) $(1) --top acq_engine_tb +test=$(SIM_LONG_TEST) +period_ns=8.333 > $(2) 2>&1

.PHONY: sim-long sim-long-mutant

sim-long:
	mkdir -p $(SIM_LONG_DIR)
	$(call sim_long,$(SIM_SOURCES),$(SIM_LONG_DIR)/$(SIM_LONG_TEST).log) || \
		{ tail -20 $(SIM_LONG_DIR)/$(SIM_LONG_TEST).log; exit 1; }
	grep -q '^BENCH PASS' $(SIM_LONG_DIR)/$(SIM_LONG_TEST).log && ! grep -q 'BENCH FAIL' $(SIM_LONG_DIR)/$(SIM_LONG_TEST).log || \
		{ tail -20 $(SIM_LONG_DIR)/$(SIM_LONG_TEST).log; exit 1; }
	grep '^$(SIM_LONG_TEST):' $(SIM_LONG_DIR)/$(SIM_LONG_TEST).log

# the run must fail on the mutant, and on a wrong FROZEN response rather than a build error or a time-out
sim-long-mutant:
	rm -rf $(SIM_LONG_MUTANT_DIR) && mkdir -p $(SIM_LONG_MUTANT_DIR)
	cp -r rtl $(SIM_LONG_MUTANT_DIR)/rtl
	patch -p1 -d $(SIM_LONG_MUTANT_DIR) < $(SIM_LONG_MUTANT)
	if $(call sim_long,$(patsubst rtl/%,$(SIM_LONG_MUTANT_DIR)/rtl/%,$(SIM_SOURCES)),$(SIM_LONG_MUTANT_DIR)/$(SIM_LONG_TEST).log) && \
		grep -q '^BENCH PASS' $(SIM_LONG_MUTANT_DIR)/$(SIM_LONG_TEST).log; then \
		echo "$(SIM_LONG_TEST) passed with $(SIM_LONG_MUTANT)"; exit 1; fi
	grep -q '^BENCH FAIL' $(SIM_LONG_MUTANT_DIR)/$(SIM_LONG_TEST).log || \
		{ tail -20 $(SIM_LONG_MUTANT_DIR)/$(SIM_LONG_TEST).log; exit 1; }
	grep -E 'ERROR response 2[0-9a-f]{15}, expected 2' $(SIM_LONG_MUTANT_DIR)/$(SIM_LONG_TEST).log || \
		{ tail -20 $(SIM_LONG_MUTANT_DIR)/$(SIM_LONG_TEST).log; exit 1; }
