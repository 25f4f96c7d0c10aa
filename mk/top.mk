# top-level testbench: the whole design under Verilator against the reference
# model, one pytest test per case and variant

TOP_PYTEST := $(PYTHON) -m pytest -q -p no:cacheprovider -o console_output_style=classic

.PHONY: test-top test-top-all test-top-checker

test: test-top-checker test-top-all

test-top-checker:
	$(TOP_PYTEST) tests/top/test_checker.py

test-top:
	$(TOP_PYTEST) tests/top/test_top.py -k "$(VARIANT)"

test-top-all:
	$(TOP_PYTEST) tests/top/test_top.py
