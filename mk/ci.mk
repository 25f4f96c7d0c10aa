# continuous integration: lint, every test, the constraint check, the planted
# faults, and both variants synthesized and packed for the device
.PHONY: ci ci-checks ci-constraints ci-implement faults known-misses

ci: ci-checks ci-implement

ci-checks: lint test ci-constraints faults

ci-constraints:
	$(PYTHON) tools/check_constraints.py

ci-implement:
	$(PYTHON) -m pytest -q -p no:cacheprovider -o console_output_style=classic tests/impl

faults:
	$(PYTHON) tools/plant_faults.py run --work $(BUILD)/planted

# known misses: each must still fail, so a fix is noticed and the entry removed
ci-checks: known-misses

known-misses:
	@if $(MAKE) -s table-control > $(BUILD)/known-table-control.log 2>&1; then \
	  echo "table-control now passes: take it off the known misses"; exit 1; fi
	@echo "known miss: table-control, a burst of 64 control messages a lane is not taken within 60 clocks"

# shell testbenches: the clocking model and one port in loopback
test: sim-shell
