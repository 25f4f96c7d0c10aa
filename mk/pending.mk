# pending queue manager: lint, unit testbench and out-of-context timing
PENDING_BUILD := $(BUILD)/pending
PENDING_RTL   := rtl/pkg/npb_pkg.sv rtl/core/pending_sram_port.sv rtl/core/pending_copy.sv \
                 rtl/core/pending_manager.sv
PENDING_TB    := sim/pending/tb_pending.sv
PENDING_CASES := $(PENDING_BUILD)/murphi_cases.svh
PENDING_JOBS  ?= 3
PENDING_LINT  := verilator --lint-only -Wall sim/pending/lint.vlt --top-module pending_manager
PENDING_VERILATE := verilator --binary --timing -O2 -j $(PENDING_JOBS) -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
                    -Wno-CASEINCOMPLETE --top-module tb_pending -I$(PENDING_BUILD)

# the 4x4 build has a small pool and log so that both can be filled; the
# 2x6 build has the full sizes
PENDING_SMALL := -GTAPS=4 -GANALYZERS=4 -GQUEUES=64 -GLOG_SIZE=4096
PENDING_FULL  := -GTAPS=2 -GANALYZERS=6 -GQUEUES=45056 -GLOG_SIZE=479232
PENDING_SMALL_TESTS := basic timeout log_full pool_full pacing restart freed_session late_binding flush no_analyzer parity \
                       parity_paths release_order ring lock_wait tail_restart ahead_stale ahead_activated \
                       restart_sweep fresh_queue rebind murphi
PENDING_RESTART_SEEDS := 2 3 4 5
PENDING_FULL_TESTS  := basic timeout pacing restart freed_session late_binding flush flush_tail flush_restart no_analyzer \
                       parity parity_paths release_order rate ring tail_restart ahead_stale ahead_activated \
                       restart_sweep fresh_queue new_keys rebind murphi
PENDING_OOC_SEEDS ?= 1 2 3

.PHONY: pending-lint pending-test pending-test-wrong pending-ooc pending-rate pending-lock-wait-full pending-faults

lint: pending-lint
test: pending-test pending-rate

pending-lint:
	$(PENDING_LINT) -GTAPS=4 -GANALYZERS=4 $(PENDING_RTL)
	$(PENDING_LINT) -GTAPS=2 -GANALYZERS=6 $(PENDING_RTL)

