# Rebind pass at one move a clock

The rebind pass now moves a stale session in every clock in which the table
engine leaves the session map port free. Before this change an operation
entered the map pipeline only after the previous one had left the read and
first wait stages, because the analyzer choice was registered from loads that
were registered from the session counts, and the next choice had to see the
previous move. A move therefore took the port for one clock in three.

The change is confined to the session map and the health monitor, and their
ports are unchanged. The choice of analyzer is the same as before: the live
analyzer of least virtual load, ties to the lowest number, stamped with its
epoch, with reserved sessions placed by hash and counted in no load.

## Design

| Part | Before | After |
|---|---|---|
| issue | one operation every third clock at most, a word held for three stages | an operation waits only for an earlier item on its own entry in the five stages before the write, or on its word when either is an age sweep |
| analyzer choice | pairwise compares of the registered loads, registered | a copy of each load, held with the load plus and minus its cost, and for each pair three registered compares (neither gains, the lower gains, the higher gains) |
| second entry of a word | taken from the word as read | taken from the newest of the write register and the four writes before it, matched one stage early; only the entry each operation wrote is kept, because no other write of the word can fall in that time |
| age sweep | both frees counted in the clock of the write | both frees counted at once, the second reaching the choice a clock later; no operation is issued in the clock after a sweep |
| weight change | loads formed again from the counts every clock | issue stops until the pipeline is empty, then the copy of the loads and the compares are formed again from the counts in two clocks |
| pass queue | four words, scans in flight included | eight words |

A loss of a session (a free, a move away, an age-out) is known a stage before
the write, so it selects among the held loads. The gain is the choice itself,
so it only selects among compares already made, and that selection happens in
the next clock, in front of the choice. The LOAD registers are still formed
from the session counts, which are now updated one clock after the write
decision.

A weight write reaches the choice once the pipeline has drained, so up to five
operations already issued still choose with the previous weights. The previous
design took two clocks.

The choice now uses the usable analyzers of the same clock as the epochs it
stamps. The previous design chose with those of the clock before, so an
allocation or a move in the clock of a loss could bind a session to the lost
analyzer under its new epoch.

## Rebind times

Measured with the link test of the table engine's unit testbench, which scales
time tenfold (9 clocks a microsecond, a 90-clock link filter). The last move is
the clock at which the lost analyzers' SESSIONS were read as zero, in steps of
about 45 clocks. Clocks are converted at 90 MHz. Both columns use the committed
table engine and testbench, with the previous or the new session map, health
monitor and session store. The simulators that `make BUILD=build/rebind
table-test` builds from the working tree give the same times after the change.
The table of the table engine record was taken on an earlier engine and differs
from the before column by a few percent.

4x4:

| Sessions | Event | Moves | Last move, before | Last move, after |
|---|---|---|---|---|
| 2,000 | one analyzer of four lost | 500 | 1,974 clocks, 21.9 us | 1,764 clocks, 19.6 us |
| 2,000 | two analyzers lost 900 clocks apart | 1,333 | 8,502 clocks, 94.5 us after the second | 6,444 clocks, 71.6 us after the second |
| 16,000 | one analyzer of four lost | 4,000 | 14,616 clocks, 162.4 us | 12,978 clocks, 144.2 us |
| 16,000 | two analyzers lost 900 clocks apart | 10,666 | 70,858 clocks, 787.3 us after the second | 46,082 clocks, 512.0 us after the second |
| 40,000 | one analyzer of four lost | 10,000 | 35,196 clocks, 391.1 us | 31,794 clocks, 353.3 us |
| 40,000 | two analyzers lost 900 clocks apart | 26,667 | 124,780 clocks, 1.39 ms after the second | 62,036 clocks, 689.3 us after the second |

2x6:

| Sessions | Event | Moves | Last move, before | Last move, after |
|---|---|---|---|---|
| 2,000 | one analyzer of six lost | 334 | 1,596 clocks, 17.7 us | 1,596 clocks, 17.7 us |
| 2,000 | two analyzers lost 900 clocks apart | 800 | 14,886 clocks, 165.4 us after the second | 14,256 clocks, 158.4 us after the second |
| 16,000 | one analyzer of six lost | 2,667 | 11,634 clocks, 129.3 us | 11,592 clocks, 128.8 us |
| 16,000 | two analyzers lost 900 clocks apart | 6,400 | 54,274 clocks, 603.0 us after the second | 41,884 clocks, 465.4 us after the second |
| 40,000 | one analyzer of six lost | 6,667 | 28,560 clocks, 317.3 us | 28,392 clocks, 315.5 us |
| 40,000 | two analyzers lost 900 clocks apart | 16,000 | 83,540 clocks, 928.2 us after the second | 51,328 clocks, 570.3 us after the second |

One loss is bound by the scan, which reads two entries a clock: the sessions
sit in the first handles, and the last of them is reached after about half as
many words as sessions. A second loss extends the pass to a full turn from the
word it has reached, and the sessions behind that word are met only at the end
of the turn, so the time after the second loss is about 32,768 scan reads plus
one read a move plus the lookups' share. With 40,000 sessions in the 4x4
variant that is 32,768 + 26,667 = 59,435 clocks against the 62,036 measured.
With a pass queue of four words instead of eight the same run took 65,480
clocks, and the 16,000-session run 47,298 instead of 46,082.

Command lines, with the simulators that `make BUILD=build/rebind table-test`
builds (the simulators of the committed engine were built with the same
Verilator options and run with the same arguments):

```
build/rebind/table/sim4x4/Vtable_engine +test=link +seed=1 +count=2000
build/rebind/table/sim4x4/Vtable_engine +test=link +seed=1 +count=16000
build/rebind/table/sim4x4/Vtable_engine +test=link +seed=1 +count=40000
build/rebind/table/sim2x6/Vtable_engine +test=link +seed=1 +count=2000
build/rebind/table/sim2x6/Vtable_engine +test=link +seed=1 +count=16000
build/rebind/table/sim2x6/Vtable_engine +test=link +seed=1 +count=40000
```

The 40,000-session runs end in failure in both designs, 1,861 failures in the
4x4 variant and 1,859 in the 2x6 variant. The printed failures all fall before
the first loss, where the ideal-table reference model of the testbench
disagrees with the engine on allocations once the table holds about 200,000
keys. The previous design has one failure more in the 4x4 run, the check that
the second rebind ends within 90,000 clocks. These runs are used for the
rebind times only.

## Timing out of context

`make rebind-ooc` synthesizes the session map with its store alone for four
and six analyzers and places and routes it with nextpnr-ecp5 0.11 in
out-of-context mode on the LFE5U-85F, CABGA554, speed grade 8, at 120 MHz,
seeds 1 to 3 side by side. The runs below were started two at a time, for
example:

```
make BUILD=build/rebind REBIND_ANALYZERS=4 REBIND_SEEDS="1 2" rebind-ooc
make BUILD=build/rebind REBIND_ANALYZERS=6 REBIND_SEEDS=3 rebind-ooc
```

and the previous design with `REBIND_MAP_RTL` naming its session store and
session map.

| Analyzers | Seed | Fmax before | Fmax after |
|---|---|---|---|
| 4 | 1 | 150.13 MHz | 135.78 MHz |
| 4 | 2 | 144.26 MHz | 123.15 MHz |
| 4 | 3 | 144.05 MHz | 121.92 MHz |
| 6 | 1 | 131.75 MHz | 132.35 MHz |
| 6 | 2 | 135.08 MHz | 136.46 MHz |
| 6 | 3 | 135.92 MHz | 134.12 MHz |

| Cells after placement | 4 analyzers, before | 4 analyzers, after | 6 analyzers, before | 6 analyzers, after |
|---|---|---|---|---|
| TRELLIS_COMB | 2,812 | 4,648 | 3,490 | 6,107 |
| TRELLIS_FF | 1,219 | 1,664 | 1,300 | 1,913 |
| DP16KD | 64 | 64 | 64 | 64 |

