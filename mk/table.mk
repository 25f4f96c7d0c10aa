# session table engine: lint, unit testbench and out-of-context timing
TABLE_BUILD   := $(BUILD)/table
TABLE_RTL     := rtl/pkg/npb_pkg.sv rtl/core/table_pkg.sv rtl/core/session_store.sv rtl/core/session_map.sv \
                 rtl/core/health_monitor.sv rtl/core/scrubber.sv rtl/core/fragment_table.sv \
                 rtl/core/table_stash.sv rtl/core/table_port.sv rtl/core/table_intake.sv \
                 rtl/core/table_engine.sv
TABLE_TB      := sim/table/tb_table.cpp sim/table/bits.h sim/table/keys.h sim/table/model.h
TABLE_TESTS   := random buckets fragments link flush restart flush_drain flight_full generation_wrap \
                 relocate_two stash_search stash_return parity_guest insert_clocks \
                 binding_clocks
TABLE_SEEDS   ?= 1 2
TABLE_OOC_SEEDS ?= 1 2 3
TABLE_JOBS    ?= 3

.PHONY: table-lint table-test table-control table-ooc table-stash-proof table-icarus

lint: table-lint
test: table-test

table-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module table_engine $(TABLE_RTL)
	yosys -q -p 'read_slang $(TABLE_RTL) --top table_engine'

# the engine under Icarus, compiled as the four-state top-level run compiles it,
# for both variants; any error fails
table-icarus:
	@mkdir -p $(TABLE_BUILD)/icarus
	@status=0; for variant in "4 4" "2 6"; do set -- $$variant; \
	  iverilog -g2012 -s table_engine -P table_engine.TAPS=$$1 -P table_engine.ANALYZERS=$$2 \
	    -o $(TABLE_BUILD)/icarus/table_engine-$$1x$$2.vvp $(TABLE_RTL) > $(TABLE_BUILD)/icarus/iverilog-$$1x$$2.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && [ -s $(TABLE_BUILD)/icarus/table_engine-$$1x$$2.vvp ]; then echo "$$1x$$2 icarus: pass"; \
	  else grep -i 'error' $(TABLE_BUILD)/icarus/iverilog-$$1x$$2.log | head -10; echo "$$1x$$2 icarus: FAIL (exit $$rc)"; status=1; fi; \
	done; exit $$status

# one simulator per variant, with time scaled tenfold (9 clocks a microsecond).
# The 4x4 build keeps the control token period of 600 clocks, so its bursts of
# control messages meet empty buckets; the 2x6 build scales it to 60.
# A test that cannot build or run fails.
$(TABLE_BUILD)/sim4x4/Vtable_engine: $(TABLE_RTL) $(TABLE_TB)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j $(TABLE_JOBS) -O2 -Wno-fatal -Wno-WIDTH --top-module table_engine \
	  -GTAPS=4 -GANALYZERS=4 -GCYCLES_PER_US=9 -GFILTER_CYCLES=90 -GTOKEN_PERIOD=600 \
	  -CFLAGS "-O2 -DTAPS=4 -DANALYZERS=4 -DCYCLES_PER_US=9 -DTOKEN_PERIOD=600 -I$(CURDIR)/sim/table" \
	  -Mdir $(@D) -o Vtable_engine $(TABLE_RTL) sim/table/tb_table.cpp > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

$(TABLE_BUILD)/sim2x6/Vtable_engine: $(TABLE_RTL) $(TABLE_TB)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j $(TABLE_JOBS) -O2 -Wno-fatal -Wno-WIDTH --top-module table_engine \
	  -GTAPS=2 -GANALYZERS=6 -GCYCLES_PER_US=9 -GFILTER_CYCLES=90 -GTOKEN_PERIOD=60 \
	  -CFLAGS "-O2 -DTAPS=2 -DANALYZERS=6 -DCYCLES_PER_US=9 -DTOKEN_PERIOD=60 -I$(CURDIR)/sim/table" \
	  -Mdir $(@D) -o Vtable_engine $(TABLE_RTL) sim/table/tb_table.cpp > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# one target a run, so that make -j spreads the runs over the cores
TABLE_RUNS := $(foreach variant,4x4 2x6,$(foreach test,$(TABLE_TESTS),$(foreach seed,$(TABLE_SEEDS),$(variant)/$(test)-$(seed))) \
                $(variant)/scrub-1 $(variant)/control-1 $(variant)/pending-1)
TABLE_RESULTS := $(foreach run,$(TABLE_RUNS),$(TABLE_BUILD)/sim$(run).result)
TABLE_ARGS_control := +count=2
table_run_variant = $(patsubst sim%,%,$(notdir $(@D)))
table_run_test = $(firstword $(subst -, ,$(notdir $*)))
table_run_seed = $(lastword $(subst -, ,$(notdir $*)))

.PHONY: $(TABLE_RESULTS)

$(filter $(TABLE_BUILD)/sim4x4/%,$(TABLE_RESULTS)): $(TABLE_BUILD)/sim4x4/Vtable_engine
$(filter $(TABLE_BUILD)/sim2x6/%,$(TABLE_RESULTS)): $(TABLE_BUILD)/sim2x6/Vtable_engine