$(PENDING_CASES): sim/pending/murphi_cases.py $(wildcard tests/cases/murphi/*.json)
	@mkdir -p $(@D)
	$(PYTHON) sim/pending/murphi_cases.py tests/cases/murphi $@

$(PENDING_BUILD)/small/Vtb_pending: $(PENDING_RTL) $(PENDING_TB) $(PENDING_CASES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PENDING_VERILATE) $(PENDING_SMALL) -Mdir $(@D) $(PENDING_RTL) $(PENDING_TB) > $(@D)/verilator.log 2>&1 \
	  || { tail -30 $(@D)/verilator.log; exit 1; }

$(PENDING_BUILD)/full/Vtb_pending: $(PENDING_RTL) $(PENDING_TB) $(PENDING_CASES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PENDING_VERILATE) $(PENDING_FULL) -Mdir $(@D) $(PENDING_RTL) $(PENDING_TB) > $(@D)/verilator.log 2>&1 \
	  || { tail -30 $(@D)/verilator.log; exit 1; }

# one test a process, so that a crash names its test, and one target a run,
# so that make -j spreads the runs over the cores
PENDING_RESULTS := $(foreach test,$(PENDING_SMALL_TESTS),$(PENDING_BUILD)/small/$(test)-1.result) \
                   $(foreach seed,$(PENDING_RESTART_SEEDS),$(PENDING_BUILD)/small/restart-$(seed).result) \
                   $(foreach test,$(PENDING_FULL_TESTS),$(PENDING_BUILD)/full/$(test)-1.result)
pending_run_build = $(notdir $(@D))
pending_run_test = $(firstword $(subst -, ,$(notdir $*)))
pending_run_seed = $(lastword $(subst -, ,$(notdir $*)))

.PHONY: $(PENDING_RESULTS)

$(filter $(PENDING_BUILD)/small/%,$(PENDING_RESULTS)): $(PENDING_BUILD)/small/Vtb_pending
$(filter $(PENDING_BUILD)/full/%,$(PENDING_RESULTS)): $(PENDING_BUILD)/full/Vtb_pending

$(PENDING_RESULTS): %.result:
	@rm -f $@
	@timeout 1200 $(@D)/Vtb_pending +only=$(pending_run_test) +verilator+seed+$(pending_run_seed) > $*.log 2>&1; rc=$$?; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $*.log | tail -1); \
	if [ $$rc -eq 0 ] && echo "$$result" | grep -q ' passed, 0 failed'; then verdict=pass; else verdict=fail; fi; \
	{ echo $$verdict; printf '%-5s %-14s seed %s: %s\n' $(pending_run_build) $(pending_run_test) $(pending_run_seed) \
	  "$${result:-no result} (exit $$rc)"; } > $@.tmp
	@mv $@.tmp $@

pending-test: $(PENDING_RESULTS) pending-test-wrong
	$(call list_results,$(PENDING_RESULTS))

# clocks per 64-byte enqueue and per record released, one after the other,
# and the lock held for each frame of the concurrent mix, with the unit
# testbench's SRAM. Every figure must be found and at or below the limit.
PENDING_RATE_LIMIT ?= 60
PENDING_RATE_TESTS := rate rate_mix

pending-rate: $(PENDING_BUILD)/full/Vtb_pending
	@for test in $(PENDING_RATE_TESTS); do \
	  timeout 1200 $(PENDING_BUILD)/full/Vtb_pending +only=$$test > $(PENDING_BUILD)/full/$$test.log 2>&1; rc=$$?; \
	  grep "^$$test:" $(PENDING_BUILD)/full/$$test.log; \
	  if [ $$rc -ne 0 ]; then grep '^FAIL' $(PENDING_BUILD)/full/$$test.log; echo "$$test test failed"; exit 1; fi; \
	done
	@cat $(foreach t,$(PENDING_RATE_TESTS),$(PENDING_BUILD)/full/$(t).log) | awk -v limit=$(PENDING_RATE_LIMIT) \
	  '/^rate: .* enqueues .* clocks each$$/ { enqueue = $$(NF-2); found++ } \
	   /^rate: .* released .* clocks each$$/ { release = $$(NF-2); found++ } \
	   /^rate_mix: lock held .* clocks a frame / { mix = $$4; found++ } \
	   END { if (found != 3) { print "pending-rate: figures not found"; exit 1 } \
	         status = 0; \
	         if (enqueue + 0 > limit) { print "pending-rate: enqueue " enqueue " clocks, above " limit; status = 1 } \
	         if (release + 0 > limit) { print "pending-rate: release " release " clocks, above " limit; status = 1 } \
	         if (mix + 0 > limit) { print "pending-rate: mix " mix " clocks of lock a frame, above " limit; status = 1 } \
	         if (status == 0) print "pending-rate: within " limit " clocks"; \
	         exit status }'

# a testbench that expects the reverse order must fail
pending-test-wrong: $(PENDING_BUILD)/small/Vtb_pending
	@if timeout 600 $(PENDING_BUILD)/small/Vtb_pending +only=basic +break > $(PENDING_BUILD)/small/break.log 2>&1 \
	    || ! grep -q '^FAIL' $(PENDING_BUILD)/small/break.log; \
	then echo "reversed order expectation not caught"; exit 1; else echo "reversed order expectation caught"; fi

# out-of-context place and route at 120 MHz, a third above the core clock.
# The 4x4 build is the default, and the 2x6 build has its own target.
define pending_synth
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log \
	  -p 'read_slang $(PENDING_RTL) --top pending_manager $(1); synth_ecp5 -top pending_manager -json $@; tee -o $(@D)/stat.txt stat'
endef

# seeds run side by side, and the target fails unless every seed passes
define pending_place
	@status=0; \
	for seed in $(PENDING_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(1)/pending_manager.json --out-of-context --freq 120 \
	    --seed $$seed --threads 1 --report $(1)/report-$$seed.json \
	    > $(1)/pnr-$$seed.log 2>&1 & \
	done; wait; \
	for seed in $(PENDING_OOC_SEEDS); do \
	  line=$$(grep -E "Max frequency for clock" $(1)/pnr-$$seed.log | tail -1); \
	  echo "seed $$seed: $${line:-no timing report}"; \
	  echo "$$line" | grep -q 'PASS at' || status=1; \
	done; \
	grep -E "Total LUT4s|Total DFFs|DP16KD" $(1)/pnr-$(firstword $(PENDING_OOC_SEEDS)).log | head -4; \
	exit $$status
endef

.PHONY: pending-ooc-2x6

$(PENDING_BUILD)/ooc/pending_manager.json: $(PENDING_RTL)
	$(call pending_synth,-G TAPS=4 -G ANALYZERS=4)

$(PENDING_BUILD)/ooc-2x6/pending_manager.json: $(PENDING_RTL)
	$(call pending_synth,-G TAPS=2 -G ANALYZERS=6)

pending-ooc: $(PENDING_BUILD)/ooc/pending_manager.json
	$(call pending_place,$(PENDING_BUILD)/ooc)

pending-ooc-2x6: $(PENDING_BUILD)/ooc-2x6/pending_manager.json
	$(call pending_place,$(PENDING_BUILD)/ooc-2x6)

# the lock wait in the full build, where the reads ahead of the lock keep the
# three machines from asking in one clock; a known miss of CI
pending-lock-wait-full: $(PENDING_BUILD)/full/Vtb_pending
	timeout 1200 $(PENDING_BUILD)/full/Vtb_pending +only=lock_wait > $(PENDING_BUILD)/full/lock_wait.log 2>&1; \
	  status=$$?; grep -e '^lock_wait:' -e '^FAIL' $(PENDING_BUILD)/full/lock_wait.log; exit $$status

# made here, because the nested make of known-misses would build it again
# beside this one
known-misses: $(PENDING_BUILD)/full/Vtb_pending

# planted faults of the manager, each built into the small testbench, and the
# cases that must fail on them, by a FAIL line or an assertion of the RTL
# (outside CI)
PENDING_FAULTS := ahead_header:ahead_stale ahead_header:ahead_activated ahead_link:ahead_stale \
                  ahead_link:ahead_activated restart_sweep:restart_sweep fresh_mark:fresh_queue \
                  opening_mark:fresh_queue answer_session:rebind answer_bypass:parity_paths \
                  answer_bypass:tail_restart drain_session:late_binding

$(PENDING_BUILD)/fault-%/Vtb_pending: $(PENDING_RTL) $(PENDING_TB) $(PENDING_CASES) sim/pending/plant_fault.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) sim/pending/plant_fault.py rtl/core/pending_manager.sv $(@D)/pending_manager.sv $*
	$(PENDING_VERILATE) $(PENDING_SMALL) -Mdir $(@D) $(filter-out rtl/core/pending_manager.sv,$(PENDING_RTL)) \
	  $(@D)/pending_manager.sv $(PENDING_TB) > $(@D)/verilator.log 2>&1 || { tail -30 $(@D)/verilator.log; exit 1; }

pending-faults: $(foreach f,$(sort $(foreach e,$(PENDING_FAULTS),$(firstword $(subst :, ,$(e))))),$(PENDING_BUILD)/fault-$(f)/Vtb_pending)
	@status=0; \
	for entry in $(PENDING_FAULTS); do \
	  fault=$${entry%%:*}; test=$${entry#*:}; log=$(PENDING_BUILD)/fault-$$fault/$$test.log; \
	  timeout 1200 $(PENDING_BUILD)/fault-$$fault/Vtb_pending +only=$$test > $$log 2>&1; rc=$$?; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$log | tail -1); \
	  if [ $$rc -ne 0 ] && grep -q -e '^FAIL' -e 'Assertion failed' $$log; then verdict=caught; else verdict="not caught"; status=1; fi; \
	  printf '%-13s %-16s %s: %s (exit %s)\n' $$fault $$test "$$verdict" "$${result:-no result}" $$rc; \
	  grep -e '^FAIL' -e 'Assertion failed' $$log | sed -e 's/ (cycle [0-9]*)//' -e 's/^\[[0-9]*\] //' | sort | uniq -c | sort -rn | head -3; \
	done; exit $$status
