yosys -import

set top     $::env(TOP)
set out     $::env(OUT)
set sources $::env(SOURCES)
set params  $::env(PARAMS)
set datdir  [exec yosys-config --datdir]

read_slang -v $datdir/ecp5/cells_bb.v {*}$sources --top $top {*}$params --keep-hierarchy
hierarchy -top $top
synth_ecp5 -top $top -nowidelut -noflatten

tee -q -o $out.stat.json stat -json
write_json $out.json
