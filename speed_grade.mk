.PHONY: speed-grade-paths speed-grade-paths-bad speed-grade-session

# setup paths of clk at the slow corner that fail or keep less than 0.1 ns, sorted into classes,
# for each layout and cell Liberty (platform or kit) in a session of its own. A layout NAME is
# read from SPEED_GRADE_DEF_NAME with the parasitics in SPEED_GRADE_SPEF_NAME, or with the
# placement estimate where that is empty, under SPEED_GRADE_SDC_NAME; SPEED_GRADE_PINS_NAME may
# name a sign-off run's effective constraints, whose port reference pins then replace the ones
# that the constraints choose. SPEED_GRADE_LAYOUTS=placed times a placed layout instead, the one
# in SPEED_GRADE_PLACED, and base_120 is the released base under the 120 MHz constraints with
# sign-off's reference pins, to hold the worst slack against sign-off's. Sessions run in the
# timer that sign-off runs; SPEED_GRADE_TIMER='$(TIMING)' times a placed layout in the flow's own.
SPEED_GRADE := build/speed_grade
SPEED_GRADE_LAYOUTS ?= base eco
SPEED_GRADE_CELLS ?= platform kit
SPEED_GRADE_TIMER ?= openroad -no_splash -threads 2 -exit
SPEED_GRADE_FLOW ?= build/flow
SPEED_GRADE_ECO ?= build/eco
SPEED_GRADE_SIGNOFF ?= build/signoff
SPEED_GRADE_PLACED ?= build/flow130/placed.def

SPEED_GRADE_DEF_base ?= $(SPEED_GRADE_FLOW)/final.def
SPEED_GRADE_SPEF_base ?= $(SPEED_GRADE_SIGNOFF)/acq_engine/parasitics/slow_1p08V_125C.spef
SPEED_GRADE_SDC_base ?= flow/acq_engine_130.func.sdc
SPEED_GRADE_DEF_eco ?= $(SPEED_GRADE_ECO)/final.def
SPEED_GRADE_SPEF_eco ?= $(SPEED_GRADE_SIGNOFF)/acq_engine_eco/parasitics/slow_1p08V_125C.spef
SPEED_GRADE_SDC_eco ?= flow/acq_engine_130_eco.func.sdc
SPEED_GRADE_DEF_placed ?= $(SPEED_GRADE_PLACED)
SPEED_GRADE_SDC_placed ?= flow/acq_engine_130.func.sdc
SPEED_GRADE_DEF_base_120 ?= $(SPEED_GRADE_DEF_base)
SPEED_GRADE_SPEF_base_120 ?= $(SPEED_GRADE_SPEF_base)
SPEED_GRADE_SDC_base_120 ?= flow/acq_engine.func.sdc
SPEED_GRADE_PINS_base_120 ?= $(SPEED_GRADE_SIGNOFF)/acq_engine/timing/func/slow_1p08V_125C/effective.sdc

speed_grade_reports = $(foreach c,$(SPEED_GRADE_CELLS),$(foreach l,$(SPEED_GRADE_LAYOUTS),$(SPEED_GRADE)/$(c)/$(l).txt))
speed_grade_table = python3 scripts/speed_grade_table.py
SPEED_GRADE_TABLE ?= $(SPEED_GRADE)/tables.rst

# each session runs on every call, since the same report name may stand for another layout file
$(SPEED_GRADE)/%.txt: speed-grade-session
	mkdir -p $(@D)
	GRADE_LAYOUT=$(notdir $*) GRADE_CELLS=$(patsubst %/,%,$(dir $*)) GRADE_DEF=$(SPEED_GRADE_DEF_$(notdir $*)) \
		GRADE_SPEF=$(SPEED_GRADE_SPEF_$(notdir $*)) GRADE_SDC=$(SPEED_GRADE_SDC_$(notdir $*)) \
		GRADE_PINS=$(SPEED_GRADE_PINS_$(notdir $*)) GRADE_REPORT=$@ \
		$(SPEED_GRADE_TIMER) scripts/speed_grade_paths.tcl > $(@:.txt=.log) 2>&1 || { rm -f $@; tail -20 $(@:.txt=.log); exit 1; }

speed-grade-paths: $(speed_grade_reports)
	$(speed_grade_table) --paths $^ > $(SPEED_GRADE_TABLE); status=$$?; cat $(SPEED_GRADE_TABLE); exit $$status

