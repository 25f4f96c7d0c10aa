# Session table engine size and timing

The session table engine (`table_engine` with its session map, session store,
health monitor, scrubber, stash, fragment table and SRAM port) was reduced in
size and its out-of-context clock raised by the changes listed below, taken
one at a time with a measurement after each. The engine keeps its port
list, engine order, answers and counters. Its cycle timing changed in three
places. The replay after an SRAM domain reset starts a clock later, a drain
end's in-flight compare takes up to TAPS clocks, and the drain decision takes
one clock more, so the drain answer (pending_drain_answer_valid) comes up to
TAPS clocks later than before.

Sizes are from yosys 0.69 with the 4x4 parameters (the module defaults), once
with the hierarchy kept (`read_slang --keep-hierarchy`, `proc`, `opt`,
`synth_ecp5 -noflatten`) and once flattened as `make table-ooc` synthesizes
it. Timing is from `make table-ooc`: nextpnr-ecp5 0.11, out of context on the
LFE5U-85F, CABGA554, speed grade 8, at 120 MHz, seeds 1 to 3 side by side.

## Results

| | Before | After |
|---|---|---|
| LUT4, hierarchy kept, whole engine | 21,882 | 18,464 |
| LUT4, hierarchy kept, `table_engine` own logic | 11,575 | 10,652 |
| LUT4, hierarchy kept, `table_stash` | 3,871 | 1,462 |
| LUT4, flattened | 20,164 | 17,290 |
| PFUMX / L6MUX21, flattened | 2,864 / 40 | 2,644 / 157 |
| TRELLIS_COMB after packing | 25,662 | 23,406 |
| TRELLIS_FF | 10,555 | 8,871 |
| TRELLIS_DPR16X4 (RAMW) | 504 | 607 |
| DP16KD | 64 | 64 |
| Fmax, seed 1 | 85.68 MHz | 94.80 MHz |
| Fmax, seed 2 | 87.98 MHz | 98.78 MHz |
| Fmax, seed 3 | 86.99 MHz | 99.52 MHz |

The engine does not meet 120 MHz out of context, and it is still about twice
the requirements' estimate of 8,500 LUTs. The "Before" column is the engine
with its pending interface as committed, and "After" is the tree as left by
this run. After packing, the engine is 2,256 TRELLIS_COMB smaller. The
flip-flop count fell by 1,684, and 103 more distributed RAM cells are used.

Final routed utilization, seed 1:

```
Info: 	              DP16KD:      64/    208    30%
Info: 	          TRELLIS_FF:    8871/  83640    10%
Info: 	        TRELLIS_COMB:   23406/  83640    27%
Info: 	        TRELLIS_RAMW:     607/  10455     5%
ERROR: Max frequency for clock 'clk': 94.80 MHz (FAIL at 120.00 MHz)
```

## Changes

LUT4 and flip-flops are for the whole engine with the hierarchy kept, after
each step, with the steps applied in order. Yosys moves a module by about 100
LUT4 when only another module changes (the session map went from 2,653 to
2,563 LUT4 with its source untouched), so steps below that size are not
resolved.

| Step | Change | LUT4 | Saved | FF | DPR16X4 |
|---|---|---|---|---|---|
| 0 | engine as committed | 21,882 | | 10,638 | 523 |
| 1 | stash: mixes, handles and states stay in registers for the compares, and the two read ports read distributed RAM copies written in the same clock | 19,439 | 2,443 | 10,574 | 562 |
| 2 | the 64 in-flight queue compares kept as nets of their own | 19,044 | 395 | 10,574 | 562 |
| 3 | replay history written a clock after the issue, from a staging register | 19,113 | -69 | 10,678 | 562 |
| 4 | control message read in place from its queue at the head, instead of two 546-bit registers | 19,022 | 91 | 9,873 | 562 |
| 5 | replay read into a register a clock ahead of its use | 18,897 | 125 | 9,965 | 562 |
| 6 | register read data chosen in two levels (address[3:0] in each block, then the block) | 18,994 | -97 | 9,965 | 562 |
| 7 | in-flight queue numbers in one small distributed RAM per entry position, addressed by lane, and compared one lane a clock against the valid bits captured at the take | 18,365 | 629 | 8,930 | 626 |
| 8 | the fields that steer the control states registered at X_LOAD, and the stash's `contents` register layout kept | 18,365 | 0 | 8,947 | 626 |
| 9 | step 6 taken back | 18,491 | -126 | 8,947 | 626 |
| 10 | a drain end's two slot compares registered in a state of their own (D_MATCH) | 18,464 | 27 | 8,949 | 626 |
| 11 | step 6 applied again, measured and taken back (the final tree is step 10) | 18,727 | -263 | 8,949 | 626 |

