# core, egress queues and crossbar

CORE_BUILD := $(BUILD)/core
CORE_PACKAGES := rtl/pkg/npb_pkg.sv rtl/pkg/gtp_pkg.sv $(sort $(wildcard rtl/core/*_pkg.sv))
CORE_RTL := $(CORE_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
EGRESS_RTL := rtl/pkg/npb_pkg.sv rtl/core/egress_queue.sv rtl/core/egress_crossbar.sv
EGRESS_LINT := verilator --lint-only -Wall sim/egress/lint.vlt
EGRESS_VARIANTS := 4 6
EGRESS_OOC_SEED ?= 1

.PHONY: core-lint egress-test egress-test-wrong egress-ooc core-synth

lint: core-lint
test: egress-test

core-lint:
	$(EGRESS_LINT) $(EGRESS_RTL) --top-module egress_queue
	$(EGRESS_LINT) $(EGRESS_RTL) --top-module egress_crossbar -GTAPS=4 -GANALYZERS=4
	$(EGRESS_LINT) $(EGRESS_RTL) --top-module egress_crossbar -GTAPS=2 -GANALYZERS=6
	$(EGRESS_LINT) $(CORE_RTL) --top-module npb_core -GANALYZERS=4
	$(EGRESS_LINT) $(CORE_RTL) --top-module npb_core -GANALYZERS=6

# one testbench binary per analyzer count
$(CORE_BUILD)/egress%/Vtb_egress: $(EGRESS_RTL) sim/egress/tb_egress.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing -O2 -j 3 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
	  --top-module tb_egress -GANALYZERS=$* -Mdir $(@D) $(EGRESS_RTL) sim/egress/tb_egress.sv \
	  > $(@D)/verilator.log

egress-test: $(foreach n,$(EGRESS_VARIANTS),$(CORE_BUILD)/egress$(n)/Vtb_egress) egress-test-wrong
	for n in $(EGRESS_VARIANTS); do \
	  timeout 900 $(CORE_BUILD)/egress$$n/Vtb_egress > $(CORE_BUILD)/egress$$n/run.log 2>&1; \
	  status=$$?; grep -e '^FAIL' -e '^info' -e 'passed,' $(CORE_BUILD)/egress$$n/run.log; \
	  grep -q ' passed, 0 failed' $(CORE_BUILD)/egress$$n/run.log && [ $$status -eq 0 ] \
	    || { echo "egress testbench with $$n analyzers failed"; exit 1; }; \
	done

# one expected byte is inverted; the testbench must fail on it
egress-test-wrong: $(CORE_BUILD)/egress4/Vtb_egress
	if timeout 300 $< +break +only=burst > $(CORE_BUILD)/egress4/wrong.log 2>&1; then \
	  echo "egress testbench passed a wrong expectation"; exit 1; fi
	grep -q '^FAIL  burst: every delivered frame intact' $(CORE_BUILD)/egress4/wrong.log
	echo "egress testbench failed on the wrong expectation, as it must"

# out-of-context timing at a third above the core clock
$(CORE_BUILD)/ooc/egress_queue.json: $(EGRESS_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/egress_queue_synth.log -p "read_slang -D SYNTHESIS $(EGRESS_RTL) --top egress_queue; \
	  synth_ecp5 -top egress_queue -json $@; tee -o $(@D)/egress_queue_stat.txt stat"

$(CORE_BUILD)/ooc/egress_crossbar_%.json: $(EGRESS_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/egress_crossbar_$*_synth.log -p "read_slang -D SYNTHESIS $(EGRESS_RTL) --top egress_crossbar \
	  -G ANALYZERS=$* -G TAPS=$$((8 - $*)); synth_ecp5 -top egress_crossbar -json $@; \
	  tee -o $(@D)/egress_crossbar_$*_stat.txt stat"

$(CORE_BUILD)/ooc/%_pnr.log: $(CORE_BUILD)/ooc/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 \
	  --seed $(EGRESS_OOC_SEED) --json $< --report $(CORE_BUILD)/ooc/$*_report.json > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

egress-ooc: $(CORE_BUILD)/ooc/egress_queue_pnr.log $(CORE_BUILD)/ooc/egress_crossbar_4_pnr.log \
            $(CORE_BUILD)/ooc/egress_crossbar_6_pnr.log
	grep -H -e 'Max frequency' -e 'TRELLIS_COMB:' -e 'DP16KD:' $^

# whole core, both variants
$(CORE_BUILD)/synth/npb_core_%.json: $(CORE_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/npb_core_$*_synth.log -p "read_slang -D SYNTHESIS $(CORE_RTL) --top npb_core -G ANALYZERS=$*; \
	  synth_ecp5 -top npb_core -json $@; tee -o $(@D)/npb_core_$*_stat.txt stat"

core-synth: $(CORE_BUILD)/synth/npb_core_4.json $(CORE_BUILD)/synth/npb_core_6.json
	grep -H -e ' LUT4$$' -e ' DP16KD$$' -e ' TRELLIS_FF$$' $(CORE_BUILD)/synth/npb_core_*_stat.txt
