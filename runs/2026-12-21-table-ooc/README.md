# Session table engine out of context

The session table engine (`table_engine` with its session map, health monitor,
scrubber, stash, fragment table and SRAM port) was synthesized with yosys 0.69
(`read_slang`, `synth_ecp5`) and placed and routed alone with nextpnr-ecp5 0.11
in out-of-context mode on the LFE5U-85F, CABGA554, speed grade 8, at 120 MHz,
a third above the 90 MHz core clock. `make table-ooc` runs seeds 1 to 3 side
by side. The runs below used the 4x4 parameters (four taps, four analyzers).

The unit does not meet 120 MHz. The final netlist (run 5) routes at 80.58 MHz
on seed 1 and 88.15 MHz on seed 2, and it uses about twice the logic that the
requirements estimate for the table engine with analyzer assignment and health
(6,000 and 2,500 LUTs). Both stay open.

## Results

| Run | Change | Fmax after placement | Fmax routed | TRELLIS_COMB | FF | DP16KD | RAMW |
|---|---|---|---|---|---|---|---|
| 1, seed 1 | first complete engine | 46.54 MHz | routing stopped by hand | 20,215 | 10,497 | 70 | 60 |
| 2, seed 1 | stash, queue and read data in distributed RAM; registered tag compares, analyzer choice and hash steering; two compute stages in the session map | 56.00 MHz | 79.33 MHz | 17,655 | 7,290 | 70 | 143 |
| 2, seed 2 | same netlist, `--router router2` | 54.14 MHz | did not converge, stopped after 28 iterations with 1,768 overused wires | | | | |
| 3, seed 1 | fragment compare registered, head load split from the readiness test, one-hot analyzer counts | 55.64 MHz | 78.54 MHz | 17,203 | 7,402 | 70 | 143 |
| 3, seed 2 | same netlist | 60.36 MHz | 87.34 MHz | 17,203 | 7,402 | 70 | 143 |
| 4 | control token bucket, NO_ANALYZER, 64-entry replay history, wrap limit as specified | stopped during routing to take the next change | | | | 74 | |
| 5, seed 1 | fragment table and replay history in distributed RAM | 59.78 MHz | 80.58 MHz | 19,396 | 7,251 | 64 | 360 |
| 5, seed 2 | same netlist | 62.85 MHz | 88.15 MHz | | | | |

Run 2, seed 1, routed:

```
Info: 	              DP16KD:      70/    208    33%
Info: 	          TRELLIS_FF:    7290/  83640     8%
Info: 	        TRELLIS_COMB:   17655/  83640    21%
Info: 	        TRELLIS_RAMW:     143/  10455     1%
ERROR: Max frequency for clock 'clk': 79.33 MHz (FAIL at 120.00 MHz)
```

In yosys, run 5 has 15,172 LUT4, 2,435 PFUMX, 167 L6MUX21, 845 CCU2C,
7,251 flip-flops, 360 TRELLIS_DPR16X4 and 64 DP16KD. Run 5, seed 2, routed:

```
Info: 	              DP16KD:      64/    208    30%
Info: 	          TRELLIS_FF:    7251/  83640     8%
Info: 	        TRELLIS_COMB:   19396/  83640    23%
Info: 	        TRELLIS_RAMW:     360/  10455     3%
Info:   clk-to-q  0.40  0.40 Source stash_index_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  11.34 Source stash_write_slot_TRELLIS_FF_Q_8.CE
Info: 2.31 ns logic, 9.04 ns routing
ERROR: Max frequency for clock 'clk': 88.15 MHz (FAIL at 120.00 MHz)
```

## Block RAM

The session map holds 65,536 entries of 18 bits, two entries to a 36-bit word
in 32,768 words, so it needs 64 DP16KD in 512 x 36 mode. It is built as 16
banks of four block RAMs with a registered output per bank and a registered
bank select, a read latency of three clocks. In runs 1 to 4 yosys also put the
fragment table (64 entries of 181 bits) in 6 DP16KD and, from run 4, the
64-entry replay history of the SRAM port in 4 more. With 74 the 2x6 variant
would need 212 of the 208 block RAMs, so run 5 holds both in distributed RAM
(`ram_style = "distributed"`), which costs about 600 LUT4 and 288 RAMW cells.
The engine now uses the 64 block RAMs of the session map only, against the
plan's 8 for the engine and about 40 for the session map and analyzer state.
The plan's 40 is below the 64 that 64K x 18 bits needs, so the device total
is about 184 of 208 in the 4x4 variant and 200 of 208 in the 2x6.