Step 1 is the largest. The old stash read its entry and scan ports through two
16-way multiplexers of 68 and 86 bits, which cost most of its 3,871 LUT4. The
compares of the new stash are kept (`keep`) as nets of their own, because abc
otherwise folds the valid bits into the equality trees and maps each 64-bit
compare to about 80 LUT4 instead of 43. Step 2 uses the same attribute on the
in-flight compares. Step 7 removes 1,024 flip-flops of queue numbers and the
per-lane multiplexers of the compare, at the cost of 64 DPR16X4.

Steps 3, 5, 8 and 10 are for timing. Step 4 saves 805 flip-flops but put the
queue read in front of the control state decisions (seed 1 after step 6:
ctl_head to the ctl_store read to a key_value reset, 10.25 ns), which step 8
takes out again with 17 flip-flops. Step 10 removes the path that limited all
three seeds after step 9: drain_queue through the two 16-bit slot handle
compares and the write_value multiplexer (10.33, 11.63 and 10.86 ns, 83 to
84 % of it routing).

Step 6 was measured three times. It added 97 LUT4 with the hierarchy kept,
taking it back at step 9 added 126 (flattened, 17,207 with it and 17,425
without), and applying it again after step 10 added 263 (flattened, 17,357
against 17,290). With no consistent gain, the register file keeps its
original form, and the final tree is the one after step 10.

## Timing by step

| Netlist | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | FF |
|---|---|---|---|---|---|
| step 0 | 85.68 MHz | 87.98 MHz | 86.99 MHz | 25,662 | 10,555 |
| steps 1 to 6 | 97.53 MHz | 99.15 MHz | not run | 23,626 | 9,886 |
| steps 1 to 8 | 98.17 MHz | not run | not run | 23,323 | 8,868 |
| steps 1 to 9 | 96.79 MHz | 85.98 MHz | 92.11 MHz | 23,541 | 8,868 |
| steps 1 to 10 | 94.80 MHz | 98.78 MHz | 99.52 MHz | 23,406 | 8,871 |
| steps 1 to 10 with step 6 again | 100.92 MHz | 94.36 MHz | 97.29 MHz | 23,473 | 8,871 |

The spread between seeds of one netlist is up to 11 MHz, so a single seed
does not resolve a change of a few MHz.

## Limiting paths now

Every worst path of the final netlist runs through the health monitor and the
session map, which this run did not change:

| Seed | Path | Delay |
|---|---|---|
| 1 | health.head -> health queue RAM (queue_stale) -> health.half -> map.op_handle -> map.settle_request -> map.result_valid -> map.read_item reset | 10.55 ns, 2.67 logic |
| 2 | the same path | 10.12 ns, 2.87 logic |
| 3 | side_go -> map.op_owner -> health queue RAM -> map.settle_request -> map.result_valid -> target_index enable -> state | 10.05 ns, 2.61 logic |

Routing is 72 to 75 % of these paths. The next paths inside the engine's own
logic are not reported by nextpnr, which gives one path per clock.

## Stash equivalence

