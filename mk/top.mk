# top-level testbench: the whole design under Verilator against the reference
# model, one pytest test per case and variant

TOP_PYTEST := $(PYTHON) -m pytest -q -p no:cacheprovider -o console_output_style=classic
TOP_VARIANT = $(if $(VARIANT),$(VARIANT),4x4)
TOP_ANALYZERS = $(if $(filter 2x6,$(TOP_VARIANT)),6,$(if $(filter 4x4,$(TOP_VARIANT)),4,$(error unknown variant $(TOP_VARIANT))))
TOP_RTL = $(shell $(PYTHON) -c "import sys; sys.path.insert(0, 'tests/top'); import bench; print(' '.join(path for path in bench.sources() if path.startswith('rtl/')))")

.PHONY: test-top test-top-all test-top-long test-top-checker top-netlist test-top-netlist test-top-xcheck top-icarus \
  test-top-xcheck-fault test-dp16kd

test: test-top-checker test-top-all

# a folder of its own for the checker's temporary logs, because other pytest
# sessions run beside it
test-top-checker:
	mkdir -p $(BUILD)/pytest
	$(TOP_PYTEST) --basetemp=$(BUILD)/pytest/$@ tests/top/test_checker.py tests/top/test_table_reach.py

test-top:
	$(TOP_PYTEST) tests/top/test_top.py -k "$(VARIANT)"

test-top-all:
	$(TOP_PYTEST) tests/top/test_top.py

# the full pending store and the full-length rate cases of a release
test-top-long:
	$(TOP_PYTEST) tests/top/test_top_long.py

# release checks, outside CI: the smoke cases on the mapped netlist, and a
# four-state run of the RTL after reset under Icarus
$(BUILD)/top/netlist/%/npb_top_netlist.v: $(TOP_RTL) sim/top/netlist.tcl
	mkdir -p $(@D)
	ANALYZERS=$(if $(filter 2x6,$*),6,4) SOURCES="$(TOP_RTL)" OUT=$(@D) yosys -q -l $(@D)/synth.log -c sim/top/netlist.tcl

top-netlist: $(BUILD)/top/netlist/$(TOP_VARIANT)/npb_top_netlist.v

test-top-netlist: top-netlist test-dp16kd
	NPB_TOP_BUILD=$(BUILD)/top $(PYTHON) tests/top/runner.py --netlist --limit 7200 $(TOP_VARIANT) flow_hash \
	  release_after_flush

# the block RAM and multiplier models of the netlist run against an array of
# words and against products, and again with expectations that ignore the
# byte enables, the reads that meet a write of the other port or the operand
# signs, each of which must fail
DP16KD_TB = $(BUILD)/top/dp16kd/Vtb_dp16kd

$(DP16KD_TB): sim/top/tb_dp16kd.sv sim/ecp5/DP16KD.sv sim/ecp5/MULT18X18D.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module tb_dp16kd \
	  -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { cat $(@D)/verilator.log; exit 1; }

test-dp16kd: $(DP16KD_TB)
	$(DP16KD_TB) > $(<D)/run.log 2>&1; status=$$?; grep -e PASS -e FAIL $(<D)/run.log; exit $$status
	if $(DP16KD_TB) +break_enables > $(<D)/break.log 2>&1; then echo "the block RAM test passed a wrong expectation"; exit 1; fi
	grep -q "FAIL: .* reads or products differ" $(<D)/break.log
	if $(DP16KD_TB) +break_collisions > $(<D)/break_collisions.log 2>&1; then \
	  echo "the block RAM test passed reads that met a write"; exit 1; fi
	grep -q "FAIL: .* reads or products differ" $(<D)/break_collisions.log
	if $(DP16KD_TB) +break_signs > $(<D)/break_signs.log 2>&1; then \
	  echo "the multiplier test passed unsigned products of signed operands"; exit 1; fi
	grep -q "FAIL: .* reads or products differ" $(<D)/break_signs.log

XCHECK = $(BUILD)/top/xcheck/$(TOP_VARIANT)
XCHECK_SOURCES = $(TOP_RTL) $(sort $(wildcard sim/ecp5/*.sv)) sim/sram/sram_model.sv sim/top/tb_xcheck.sv
XCHECK_COMPILE = iverilog -g2012 -s tb_xcheck -P tb_xcheck.ANALYZERS=$(TOP_ANALYZERS)

# the four-state run's compile alone, in CI with the lint, so that a construct
# that Icarus rejects is found before a release
lint: top-icarus

top-icarus:
	mkdir -p $(XCHECK)
	$(XCHECK_COMPILE) -o $(XCHECK)/tb_xcheck.vvp $(XCHECK_SOURCES) > $(XCHECK)/iverilog.log 2>&1 \
	  || { cat $(XCHECK)/iverilog.log; exit 1; }

test-top-xcheck:
	mkdir -p $(XCHECK)
	$(XCHECK_COMPILE) -o $(XCHECK)/tb_xcheck.vvp $(XCHECK_SOURCES) > $(XCHECK)/iverilog.log 2>&1 \
	  || { cat $(XCHECK)/iverilog.log; exit 1; }
	vvp -n $(XCHECK)/tb_xcheck.vvp > $(XCHECK)/run.log 2>&1; status=$$?; cat $(XCHECK)/run.log; exit $$status
	grep -q "^PASS" $(XCHECK)/run.log

# the same run with the reset of the port LED counters taken out, which must fail
XCHECK_FAULT = $(XCHECK)/fault

test-top-xcheck-fault:
	mkdir -p $(XCHECK_FAULT)
	sed "/^ *blink\[p\] *<= '0;/d" rtl/shell/shell_status.sv > $(XCHECK_FAULT)/shell_status.sv
	! cmp -s rtl/shell/shell_status.sv $(XCHECK_FAULT)/shell_status.sv
	$(XCHECK_COMPILE) -o $(XCHECK_FAULT)/tb_xcheck.vvp $(filter-out rtl/shell/shell_status.sv,$(XCHECK_SOURCES)) \
	  $(XCHECK_FAULT)/shell_status.sv > $(XCHECK_FAULT)/iverilog.log 2>&1 || { cat $(XCHECK_FAULT)/iverilog.log; exit 1; }
	if vvp -n $(XCHECK_FAULT)/tb_xcheck.vvp > $(XCHECK_FAULT)/run.log 2>&1; then \
	  cat $(XCHECK_FAULT)/run.log; echo "the unknown port LED was not found"; exit 1; fi
	grep "unknown control output" $(XCHECK_FAULT)/run.log | head -3
	grep -q "unknown control output.* port_led_n" $(XCHECK_FAULT)/run.log
