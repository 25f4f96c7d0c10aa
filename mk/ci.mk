# continuous integration: lint, every test, the constraint check, the planted
# faults, and both variants synthesized and packed for the device
.PHONY: ci ci-checks ci-constraints ci-implement faults known-misses

ci: ci-checks ci-implement

# make -j starts these in the order given, and a target whose prerequisites
# are still being made waits for the next pass over the whole list. The
# top-level suite is the longest check, and the known misses and planted faults
# run their parts one after another, so they come first.
ci-checks: test-top-all known-misses faults lint test ci-constraints

ci-constraints:
	$(PYTHON) tools/check_constraints.py
	$(PYTHON) tools/pin_count.py --check doc/pins.rst

# its own temporary folder, because the pytest sessions of ci-checks run beside it
ci-implement:
	mkdir -p $(BUILD)/pytest
	$(PYTHON) -m pytest -q -p no:cacheprovider -o console_output_style=classic --basetemp=$(BUILD)/pytest/$@ \
	  tests/impl

FAULT_JOBS ?= 3

faults:
	$(PYTHON) tools/plant_faults.py run --work $(BUILD)/planted --jobs $(FAULT_JOBS)

# verdicts of runs made side by side, listed in the order given. The first
# line of a .result file is pass or fail and the rest is printed; a run
# without a verdict fails, and a failed run shows its FAIL lines or, with
# none, the end of its log.
define list_results
	@status=0; for result in $(1); do \
	  verdict=$$(head -n 1 $$result 2>/dev/null); \
	  if [ -z "$$verdict" ]; then echo "$$result: no verdict"; status=1; continue; fi; \
	  tail -n +2 $$result; \
	  [ "$$verdict" = pass ] && continue; \
	  status=1; log=$${result%.result}.log; \
	  if grep -q '^FAIL' $$log; then grep '^FAIL' $$log | head -5; else tail -20 $$log; fi; \
	done; exit $$status
endef

# known misses: each must still fail, so a fix is noticed and the entry removed
known-misses:
	@if $(MAKE) -s table-control > $(BUILD)/known-table-control.log 2>&1; then \
	  echo "table-control now passes: take it off the known misses"; exit 1; fi
	@for variant in 4x4 2x6; do \
	  $(PYTHON) tools/known_miss.py $(TABLE_BUILD)/sim$$variant/burst-1.log \
	    --fail 'a lane waited [0-9]+ clocks, limit 60' --summary '^control FAILED: 1 failures$$' \
	    --line '^control: 64 messages from [0-9]+ lanes taken' || \
	  { tail -20 $(BUILD)/known-table-control.log; echo "table-control failed otherwise ($$variant)"; exit 1; }; \
	done
	@echo "known miss: table-control, a burst of 64 control messages a lane is not taken within 60 clocks"
	@if $(MAKE) -s pending-lock-wait-full > $(BUILD)/known-pending-lock-wait-full.log 2>&1; then \
	  echo "pending-lock-wait-full now passes: take it off the known misses"; exit 1; fi
	@grep -q "never asked for the lock in one clock" $(BUILD)/known-pending-lock-wait-full.log || \
	  { tail -20 $(BUILD)/known-pending-lock-wait-full.log; echo "pending-lock-wait-full failed otherwise"; exit 1; }
	@echo "known miss: pending-lock-wait-full, the stimulus never has the three machines of the full build ask for the lock in one clock"

# shell testbenches: the clocking model and one port in loopback
test: sim-shell