The new stash was shown equal to the old one, output for output, in two ways.
The old stash is kept as `sim/table/table_stash_ref.sv` (module
`table_stash_ref`), and `make table-stash-proof` runs an unbounded proof with
yosys `sat -tempinduct` on the pair (`sim/table/stash_pair.sv`,
`sim/table/stash_proof.tcl`). The proof claims equal outputs and ties every
register and RAM word of the new stash to the old state. Run on the file as
committed it gives "Induction step proven: SUCCESS!" in about two minutes. The
same target plants a fault (the clear input ignored) in a copy and requires
the proof to fail, which it does ("Called with -verify and proof did fail!").

A Verilator simulation of the pair with random stimulus from small pools of
mixes and queue numbers, every output compared at every clock, was run on the
committed file for 20,000,000 clocks (seed 21): 7,054,149 search hits,
5,900,902 pending hits, 1,953,688 clocks with all 16 entries valid and no
difference. Its C++ harness is scratch work and is not in the repository.
Longer runs of this simulation (six runs of 100,000,000 clocks, no difference)
were made on the first text of the new stash, before its registers took the
`contents` layout, and were not repeated.

## Checks

After each step, `make table-lint table-test rebind-test` passed: lint clean,
30 of 30 table tests, both rebind runs, and the three planted checks caught
(wrong decision, wrong queue, wrong rebind decision). The same three targets,
`make table-stash-proof` and `make table-ooc` were run again on the final
files. The out-of-context results were the same as for step 10 (94.80, 98.78
and 99.52 MHz), since only comments changed after that run.

The top-level testbench on both variants (`make test-top-all`) gave 65 passed
and 1 expected failure (full_table on 2x6) after step 7 with the stash layout
of step 8, and again after step 10. Ten cases (five on each variant) were
added to the testbench while this run was in progress, seven of them strict
expected failures against the committed engine. On the final files the
testbench gives 68 passed and 8 expected failures, with the pending manager
files of the working tree as they were at the time. The twelve tests of the
new cases and full_table were also run with the committed engine files in the
same tree: 4 passed and 8 expected failures, the same tests in each group.
Their reports agree line for line except in many_long_releases on 4x4, where
LOG_USED (0x0507) reads 3,244 against 3,052 with the committed engine (the
model expects 0 in both), and three frames of different keys leave egress
port 2 in another order. The frames, and the order within each key, are the
same. The case was run again on the engine of step 9 (steps 1 to 9, without
the D_MATCH state of step 10), and its report and egress log were then
identical to those of the committed engine. The clock that step 10 adds to
every drain end therefore moves the release of those queues. Taking step 10
back restores the identical report, at the cost of the timing in the table
above (85.98 MHz on seed 2).

## Failed and unchecked

- The first top-level build, after step 7, failed to compile, because the
  table fill of the top-level testbench writes the stash's `contents`
  registers, which the first text of the new stash had split into handles
  and states. The stash now keeps `contents` with its old layout (the
  generation copy has no reader and is trimmed in synthesis). The fill still
  does not write the two RAM copies that feed the entry and scan ports, so
  after a fill those ports return the words written before it. full_table
  passes on 4x4 as before, which suggests that the case never reads a filled
  entry through those ports, but this was not checked, and the fill should
  also write `entry_words` and `scan_words`.
- A second copy of key_mix_value for the stash search was not made, because
  yosys merges two flip-flops with the same data and enable even when
  the copy is marked `keep`, as a small test module showed.
- Four further changes were not attempted: keys selected by RAM address
  instead of the key multiplexers, a registered request in front of the SRAM
  port, one Feistel round unit shared by the prefetch and the execute, and a
  single slot operand bus for the execute datapath.
- Only the 4x4 parameters were synthesized, placed and routed. The 2x6
  variant ran in table-test, rebind-test and the top-level testbench only.
- Step 10 changes the LOG_USED value and the egress interleaving of
  many_long_releases on 4x4 (see Checks). The case is a strict expected
  failure with and without it.
- Icarus was run on the engine's own files only. It compiles them, but the
  session map does not parse under Icarus (session_map.sv line 436, in the
  committed file as well), so the engine was not elaborated there.
- The session map and health monitor paths above are outside the units
  changed here.
