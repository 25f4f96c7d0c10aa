yosys -import

set analyzers $::env(ANALYZERS)
set sources   $::env(SOURCES)
set out       $::env(OUT)
set datdir    [exec yosys-config --datdir]

read_slang -v $datdir/ecp5/cells_bb.v {*}$sources --top npb_top -G ANALYZERS=$analyzers
hierarchy -top npb_top

# no -iopad: Verilator takes no tristate inside a TRELLIS_IO at a top-level
# port, so the pads stay behavioural tristates
synth_ecp5 -top npb_top
tee -o $out/synth_stat.txt stat

# the pll, ddr and clock buffer cells stay black boxes here and take the
# simulation models of sim/ecp5
write_verilog -noattr $out/npb_top_netlist.v