# the table must refuse a report without one of its endpoint lines, without a class line, with an
# endpoint of an unknown class or a line it cannot read, and a missing report, each for its own
# reason; a good report passes
SPEED_GRADE_BAD := $(SPEED_GRADE)/bad
SPEED_GRADE_GOOD := $(SPEED_GRADE)/platform/base.txt
speed-grade-paths-bad: $(SPEED_GRADE_GOOD)
	rm -rf $(SPEED_GRADE_BAD) && mkdir -p $(SPEED_GRADE_BAD)
	grep -q '^endpoint ' $(SPEED_GRADE_GOOD) || { echo "$(SPEED_GRADE_GOOD) lists no endpoint to remove"; exit 1; }
	$(speed_grade_table) $(SPEED_GRADE_GOOD) > $(SPEED_GRADE_BAD)/good.log 2>&1 || \
		{ cat $(SPEED_GRADE_BAD)/good.log; echo "the table refused a good report"; exit 1; }
	sed '0,/^endpoint /{/^endpoint /d}' $(SPEED_GRADE_GOOD) > $(SPEED_GRADE_BAD)/no_endpoint.txt
	sed '/^class resampler /d' $(SPEED_GRADE_GOOD) > $(SPEED_GRADE_BAD)/no_class.txt
	sed '0,/^endpoint [a-z0-9_]* /s//endpoint register_file /' $(SPEED_GRADE_GOOD) > $(SPEED_GRADE_BAD)/unknown_class.txt
	sed 's/^\(worst setup design [-0-9.]*\) ns/\1 ps/' $(SPEED_GRADE_GOOD) > $(SPEED_GRADE_BAD)/unread.txt
	for case in no_endpoint no_class unknown_class unread missing; do \
		if $(speed_grade_table) $(SPEED_GRADE_BAD)/$$case.txt > $(SPEED_GRADE_BAD)/$$case.log 2>&1; then \
			cat $(SPEED_GRADE_BAD)/$$case.log; echo "the table passed the $$case report"; exit 1; fi; \
	done
	grep 'problem: .*/no_endpoint.txt: class [a-z0-9_]* counts [0-9]* below 0 and [0-9]* below 0.1, its endpoint lines' \
		$(SPEED_GRADE_BAD)/no_endpoint.log
	grep 'problem: .*/no_class.txt: no class line of resampler' $(SPEED_GRADE_BAD)/no_class.log
	grep 'problem: .*/unknown_class.txt: endpoint of an unknown class register_file' $(SPEED_GRADE_BAD)/unknown_class.log
	grep 'problem: .*/unread.txt:[0-9]*: unread line: worst setup design [-0-9.]* ps' $(SPEED_GRADE_BAD)/unread.log
	grep 'problem: .*/missing.txt: missing' $(SPEED_GRADE_BAD)/missing.log

# the least period of clk at which each grade revision meets setup at the slow corner with each
# cell Liberty, on sign-off's parasitics and reference pins; each candidate period is timed
# afresh, since the port budgets are shares of the period and move by less than it
FASTEST_CLOCK := build/fastest_clock
FASTEST_SIGNOFF ?= build/signoff
fastest_clock = python3 scripts/fastest_clock.py --label $(1) --layout $(2)/final.def \
	--parasitics $(FASTEST_SIGNOFF)/$(1)/parasitics/slow_1p08V_125C.spef --constraints $(3) \
	--pins $(FASTEST_SIGNOFF)/$(1)/timing/func/slow_1p08V_125C/effective.sdc --cells $(4) --out $(FASTEST_CLOCK)/$(1)/$(4) \
	> $(FASTEST_CLOCK)/$(1)_$(4).log 2>&1

.PHONY: fastest-clock fastest-clock-bad
fastest-clock:
	rm -rf $(FASTEST_CLOCK) && mkdir -p $(FASTEST_CLOCK)
	status=0; pids=""; \
	for cells in platform kit; do \
		$(call fastest_clock,acq_engine_130,$(GRADE_BUILD),flow/acq_engine.func.sdc,$$cells) & pids="$$pids $$!"; \
		$(call fastest_clock,acq_engine_130_eco,$(GRADE_ECO_BUILD),flow/acq_engine_eco.func.sdc,$$cells) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(FASTEST_CLOCK)/*.log; do cat $$log; done; \
	exit $$status

# the search must stop on parasitics that are not there
fastest-clock-bad:
	mkdir -p $(FASTEST_CLOCK)/bad
	if python3 scripts/fastest_clock.py --label acq_engine_130 --layout $(GRADE_BUILD)/final.def \
		--parasitics $(FASTEST_CLOCK)/bad/none.spef --constraints flow/acq_engine.func.sdc --out $(FASTEST_CLOCK)/bad \
		> $(FASTEST_CLOCK)/bad/search.log 2>&1; then echo "the search ran without parasitics"; exit 1; fi
	grep 'FASTEST CLOCK FAIL: no .*none.spef' $(FASTEST_CLOCK)/bad/search.log