Every run meets 120 MHz, the worst with 0.13 ns of slack. No worst path runs
through the new logic. In four of the six runs after the change it is the path
that limited four of the six runs before it, from a block RAM output (4.26 ns
clock to output, with no output register in the yosys mapping) through the
four-way select of a bank into its output register. The larger netlist spreads
further from the block RAM rows, so that route is longer:

```
Info:   clk-to-q  4.26  4.26 Source store.g_bank[4].memory.0.3.DOB3
...
Info:      setup  0.00  7.45 Source store.bank_data_TRELLIS_FF_Q_512.DI
Info: 4.44 ns logic, 3.01 ns routing
Info: Max frequency for clock 'clk': 134.12 MHz (PASS at 120.00 MHz)
```

In the other two (four analyzers, seeds 2 and 3) it runs from the read address
of the pipeline through the address compare that yosys places beside each
block RAM for a read and a write of one word in the same clock. The read
address select was placed 35 rows away from both ends:

```
Info:   clk-to-q  0.40  0.40 Source read_item_TRELLIS_FF_Q_10.Q
Info:    routing  2.28  2.67 Net read_item[8] (40,6) -> (42,41)
Info:      logic  0.18  2.85 Source store.read_word_LUT4_Z_6.F
Info:    routing  1.84  4.70 Net read_word[3] (42,41) -> (42,11)
...
Info:      setup  0.00  8.20 Source store.g_bank[7].memory.0.3_DOB7_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 6.73 ns routing
Info: Max frequency for clock 'clk': 121.92 MHz (PASS at 120.00 MHz)
```

In yosys the session map with four analyzers grows from 2,288 to 3,696 LUT4
and from 215 to 397 CCU2C, and with six analyzers from 2,612 to 4,263 LUT4 and
from 362 to 773 CCU2C. In an earlier form of the design that kept whole words
in the write history (3,601 LUT4 with four analyzers), leaving out the write
forwarding saved about 300 LUT4 and leaving out the issue check about 130. The
rest is the analyzer choice. That form met 120 MHz as well, at 126.44 to
135.54 MHz on the same six runs.

## Cause and fix of the failing paths

The choice is a loop of one clock: the analyzer chosen for one item changes the
loads that the next item chooses with. The first attempts put an adder or a
select behind the choice in that loop and missed 120 MHz:

| Form of the choice | Analyzers, seed | Fmax | Worst path |
|---|---|---|---|
| pairwise load differences with six sums a pair, all selected after the choice | 4, 1 | 107.38 MHz | difference, choice, select of the sums |
| the same, the loss selecting first and the gain last | 4, 1 | 132.45 MHz | block RAM output (5,029 TRELLIS_COMB) |
| a copy of the loads, an adder for plus and minus the cost in front of the compares | 4, 1 | 117.94 MHz | cost, adder, select, compare |
| loads held with plus and minus their cost, compares selected in the same clock | 6, 1 and 2 | 112.32, 111.30 MHz | loss, select, one compare behind the gain's select |
| the three compares registered, selected in the next clock | 6, 1 to 3 | 110.99, 123.33, 118.79 MHz | block RAM route of 4.45 ns (seed 1), compare followed by four LUTs (seed 3) |
| compares written as subtractions, the sign taken from the carry chain | 4 and 6, 1 to 3 | 121.92 to 136.46 MHz | block RAM output, read address |

Yosys merges compares whose results are chosen by a select into one compare
behind a select of its operands, which put the late gain in front of the carry
chain:

```
Info:   clk-to-q  0.40  0.40 Source lose_free_TRELLIS_FF_Q_4.Q
...
Info:      logic  0.35  5.33 Source beats_TRELLIS_FF_Q_10_DI_L6MUX21_Z_SD_L6MUX21_Z_SD_CCU2C_S0_COUT_CCU2C_CIN$CCU2_COMB0
...
ERROR: Max frequency for clock 'clk': 112.32 MHz (FAIL at 120.00 MHz)
```

Registering all three compares keeps them apart, and writing them as
subtractions leaves no logic after the carry chain.

## Behaviour checked alongside

