# session map alone, out of context at 130 MHz, in both analyzer counts
REBIND_BUILD     := $(BUILD)/rebind
REBIND_MAP_RTL   ?= rtl/core/session_store.sv rtl/core/session_map.sv
REBIND_RTL       := rtl/pkg/npb_pkg.sv rtl/core/table_pkg.sv $(REBIND_MAP_RTL)
REBIND_ANALYZERS ?= 4 6
REBIND_SEEDS     ?= 1 2 3
REBIND_FREQ      ?= 130

.PHONY: rebind-ooc

$(REBIND_BUILD)/ooc/session_map_%.json: $(REBIND_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth_$*.log -p 'read_slang $(REBIND_RTL) --top session_map -G ANALYZERS=$*; synth_ecp5 -top session_map -json $@'

# seeds side by side, one core each, and a run without a timing line fails
rebind-ooc: $(foreach a,$(REBIND_ANALYZERS),$(REBIND_BUILD)/ooc/session_map_$(a).json)
	@status=0; \
	for analyzers in $(REBIND_ANALYZERS); do \
	  for seed in $(REBIND_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(REBIND_BUILD)/ooc/session_map_$$analyzers.json \
	      --out-of-context --freq $(REBIND_FREQ) --seed $$seed --threads 1 \
	      --report $(REBIND_BUILD)/ooc/report_$$analyzers-$$seed.json \
	      > $(REBIND_BUILD)/ooc/pnr_$$analyzers-$$seed.log 2>&1 & \
	  done; wait; \
	  for seed in $(REBIND_SEEDS); do \
	    line=$$(grep -E "Max frequency for clock" $(REBIND_BUILD)/ooc/pnr_$$analyzers-$$seed.log | tail -1); \
	    echo "$$analyzers analyzers, seed $$seed: $${line:-no timing report}"; \
	    echo "$$line" | grep -q 'PASS at' || status=1; \
	  done; \
	done; exit $$status

# session map alone under Icarus: a reserved session placed as its analyzer is
# lost, and an allocation in the clock of a weight write. Each check must also
# fail on a copy of the map with its fix taken out.
SESSION_MAP_BUILD = $(BUILD)/rebind/unit
SESSION_MAP_RTL   = rtl/pkg/npb_pkg.sv rtl/core/table_pkg.sv rtl/core/session_store.sv

define SESSION_MAP_TB
module tb_session_map;
  import table_pkg::*;

  localparam int ANALYZERS = 4;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  logic [1:0]        op_valid;
  session_op_t [1:0] op;
  logic [1:0]        op_ready;
  logic              result_valid;
  session_result_t   result;
  logic              scan_valid;
  logic [14:0]       scan_word;
  logic              scan_ready, scan_data_valid;
  session_t [1:0]    scan_data;
  logic              flush_start, flush_busy, age_busy;
  logic [ANALYZERS-1:0][2:0]  epoch;
  logic [ANALYZERS-1:0]       usable;
  logic [ANALYZERS-1:0][3:0]  cost;
  logic [ANALYZERS-1:0][16:0] sessions;
  logic [ANALYZERS-1:0][19:0] load;
  logic [16:0]                total;
  logic event_allocated, event_freed, event_moved;
  logic [1:0] event_aged;

  session_map #(.ANALYZERS(ANALYZERS)) map (
    .clk, .reset, .op_valid, .op, .op_ready, .result_valid, .result,
    .scan_valid, .scan_word, .scan_ready, .scan_data_valid, .scan_data,
    .flush_start, .flush_busy, .age_start(1'b0), .age_busy,
    .epoch, .usable, .cost, .age_limit(4'd0),
    .sessions, .load, .total, .event_allocated, .event_freed, .event_aged, .event_moved);

  int failures = 0;
  int results = 0;
  session_t last_entry;

  always @(posedge clk) begin
    if (result_valid) begin
      results <= results + 1;
      last_entry <= result.entry;
      // analyzer 1 is the one lost; its new epoch is 1
      if (result.entry.valid && result.entry.analyzer == 3'd1 && result.entry.epoch == 3'd1 && !usable[1]) begin
        $display("FAIL: session bound to lost analyzer 1 under its new epoch");
        failures <= failures + 1;
      end
    end
  end

  task automatic issue(input session_op_kind_t kind, input logic [15:0] handle);
    op[0].kind       <= kind;
    op[0].handle     <= handle;
    op[0].generation <= 4'd0;
    op_valid[0] <= 1'b1;
    @(posedge clk);
    while (!op_ready[0]) @(posedge clk);
    op_valid[0] <= 1'b0;
  endtask

  task automatic settle;
    op_valid <= '0;
    repeat (12) @(posedge clk);
  endtask

  initial begin
    op_valid    = '0;
    op          = '0;
    scan_valid  = 1'b0;
    scan_word   = '0;
    flush_start = 1'b0;
    epoch       = '0;
    usable      = '1;
    cost        = {ANALYZERS{4'd12}};
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    while (flush_busy) @(posedge clk);
    settle();

    // reserved sessions 16 to 31 hash to analyzer 1 of four; each is placed
    // by its first touch, one a clock, and analyzer 1 is lost in the middle
    for (int r = 16; r < 32; r++) begin
      if (r == 24) begin
        usable[1] <= 1'b0;
        epoch[1]  <= 3'd1;
      end
      issue(SOP_TOUCH, 16'(r));
    end
    settle();
    if (results != 16) begin
      $display("FAIL: %0d results for 16 touches", results);
      failures++;
    end

    // a weight write in the clock of an allocation: the allocation sees the new weights
    usable <= '1;
    flush_start <= 1'b1;
    @(posedge clk);
    flush_start <= 1'b0;
    @(posedge clk);
    while (flush_busy) @(posedge clk);
    settle();
    for (int h = 64; h < 68; h++) issue(SOP_ALLOCATE, 16'(h));
    settle();
    cost[3] <= 4'd1;
    issue(SOP_ALLOCATE, 16'd68);
    settle();
    if (last_entry.analyzer != 3'd3) begin
      $display("FAIL: allocation in the clock of a weight write went to analyzer %0d, not 3", last_entry.analyzer);
      failures++;
    end

    if (failures == 0) $display("session map: passed, %0d results", results);
    else $display("session map: %0d failures", failures);
    $finish;
  end

endmodule
endef

.PHONY: session-map-test

test: session-map-test

session-map-test:
	$(shell mkdir -p $(SESSION_MAP_BUILD))$(file >$(SESSION_MAP_BUILD)/tb_session_map.sv,$(value SESSION_MAP_TB))
	@echo '`timescale 1ns / 1ps' > $(SESSION_MAP_BUILD)/timescale.v
	@sed 's/updated.epoch    = epoch_seen\[hashed\[2:0\]\];/updated.epoch    = epoch[hashed[2:0]];/' \
	  rtl/core/session_map.sv > $(SESSION_MAP_BUILD)/planted_epoch.sv
	@sed 's/ \&\& !settling \&\& !cost_changed;/ \&\& !settling;/' rtl/core/session_map.sv > $(SESSION_MAP_BUILD)/planted_weight.sv
	@status=0; for map in rtl/core/session_map.sv $(SESSION_MAP_BUILD)/planted_epoch.sv $(SESSION_MAP_BUILD)/planted_weight.sv; do \
	  name=$$(basename $$map .sv); \
	  if [ $$map != rtl/core/session_map.sv ] && cmp -s $$map rtl/core/session_map.sv; then \
	    echo "$$name: fault not planted"; status=1; continue; fi; \
	  iverilog -g2012 -s tb_session_map -o $(SESSION_MAP_BUILD)/$$name.vvp $(SESSION_MAP_BUILD)/timescale.v \
	    $(SESSION_MAP_RTL) $$map $(SESSION_MAP_BUILD)/tb_session_map.sv > $(SESSION_MAP_BUILD)/$$name-build.log 2>&1 \
	    || { tail -20 $(SESSION_MAP_BUILD)/$$name-build.log; echo "$$name: FAIL (build)"; status=1; continue; }; \
	  timeout 300 vvp -n $(SESSION_MAP_BUILD)/$$name.vvp > $(SESSION_MAP_BUILD)/$$name.log 2>&1; \
	  grep -h '^FAIL\|^session map:' $(SESSION_MAP_BUILD)/$$name.log | sed "s/^/$$name: /"; \
	  passed=0; grep -q '^session map: passed' $(SESSION_MAP_BUILD)/$$name.log && passed=1; \
	  if [ $$map = rtl/core/session_map.sv ]; then [ $$passed = 1 ] || status=1; \
	  else [ $$passed = 0 ] && grep -q '^FAIL' $(SESSION_MAP_BUILD)/$$name.log || { echo "$$name: not caught"; status=1; }; fi; \
	done; exit $$status

# rebind pass alone on the simulators of the table engine, with every moved
# session checked against the model. A planted wrong decision must be caught.
REBIND_TEST_COUNT ?= 2000
REBIND_SIM         = $(BUILD)/table

.PHONY: rebind-test

test: rebind-test

rebind-test: session-map-test $(REBIND_SIM)/sim4x4/Vtable_engine $(REBIND_SIM)/sim2x6/Vtable_engine
	@if timeout 600 $(REBIND_SIM)/sim4x4/Vtable_engine +test=rebind +seed=1 +count=600 +plant=1300 \
	    > $(REBIND_SIM)/sim4x4/rebind-plant.log 2>&1 || ! grep -q '^FAIL' $(REBIND_SIM)/sim4x4/rebind-plant.log; \
	then echo "planted wrong decision not caught"; exit 1; else echo "planted wrong decision caught"; fi
	@status=0; for variant in 4x4 2x6; do \
	  timeout 600 $(REBIND_SIM)/sim$$variant/Vtable_engine +test=rebind +seed=1 +count=$(REBIND_TEST_COUNT) \
	    > $(REBIND_SIM)/sim$$variant/rebind-1.log 2>&1; rc=$$?; \
	  grep '^rebind:' $(REBIND_SIM)/sim$$variant/rebind-1.log; \
	  if [ $$rc -eq 0 ] && grep -q ' passed: 0 failures' $(REBIND_SIM)/sim$$variant/rebind-1.log; \
	  then echo "$$variant rebind: pass"; else echo "$$variant rebind: FAIL (exit $$rc)"; status=1; fi; \
	done; exit $$status
