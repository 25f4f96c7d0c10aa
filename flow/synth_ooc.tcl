yosys -import

# inputs from the make rule
set sources $::env(SOURCES)
set top     $::env(TOP)
set out     $::env(OUT)

read_slang {*}$sources --top $top

synth_ecp5 -top $top
tee -o $out/synth_stat.txt stat
write_json $out/$top.json
