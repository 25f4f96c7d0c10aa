# sram controller and host port: lint, unit testbenches, planted faults,
# out-of-context timing and the i/o register placement check

SRAM_BUILD := $(BUILD)/sram
SRAM_PKG := rtl/pkg/npb_pkg.sv
SRAM_RTL := rtl/shell/sram_reset_bridge.sv rtl/shell/sram_async_fifo.sv rtl/shell/sram_controller.sv
HOST_RTL := rtl/shell/host_port.sv
SRAM_LINT_CONFIG := sim/sram/lint.vlt
SRAM_TB := sim/sram/sram_model.sv sim/sram/sram_controller_tb.sv
RATE_TB := sim/sram/sram_model.sv sim/sram/sram_rate_tb.sv
HOST_TB := sim/sram/host_port_tb.sv

SRAM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wall -j 3
SRAM_NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8

.PHONY: sram-lint sram-test sram-rate sram-mutants sram-ooc sram-io sram-io-fault host-test host-mutants host-ooc

lint: sram-lint
test: sram-test sram-rate host-test sram-mutants host-mutants
implement: sram-ooc sram-io sram-io-fault host-ooc

sram-lint:
	verilator --lint-only -Wall $(SRAM_LINT_CONFIG) $(SRAM_PKG) $(SRAM_RTL) --top-module sram_controller
	verilator --lint-only -Wall $(SRAM_LINT_CONFIG) $(SRAM_PKG) $(HOST_RTL) --top-module host_port
	verilator --lint-only -Wall $(SRAM_LINT_CONFIG) $(SRAM_PKG) $(SRAM_RTL) sim/sram/sram_io_check.sv --top-module sram_io_check
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(SRAM_LINT_CONFIG) $(SRAM_PKG) $(SRAM_RTL) $(SRAM_TB) --top-module sram_controller_tb
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(SRAM_LINT_CONFIG) $(SRAM_PKG) $(SRAM_RTL) $(RATE_TB) --top-module sram_rate_tb
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(SRAM_LINT_CONFIG) $(SRAM_PKG) $(HOST_RTL) $(HOST_TB) --top-module host_port_tb
	verilator --lint-only -Wall --no-timing -Wno-STMTDLY -Wno-ASSIGNDLY $(SRAM_LINT_CONFIG) sim/sram/sram_model.sv --top-module sram_model

# The last lint run checks that the model also builds without timing, where
# dropping its delays is intended, so the two delay warnings are waived.

# controller with the forwarded clock at the budget phase and the model's
# clock-to-output delay, again with both at zero, and once under icarus
sram-test:
	mkdir -p $(SRAM_BUILD)/timed $(SRAM_BUILD)/zero $(SRAM_BUILD)/icarus
	$(SRAM_VERILATOR) $(SRAM_LINT_CONFIG) --top-module sram_controller_tb -Mdir $(SRAM_BUILD)/timed \
	  $(SRAM_PKG) $(SRAM_RTL) $(SRAM_TB)
	$(SRAM_BUILD)/timed/Vsram_controller_tb
	$(SRAM_VERILATOR) $(SRAM_LINT_CONFIG) --top-module sram_controller_tb -Mdir $(SRAM_BUILD)/zero \
	  -GFORWARD_DELAY=0.0 -GCLOCK_TO_OUTPUT=0.0 -GSEED=7 $(SRAM_PKG) $(SRAM_RTL) $(SRAM_TB)
	$(SRAM_BUILD)/zero/Vsram_controller_tb
	echo '`timescale 1ns / 1ps' > $(SRAM_BUILD)/icarus/timescale.v
	iverilog -g2012 -s sram_controller_tb -o $(SRAM_BUILD)/icarus/sram.vvp \
	  $(SRAM_BUILD)/icarus/timescale.v $(SRAM_PKG) $(SRAM_RTL) $(SRAM_TB)
	vvp -n $(SRAM_BUILD)/icarus/sram.vvp | tee $(SRAM_BUILD)/icarus/sram.log
	tail -n 3 $(SRAM_BUILD)/icarus/sram.log | grep -q ' passed, 0 failed'

