# session map alone, out of context at 120 MHz, in both analyzer counts
REBIND_BUILD     := $(BUILD)/rebind
REBIND_MAP_RTL   ?= rtl/core/session_store.sv rtl/core/session_map.sv
REBIND_RTL       := rtl/pkg/npb_pkg.sv rtl/core/table_pkg.sv $(REBIND_MAP_RTL)
REBIND_ANALYZERS ?= 4 6
REBIND_SEEDS     ?= 1 2 3

.PHONY: rebind-ooc

$(REBIND_BUILD)/ooc/session_map_%.json: $(REBIND_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth_$*.log -p 'read_slang $(REBIND_RTL) --top session_map -G ANALYZERS=$*; synth_ecp5 -top session_map -json $@'

# seeds side by side, one core each, and a run without a timing line fails
rebind-ooc: $(foreach a,$(REBIND_ANALYZERS),$(REBIND_BUILD)/ooc/session_map_$(a).json)
	@status=0; \
	for analyzers in $(REBIND_ANALYZERS); do \
	  for seed in $(REBIND_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(REBIND_BUILD)/ooc/session_map_$$analyzers.json \
	      --out-of-context --freq 120 --seed $$seed --threads 1 \
	      --report $(REBIND_BUILD)/ooc/report_$$analyzers-$$seed.json \
	      > $(REBIND_BUILD)/ooc/pnr_$$analyzers-$$seed.log 2>&1 & \
	  done; wait; \
	  for seed in $(REBIND_SEEDS); do \
	    line=$$(grep -E "Max frequency for clock" $(REBIND_BUILD)/ooc/pnr_$$analyzers-$$seed.log | tail -1); \
	    echo "$$analyzers analyzers, seed $$seed: $${line:-no timing report}"; \
	    echo "$$line" | grep -q 'PASS at' || status=1; \
	  done; \
	done; exit $$status

# rebind pass alone on the simulators of the table engine, with every moved
# session checked against the model. A planted wrong decision must be caught.
REBIND_TEST_COUNT ?= 2000
REBIND_SIM         = $(BUILD)/table

.PHONY: rebind-test

test: rebind-test

rebind-test: $(REBIND_SIM)/sim4x4/Vtable_engine $(REBIND_SIM)/sim2x6/Vtable_engine
	@if timeout 600 $(REBIND_SIM)/sim4x4/Vtable_engine +test=rebind +seed=1 +count=600 +plant=1300 \
	    > $(REBIND_SIM)/sim4x4/rebind-plant.log 2>&1 || ! grep -q '^FAIL' $(REBIND_SIM)/sim4x4/rebind-plant.log; \
	then echo "planted wrong decision not caught"; exit 1; else echo "planted wrong decision caught"; fi
	@status=0; for variant in 4x4 2x6; do \
	  timeout 600 $(REBIND_SIM)/sim$$variant/Vtable_engine +test=rebind +seed=1 +count=$(REBIND_TEST_COUNT) \
	    > $(REBIND_SIM)/sim$$variant/rebind-1.log 2>&1; rc=$$?; \
	  grep '^rebind:' $(REBIND_SIM)/sim$$variant/rebind-1.log; \
	  if [ $$rc -eq 0 ] && grep -q ' passed: 0 failures' $(REBIND_SIM)/sim$$variant/rebind-1.log; \
	  then echo "$$variant rebind: pass"; else echo "$$variant rebind: FAIL (exit $$rc)"; status=1; fi; \
	done; exit $$status
