# the stash equals its register-only reference (table_stash_ref.sv) at every
# output, by induction from the all-zero state; the invariants tie each
# register and RAM word of the candidate to the reference state
set candidate $::env(STASH_CANDIDATE)
set here [file dirname [info script]]

yosys read_slang rtl/pkg/npb_pkg.sv $here/table_stash_ref.sv $candidate $here/stash_pair.sv --top stash_pair
yosys proc
yosys flatten
yosys opt_clean
yosys memory -nomap
yosys memory_map
yosys opt_clean
yosys cd stash_pair

set claims {}
foreach port {valid mixes contents same_mix pending_hit match match_index pending_match pending_match_index} {
  lappend claims -prove reference.$port candidate.$port
}

# per entry: both RAM words
for {set i 0} {$i < 16} {incr i} {
  yosys rename "candidate.entry_words\[$i\]" entry_word_$i
  yosys rename "candidate.scan_words\[$i\]" scan_word_$i
  set contents "reference.contents\[[expr {22 * $i + 21}]:[expr {22 * $i}]\]"
  set tag "reference.mixes\[[expr {64 * $i + 63}]:[expr {64 * $i + 18}]\]"
  set mix "reference.mixes\[[expr {64 * $i + 63}]:[expr {64 * $i}]\]"
  lappend claims -prove entry_word_$i "$tag,$contents"
  lappend claims -prove scan_word_$i "$mix,$contents"
}

# the difference flag of the pair
lappend claims -prove {observed[512]} 1'0

yosys sat -tempinduct -seq 1 -maxsteps 4 -set-init-zero -verify {*}$claims