# accesses per SRAM clock under the mixes of the access budget, full and
# offered at their rates, which must reach the 70 % that the budget takes,
# and the 85.73 % (4x4) and 78.91 % (2x6) that the mixes of 64-byte frames need
sram-rate:
	mkdir -p $(SRAM_BUILD)/rate
	$(SRAM_VERILATOR) $(SRAM_LINT_CONFIG) --top-module sram_rate_tb -Mdir $(SRAM_BUILD)/rate \
	  $(SRAM_PKG) $(SRAM_RTL) $(RATE_TB)
	$(SRAM_BUILD)/rate/Vsram_rate_tb > $(SRAM_BUILD)/rate/rate.log 2>&1; status=$$?; cat $(SRAM_BUILD)/rate/rate.log; exit $$status
	grep -qE '^[0-9]+ passed, 0 failed$$' $(SRAM_BUILD)/rate/rate.log

host-test:
	mkdir -p $(SRAM_BUILD)/host
	$(SRAM_VERILATOR) $(SRAM_LINT_CONFIG) --top-module host_port_tb -Mdir $(SRAM_BUILD)/host \
	  $(SRAM_PKG) $(HOST_RTL) $(HOST_TB)
	$(SRAM_BUILD)/host/Vhost_port_tb

# Each planted fault must make its testbench fail. The fault is applied by
# sim/sram/plant.py to a copy under build/.
SRAM_FAULTS := capture_early turnaround_none parity_dropped bridge_no_wait hazard_ignored \
  hazard_same_clock run_unbounded start_term_late read_run_one held_lost_at_reset rate_floor_raised \
  offered_beyond_capacity
HOST_FAULTS := host_reference_zero host_no_length_check host_count_kept

sram-mutants: $(addprefix $(SRAM_BUILD)/fault/,$(addsuffix .caught,$(SRAM_FAULTS)))
host-mutants: $(addprefix $(SRAM_BUILD)/fault/,$(addsuffix .caught,$(HOST_FAULTS)))

$(SRAM_BUILD)/fault/%.caught: sim/sram/plant.py $(SRAM_RTL) $(HOST_RTL) $(SRAM_TB) $(RATE_TB) $(HOST_TB)
	rm -rf $(SRAM_BUILD)/fault/$*
	mkdir -p $(SRAM_BUILD)/fault/$*
	$(PYTHON) sim/sram/plant.py $* $(SRAM_BUILD)/fault/$*
	$(SRAM_VERILATOR) $(SRAM_LINT_CONFIG) -Wno-fatal --top-module $$(cat $(SRAM_BUILD)/fault/$*/top) \
	  -Mdir $(SRAM_BUILD)/fault/$*/obj $(SRAM_PKG) $$(cat $(SRAM_BUILD)/fault/$*/files) \
	  > $(SRAM_BUILD)/fault/$*/build.log 2>&1
	if $(SRAM_BUILD)/fault/$*/obj/V$$(cat $(SRAM_BUILD)/fault/$*/top) > $(SRAM_BUILD)/fault/$*/run.log 2>&1; then \
	  echo "planted fault $* was not caught"; exit 1; fi
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed' $(SRAM_BUILD)/fault/$*/run.log
	touch $@

# out-of-context: no pads, so the ODDRX1F is left out, each DQ tristate
# becomes a gate and the I/O register attribute is dropped
sram-ooc:
	mkdir -p $(SRAM_BUILD)/ooc
	yosys -q -l $(SRAM_BUILD)/ooc/synth.log -p "read_slang -U SYNTHESIS $(SRAM_PKG) $(SRAM_RTL) --top sram_controller; \
	  synth_ecp5 -top sram_controller; \
	  techmap -map sim/sram/ooc_tristate_map.v t:\$$_TBUF_; \
	  deminout; \
	  setattr -unset syn_useioff t:TRELLIS_FF; \
	  stat; \
	  write_json $(SRAM_BUILD)/ooc/sram_controller.json"
	for seed in 1 2 3; do \
	  $(SRAM_NEXTPNR) --out-of-context --json $(SRAM_BUILD)/ooc/sram_controller.json \
	    --pre-pack sim/sram/ooc_clocks.py --seed $$seed \
	    --report $(SRAM_BUILD)/ooc/report_$$seed.json -l $(SRAM_BUILD)/ooc/pnr_$$seed.log \
	    > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) sim/sram/fmax.py $(SRAM_BUILD)/ooc/pnr_1.log $(SRAM_BUILD)/ooc/pnr_2.log $(SRAM_BUILD)/ooc/pnr_3.log