## Cause and fix of the failing paths

Run 1 was limited by deep single-clock paths: the stash searched all 16
entries and selected the matching slot in the probe clock, the least-loaded
choice compared the six loads in series, hash steering multiplied and selected
in one clock, and the session map decided and counted in the clock that read
its word. Each of these was split over two clocks or made one compare deep,
which gave run 2.

The critical path of run 2 started at a fragment table block RAM, which has no
output register in the yosys mapping (4.10 ns clock to output), compared the
80-bit identifier and went on into the enables of the key registers:

```
Info:   clk-to-q  4.10  4.10 Source fragments.entries.0.4.DOA17
...
Info:      setup  0.00  12.61 Source key_tag_TRELLIS_FF_Q_5.CE
Info: 5.51 ns logic, 7.09 ns routing
```

Run 3 registers the fragment compare and takes the head of the in-flight queue
in one clock and loads it in the next. Its critical path (seed 2) runs from the
stash index through the found-slot selection into the enables of `found_slot`:

```
Info:   clk-to-q  0.40  0.40 Source stash_index_TRELLIS_FF_Q_1.Q
...
Info:      setup  0.00  11.45 Source found_slot_TRELLIS_FF_Q_68.CE
ERROR: Max frequency for clock 'clk': 87.34 MHz (FAIL at 120.00 MHz)
```

The slack histogram of run 2 showed about 1,500 endpoints below zero, and that
of run 5, seed 2, about 1,300, most of them enables and next-state inputs of
the execute state machine. In run 5 the worst paths are four-fifths routing:
the enables of wide registers (`stash_write_slot`, `sop_request`) that many
states load fan out over the whole engine. That machine has about 70 states with return
registers, so yosys does not extract it as an FSM, and a register written in
many states gets a wide multiplexer behind a 6-bit state decode. Closing at
120 MHz needs that machine split into a probe pipeline for lookups and a
separate sequencer for control messages and inserts, which was not done.

## Behaviour checked alongside

The unit testbench ran random, buckets, fragments, link, flush and restart on
both variants with seeds 1 to 3, and scrub with seed 1, 38 runs with no
failure, and its planted wrong decision was caught. `make table-test` now runs
seeds 1 and 2 to keep its time down. The rate test measured, with the SRAM
answering after 20 to 30 clocks and refusing one request in ten:

| Traffic | Clocks a request | Requests a second at 90 MHz |
|---|---|---|
| G-PDU, random bound keys | 13.01 | 6.92 M |
| G-PDU, one key back to back from four lanes | 13.01 | 6.92 M |
| other frames, hash steering | 6.00 | 15.00 M |
| G-PDU with one modify bearer request in 40 | 14.72 | 6.11 M |

Rebinding after a link loss, measured in the testbench in clocks from the
loss. The testbench scales time tenfold (9 clocks a microsecond, a 90-clock
link filter), so the clock counts are converted at 90 MHz:

| Sessions | Event | Moves | Last move after the loss |
|---|---|---|---|
| 2,000 | one analyzer of four lost | 500 | 2,058 clocks, 23 us |
| 2,000 | two analyzers lost 900 clocks apart | 1,333 | 14,718 clocks, 164 us after the second |
| 16,000 | one analyzer of four lost | 4,000 | 15,372 clocks, 171 us |
| 16,000 | two analyzers lost 900 clocks apart | 10,666 | 67,860 clocks, 754 us after the second |
| 40,000 | one analyzer of four lost | 10,000 | 36,414 clocks, 405 us |
| 40,000 | two analyzers lost 900 clocks apart | 26,667 | 123,938 clocks, 1.38 ms after the second |

The last row misses the 1 ms requirement. A move takes the session map port
for one of every three clocks, because the next analyzer choice must see the
load of the previous move, and lookups share the port. In the 40,000-session
runs the ideal-table reference model of the testbench also disagreed with the
engine on later allocations once the table held about 200,000 keys, because
the model never fills a bucket; those runs were used for the rebind times only.

## Not run

Runs 2, 3 and 5 were started by hand with the command line of `make
table-ooc` and `--report`, two seeds at a time; seed 3 was not run. The 2x6
parameters were simulated but not placed and routed. No run met timing, so no
hold figures are recorded.
