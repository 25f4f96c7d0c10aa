# table SRAM port alone: every replay is checked against the requests that
# were issued. A copy that issues in the clock of a restart must stop at the
# port's own check of the history RAM, and a copy that starts the replay an
# entry late must fail the testbench's checks.
TABLE_PORT_BUILD := $(BUILD)/table_port
TABLE_PORT_RTL   := rtl/pkg/npb_pkg.sv rtl/core/table_port.sv
TABLE_PORT_TB    := sim/table/tb_table_port.sv
TABLE_PORT_SEEDS ?= 1 2 3
TABLE_PORT_VERILATE := verilator --binary --timing -O2 -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module tb_table_port

.PHONY: table-port-test

test: table-port-test

$(TABLE_PORT_BUILD)/port/Vtb_table_port: $(TABLE_PORT_RTL) $(TABLE_PORT_TB)
	@mkdir -p $(@D)
	$(TABLE_PORT_VERILATE) -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -30 $(@D)/verilator.log; exit 1; }

$(TABLE_PORT_BUILD)/planted/table_port.sv: rtl/core/table_port.sv
	@mkdir -p $(@D)
	sed 's/ && !replaying && !sram_restart;/ \&\& !replaying;/' $< > $@
	! cmp -s $< $@

$(TABLE_PORT_BUILD)/late/table_port.sv: rtl/core/table_port.sv
	@mkdir -p $(@D)
	sed "s/replay_position <= history_next - 6'(history_count);/replay_position <= history_next - 6'(history_count) + 6'd1;/" $< > $@
	! cmp -s $< $@

$(TABLE_PORT_BUILD)/%/Vtb_table_port: rtl/pkg/npb_pkg.sv $(TABLE_PORT_BUILD)/%/table_port.sv $(TABLE_PORT_TB)
	$(TABLE_PORT_VERILATE) -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -30 $(@D)/verilator.log; exit 1; }

table-port-test: $(TABLE_PORT_BUILD)/port/Vtb_table_port $(TABLE_PORT_BUILD)/planted/Vtb_table_port \
                 $(TABLE_PORT_BUILD)/late/Vtb_table_port
	@status=0; for seed in $(TABLE_PORT_SEEDS); do \
	  timeout 600 $(TABLE_PORT_BUILD)/port/Vtb_table_port +seed=$$seed > $(TABLE_PORT_BUILD)/port/seed-$$seed.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q "^table_port seed $$seed: pass" $(TABLE_PORT_BUILD)/port/seed-$$seed.log; \
	  then grep "^table_port seed" $(TABLE_PORT_BUILD)/port/seed-$$seed.log; \
	  else grep -m 12 "FAIL\|Error" $(TABLE_PORT_BUILD)/port/seed-$$seed.log; echo "table_port seed $$seed: FAIL (exit $$rc)"; status=1; fi; \
	done; exit $$status
	@if timeout 600 $(TABLE_PORT_BUILD)/planted/Vtb_table_port +seed=1 > $(TABLE_PORT_BUILD)/planted/seed-1.log 2>&1 \
	    || ! grep -q "replay read met a history write" $(TABLE_PORT_BUILD)/planted/seed-1.log; \
	then echo "issue in the restart clock not caught"; exit 1; else echo "issue in the restart clock caught"; fi
	@timeout 600 $(TABLE_PORT_BUILD)/late/Vtb_table_port +seed=1 > $(TABLE_PORT_BUILD)/late/seed-1.log 2>&1; \
	if grep -q "^table_port seed 1: FAIL" $(TABLE_PORT_BUILD)/late/seed-1.log; \
	then echo "replay started an entry late caught"; else echo "replay started an entry late not caught"; exit 1; fi