# in context, seeds 1 to 3: the harness places the controller on the SRAM
# pins of the project pin plan, and every SRAM register must land in an I/O cell
$(SRAM_BUILD)/io_check.lpf: constraints/npb.lpf sim/sram/sram_io_check.lpf
	mkdir -p $(SRAM_BUILD)
	grep -E '^(LOCATE COMP|IOBUF PORT) "sram_' constraints/npb.lpf > $@.tmp
	test $$(grep -c '^LOCATE COMP "sram_' $@.tmp) -eq 68
	cat sim/sram/sram_io_check.lpf >> $@.tmp
	mv $@.tmp $@

sram-io: $(SRAM_BUILD)/io_check.lpf
	mkdir -p $(SRAM_BUILD)/io
	yosys -q -l $(SRAM_BUILD)/io/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(SRAM_PKG) $(SRAM_RTL) sim/sram/sram_io_check.sv --top sram_io_check; \
	  synth_ecp5 -iopad -top sram_io_check -json $(SRAM_BUILD)/io/sram_io_check.json"
	rm -f $(SRAM_BUILD)/io/pnr_*.log $(SRAM_BUILD)/io/routed_*.json
	for seed in 1 2 3; do \
	  $(SRAM_NEXTPNR) --json $(SRAM_BUILD)/io/sram_io_check.json --lpf $(SRAM_BUILD)/io_check.lpf \
	    --seed $$seed --report $(SRAM_BUILD)/io/report_$$seed.json --write $(SRAM_BUILD)/io/routed_$$seed.json \
	    -l $(SRAM_BUILD)/io/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	for seed in 1 2 3; do \
	  $(PYTHON) sim/sram/io_check.py $(SRAM_BUILD)/io/pnr_$$seed.log $(SRAM_BUILD)/io/routed_$$seed.json || exit 1; \
	done
	$(PYTHON) sim/sram/fmax.py $(SRAM_BUILD)/io/pnr_1.log $(SRAM_BUILD)/io/pnr_2.log $(SRAM_BUILD)/io/pnr_3.log

# flow fault: without -iopad the tristate registers cannot reach the pads,
# and the i/o register check must fail
sram-io-fault: $(SRAM_BUILD)/io_check.lpf
	mkdir -p $(SRAM_BUILD)/io_fault
	yosys -q -l $(SRAM_BUILD)/io_fault/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(SRAM_PKG) $(SRAM_RTL) sim/sram/sram_io_check.sv --top sram_io_check; \
	  synth_ecp5 -top sram_io_check -json $(SRAM_BUILD)/io_fault/sram_io_check.json"
	rm -f $(SRAM_BUILD)/io_fault/pnr.log $(SRAM_BUILD)/io_fault/routed.json
	-$(SRAM_NEXTPNR) --json $(SRAM_BUILD)/io_fault/sram_io_check.json --lpf $(SRAM_BUILD)/io_check.lpf \
	  --seed 1 --write $(SRAM_BUILD)/io_fault/routed.json -l $(SRAM_BUILD)/io_fault/pnr.log > /dev/null 2>&1
	grep "Failed to pack flipflop" $(SRAM_BUILD)/io_fault/pnr.log
	if $(PYTHON) sim/sram/io_check.py $(SRAM_BUILD)/io_fault/pnr.log $(SRAM_BUILD)/io_fault/routed.json; then \
	  echo "flow fault without -iopad was not caught"; exit 1; fi

host-ooc:
	mkdir -p $(SRAM_BUILD)/host_ooc
	yosys -q -l $(SRAM_BUILD)/host_ooc/synth.log -p "read_slang $(SRAM_PKG) $(HOST_RTL) --top host_port; \
	  synth_ecp5 -top host_port; stat; write_json $(SRAM_BUILD)/host_ooc/host_port.json"
	for seed in 1 2 3; do \
	  $(SRAM_NEXTPNR) --out-of-context --json $(SRAM_BUILD)/host_ooc/host_port.json \
	    --pre-pack sim/sram/host_clocks.py --seed $$seed \
	    --report $(SRAM_BUILD)/host_ooc/report_$$seed.json -l $(SRAM_BUILD)/host_ooc/pnr_$$seed.log \
	    > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) sim/sram/fmax.py $(SRAM_BUILD)/host_ooc/pnr_1.log $(SRAM_BUILD)/host_ooc/pnr_2.log $(SRAM_BUILD)/host_ooc/pnr_3.log
