# the workload on the synthesized netlist in poppy's Verilator interface, with a top that brings
# every net out and a harness that counts each net's transitions and high time in the phase windows
POWER_VERILATE := poppy verilate --cc --exe --build -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -O1 -CFLAGS -O1

$(POWER_SIM)/obj/power_bench: $(POWER_SIM)/power_top.sv $(POWER_SIM)/cells.v $(POWER_NETLIST) tb/acq_engine_tb.sv \
		tests/models/sg13g2_slgcp_1.v scripts/power_counts.cpp tools/power_sim.mk
	rm -rf $(POWER_SIM)/obj
	$(POWER_VERILATE) --top-module power_top --prefix Vpower_top -o power_bench --Mdir $(POWER_SIM)/obj \
		$(POWER_SIM)/cells.v $(SRAM_MODELS) tests/models/sg13g2_slgcp_1.v $(POWER_NETLIST) \
		tb/acq_engine_tb.sv $(POWER_SIM)/power_top.sv scripts/power_counts.cpp > $(POWER_SIM)/build.log 2>&1 || \
		{ tail -30 $(POWER_SIM)/build.log; exit 1; }

# the bench reads its cases from tests/cases, so it runs from the top of the tree
$(POWER_SIM)/counts.txt: $(POWER_SIM)/obj/power_bench $(wildcard tests/cases/*.hex)
	timeout 3600 $(POWER_SIM)/obj/power_bench +verilator+seed+1 +test=workload +period_ns=$(POWER_PERIOD) \
		+power_counts=$@.part +power_nets=$$(wc -l < $(POWER_SIM)/nets.txt) > $(POWER_SIM)/run.log 2>&1 || \
		{ tail -20 $(POWER_SIM)/run.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_SIM)/run.log || { tail -20 $(POWER_SIM)/run.log; exit 1; }
	mv $@.part $@
