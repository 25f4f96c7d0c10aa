`verilator_config
// the shared package holds constants for every unit, and each unit uses a few
lint_off -rule UNUSEDPARAM -file "*npb_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*gtp_pkg.sv"
// testbench processes model behaviour and are never synthesized
lint_off -rule BLKSEQ -file "*sim/sram/*"
lint_off -rule PROCASSINIT -file "*sim/sram/*"
// stimulus is driven with non-blocking assignments at clock edges to avoid races
lint_off -rule INITIALDLY -file "*sim/sram/*"