`make BUILD=build/rebind table-lint table-test` passes: the planted wrong
decision and the planted wrong queue are caught, and random, buckets,
fragments, link, flush, restart (seeds 1 and 2), scrub, control and pending
(seed 1) pass in both variants, 30 runs. Seeds 3 and 4 of random, flush,
restart and scrub, and seed 3 of link, pass in both variants as well.

The link test counts moves but does not check where they go, so the unit
testbench has a new test, `+test=rebind`, run by `make rebind-test`, which is
part of `make test`. It sets
unequal weights (1, 3, 2, 4, 6 and 12), creates the sessions, and with no
traffic loses analyzer 1, changes the weight of analyzer 0 and loses analyzer
2, then brings analyzer 1 back into service and loses the last analyzer. After
each pass it moves every stale session of the model in handle order, compares
REBIND_MOVES and every analyzer's SESSIONS and LOAD with the model, and sends a
G-PDU of every subscriber, whose analyzer is compared with the model. With
2,000 subscribers:

| Variant | Moves of the three passes | Result |
|---|---|---|
| 4x4 | 600, 572, 1,142 | pass |
| 2x6 | 215, 160, 960 | pass |

Seeds 2 and 3 with 8,000 subscribers pass in both variants. The test was seen
to fail on three bad inputs, with 600 subscribers in the 4x4
variant: a planted wrong decision on request 1,300 (1 failure, part of `make
rebind-test`), the gain left out of the next choice (142 failures), and the
write forwarding of the other entry of a word removed (37 failures). The
previous design passes it in the 4x4 variant with 600 subscribers.

The top-level cases were run at the end:

```
NPB_TOP_BUILD=build/rebind/top python3 tests/top/runner.py 4x4 link_loss link_flap three_losses stale_lookups
NPB_TOP_BUILD=build/rebind/top python3 tests/top/runner.py 2x6 link_loss link_flap three_losses stale_lookups
```

They were run on two trees: the committed tree with the new session map,
health monitor and session store in place, and the working tree, which also
holds uncommitted changes of other units (lanes, egress, the table engine and
the top-level testbench itself).

| Tree | 4x4 | 2x6 |
|---|---|---|
| committed, with the new pass | 4 of 4 pass | 4 of 4 pass |
| working tree, with the new pass | 4 of 4 fail | 4 of 4 fail |
| working tree, with the previous pass | 4 of 4 fail | 4 of 4 fail |

On the working tree the result files of the new and the previous pass agree
line for line apart from the run time. The failures are frames dropped at lane
ingress with the lane buffer full, and frames sent before the first loss to
analyzers other than the model's (in link_loss, frames 1.1 and 1.5 in the 4x4
variant and 4.1 and 4.7 in the 2x6 variant), so they do not come from the pass.
An earlier run of the four 4x4 cases on the working tree, before later changes
of other units and with an earlier form of the new pass, passed.

On the committed tree with the new pass, weights, weight_live and
pdn_connections also pass in both variants. full_table fails in the 4x4 variant
(INSERT_FAILS 27 read against 51 in the model) in the same way with the
previous pass, and was not run in the 2x6 variant.

## Not done

- The pass reads each word once to scan it and once more for each move, so a
  full turn costs 32,768 reads plus one a move. The budget of 65,536 clocks
  for a pass holds only while at most 32,768 sessions are stale. Losing three
  of four analyzers of a full map (49,104 moves) gives about 81,900 clocks
  (910 us), and five of six (54,560 moves) about 87,300 clocks (970 us),
  before the table engine's share.
- The session map grows by about 1,800 TRELLIS_COMB with four analyzers and
  2,600 with six.
- The table engine as a whole was not placed and routed again (`make
  table-ooc`), and the full device was not built.
- Scan reads are still not forwarded, as before, and a scan that meets a word
  in the clock of its write sees the old word.
- A reserved session is still placed on the analyzer that hash steering chose
  two clocks before the write, stamped with the epoch of the write clock, as
  before. A placement in the two clocks after a loss can therefore bind it to
  the lost analyzer under its new epoch. This was not changed or tested.
- Hold paths of the out-of-context runs were not examined.