$(TABLE_RESULTS): %.result:
	@rm -f $@
	@timeout 600 $(@D)/Vtable_engine +test=$(table_run_test) +seed=$(table_run_seed) $(TABLE_ARGS_$(table_run_test)) \
	  > $*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] && grep -q ' passed: 0 failures' $*.log; then verdict=pass; else verdict=fail; fi; \
	{ echo $$verdict; printf '%-4s %-10s seed %s: ' $(table_run_variant) $(table_run_test) $(table_run_seed); \
	  if [ $$verdict = pass ]; then echo pass; else echo "FAIL (exit $$rc)"; fi; } > $@.tmp
	@mv $@.tmp $@

# the scrub runs take a minute each, so they start first
table-test: $(filter %/scrub-1.result,$(TABLE_RESULTS)) $(TABLE_RESULTS)
	@if $(TABLE_BUILD)/sim4x4/Vtable_engine +test=random +seed=1 +count=500 +plant=300 \
	    > $(TABLE_BUILD)/sim4x4/plant.log 2>&1 || ! grep -q '^FAIL' $(TABLE_BUILD)/sim4x4/plant.log; \
	then echo "planted wrong decision not caught"; exit 1; else echo "planted wrong decision caught"; fi
	@if $(TABLE_BUILD)/sim4x4/Vtable_engine +test=pending +seed=1 +plant=0 \
	    > $(TABLE_BUILD)/sim4x4/plant-pending.log 2>&1 || ! grep -q '^FAIL' $(TABLE_BUILD)/sim4x4/plant-pending.log; \
	then echo "planted wrong queue not caught"; exit 1; else echo "planted wrong queue caught"; fi
	$(call list_results,$(TABLE_RESULTS))

# a full token bucket of create session requests and responses, back to back
# from every lane; each lane must be taken within 60 clocks. This fails while
# the engine executes a create session request or response in about 94 clocks.
table-control: $(TABLE_BUILD)/sim4x4/Vtable_engine $(TABLE_BUILD)/sim2x6/Vtable_engine
	@status=0; for variant in 4x4 2x6; do \
	  timeout 600 $(TABLE_BUILD)/sim$$variant/Vtable_engine +test=control +seed=1 \
	    > $(TABLE_BUILD)/sim$$variant/burst-1.log 2>&1; rc=$$?; \
	  grep '^control:' $(TABLE_BUILD)/sim$$variant/burst-1.log; \
	  if [ $$rc -eq 0 ] && grep -q ' passed: 0 failures' $(TABLE_BUILD)/sim$$variant/burst-1.log; \
	  then echo "$$variant control burst: pass"; else echo "$$variant control burst: FAIL (exit $$rc)"; status=1; fi; \
	done; exit $$status

# made here, because the nested make of known-misses would build them again
# beside this one
known-misses: $(TABLE_BUILD)/sim4x4/Vtable_engine $(TABLE_BUILD)/sim2x6/Vtable_engine

# out-of-context place and route at 120 MHz, a third above the core clock
$(TABLE_BUILD)/ooc/table_engine.json: $(TABLE_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p 'read_slang $(TABLE_RTL) --top table_engine; synth_ecp5 -top table_engine -json $@'

table-ooc: $(TABLE_BUILD)/ooc/table_engine.json
	@status=0; \
	for seed in $(TABLE_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --out-of-context --freq 120 \
	    --seed $$seed --threads 1 --report $(TABLE_BUILD)/ooc/report-$$seed.json \
	    > $(TABLE_BUILD)/ooc/pnr-$$seed.log 2>&1 & \
	done; wait; \
	for seed in $(TABLE_OOC_SEEDS); do \
	  line=$$(grep -E "Max frequency for clock" $(TABLE_BUILD)/ooc/pnr-$$seed.log | tail -1); \
	  echo "seed $$seed: $${line:-no timing report}"; \
	  echo "$$line" | grep -q 'PASS at' || status=1; \
	done; exit $$status

# the stash against its register-only reference, by induction; a copy with the
# clear input ignored must fail the same proof
table-stash-proof:
	@mkdir -p $(TABLE_BUILD)/proof
	@if STASH_CANDIDATE=rtl/core/table_stash.sv timeout 1200 yosys -q -l $(TABLE_BUILD)/proof/stash.log \
	    -c sim/table/stash_proof.tcl > /dev/null 2>&1 && grep -q 'Induction step proven: SUCCESS' $(TABLE_BUILD)/proof/stash.log; \
	then echo "stash proof: pass"; else echo "stash proof: FAIL"; exit 1; fi
	@sed 's/if (reset || clear) valid\[i\]/if (reset) valid[i]/' rtl/core/table_stash.sv > $(TABLE_BUILD)/proof/planted_stash.sv
	@! cmp -s rtl/core/table_stash.sv $(TABLE_BUILD)/proof/planted_stash.sv || { echo "planted stash fault not applied"; exit 1; }
	@if STASH_CANDIDATE=$(TABLE_BUILD)/proof/planted_stash.sv timeout 1200 yosys -q -l $(TABLE_BUILD)/proof/planted.log \
	    -c sim/table/stash_proof.tcl > /dev/null 2>&1 || ! grep -q 'proof did fail' $(TABLE_BUILD)/proof/planted.log; \
	then echo "planted stash fault not caught"; exit 1; else echo "planted stash fault caught"; fi
