# line coverage of the RTL by the top-level testbench, both variants, every
# CI case; a release check outside CI

COVERAGE_TOP = $(BUILD)/coverage/top
COVERAGE_JOBS = $(if $(NPB_TOP_JOBS),$(NPB_TOP_JOBS),3)
COVERAGE_CASES = $(shell $(PYTHON) -c "import sys; sys.path.insert(0, 'tests/top'); import cases; print(' '.join(cases.CASES))")
COVERAGE_DATA = $(foreach variant,4x4 2x6,$(foreach case,$(COVERAGE_CASES),$(COVERAGE_TOP)/$(variant)/cases/$(case)/coverage.dat))

.PHONY: coverage

# data of an earlier run must never count, so every case directory is removed first
coverage:
	test -n "$(COVERAGE_CASES)"
	mkdir -p $(COVERAGE_TOP)
	rm -rf $(COVERAGE_TOP)/4x4/cases $(COVERAGE_TOP)/2x6/cases $(COVERAGE_TOP)/merged.dat $(COVERAGE_TOP)/coverage.info
	NPB_TOP_BUILD=$(COVERAGE_TOP) NPB_TOP_COVERAGE=1 $(PYTHON) tests/top/runner.py --coverage --jobs $(COVERAGE_JOBS) 4x4 \
	  > $(COVERAGE_TOP)/run-4x4.txt 2>&1; status=$$?; cat $(COVERAGE_TOP)/run-4x4.txt; exit $$status
	NPB_TOP_BUILD=$(COVERAGE_TOP) NPB_TOP_COVERAGE=1 $(PYTHON) tests/top/runner.py --coverage --jobs $(COVERAGE_JOBS) 2x6 \
	  > $(COVERAGE_TOP)/run-2x6.txt 2>&1; status=$$?; cat $(COVERAGE_TOP)/run-2x6.txt; exit $$status
	cmp $(COVERAGE_TOP)/4x4/sources.sha256 $(COVERAGE_TOP)/2x6/sources.sha256 \
	  || { echo "the two variants were built from different sources"; exit 1; }
	verilator_coverage --write $(COVERAGE_TOP)/merged.dat $(COVERAGE_DATA)
	verilator_coverage --write-info $(COVERAGE_TOP)/coverage.info $(COVERAGE_TOP)/merged.dat
	$(PYTHON) tests/top/runner.py --coverage-table $(COVERAGE_TOP)/coverage.info > $(COVERAGE_TOP)/coverage.md
	cat $(COVERAGE_TOP)/coverage.md
