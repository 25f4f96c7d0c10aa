# top-level testbench: the whole design under Verilator against the reference
# model, one pytest test per case and variant

TOP_PYTEST := $(PYTHON) -m pytest -q -p no:cacheprovider -o console_output_style=classic
TOP_VARIANT = $(if $(VARIANT),$(VARIANT),4x4)
TOP_ANALYZERS = $(if $(filter 2x6,$(TOP_VARIANT)),6,$(if $(filter 4x4,$(TOP_VARIANT)),4,$(error unknown variant $(TOP_VARIANT))))
TOP_RTL = $(shell $(PYTHON) -c "import sys; sys.path.insert(0, 'tests/top'); import bench; print(' '.join(path for path in bench.sources() if path.startswith('rtl/')))")

.PHONY: test-top test-top-all test-top-long test-top-checker top-netlist test-top-netlist test-top-xcheck

test: test-top-checker test-top-all

test-top-checker:
	$(TOP_PYTEST) tests/top/test_checker.py

test-top:
	$(TOP_PYTEST) tests/top/test_top.py -k "$(VARIANT)"

test-top-all:
	$(TOP_PYTEST) tests/top/test_top.py

# the full pending store, several milliseconds of line rate on every tap
test-top-long:
	$(TOP_PYTEST) tests/top/test_top_long.py

# release checks, outside CI: the smoke case on the mapped netlist, and a
# four-state run of the RTL after reset under Icarus
$(BUILD)/top/netlist/%/npb_top_netlist.v: $(TOP_RTL) sim/top/netlist.tcl
	mkdir -p $(@D)
	ANALYZERS=$(if $(filter 2x6,$*),6,4) SOURCES="$(TOP_RTL)" OUT=$(@D) yosys -q -l $(@D)/synth.log -c sim/top/netlist.tcl

top-netlist: $(BUILD)/top/netlist/$(TOP_VARIANT)/npb_top_netlist.v

test-top-netlist: top-netlist
	$(PYTHON) tests/top/runner.py --netlist --limit 7200 $(TOP_VARIANT) flow_hash

test-top-xcheck:
	mkdir -p $(BUILD)/top/xcheck/$(TOP_VARIANT)
	iverilog -g2012 -o $(BUILD)/top/xcheck/$(TOP_VARIANT)/tb_xcheck.vvp -s tb_xcheck -P tb_xcheck.ANALYZERS=$(TOP_ANALYZERS) \
	  $(TOP_RTL) $(sort $(wildcard sim/ecp5/*.sv)) sim/sram/sram_model.sv sim/top/tb_xcheck.sv \
	  > $(BUILD)/top/xcheck/$(TOP_VARIANT)/iverilog.log 2>&1 || { cat $(BUILD)/top/xcheck/$(TOP_VARIANT)/iverilog.log; exit 1; }
	vvp -n $(BUILD)/top/xcheck/$(TOP_VARIANT)/tb_xcheck.vvp | tee $(BUILD)/top/xcheck/$(TOP_VARIANT)/run.log
	grep -q "^PASS" $(BUILD)/top/xcheck/$(TOP_VARIANT)/run.log
