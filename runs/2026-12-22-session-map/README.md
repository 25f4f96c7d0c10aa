# Session map timing and the two rebind faults

The session map, its store, the health monitor, the scrubber and the fragment
table were changed to take their paths out of the worst paths of the table
engine's out-of-context run, to raise the session map alone from 120 to
130 MHz on every seed, and to deal with the two rebind faults listed as known
issue 9.
The engine side of every port is unchanged. Every change of a session still
goes through the map's one read-modify-write port (design review row R13).

## Cause and fix

The worst paths through these units came from five places.

- The map chose from `usable` and stamped from `epoch` as they arrived from
  the engine and the health monitor, so `enable` went through the choice and
  the allocation into the TOTAL adder in one clock (11.50 ns). The map now
  registers `usable` and `epoch` together and works from that one view, and
  TOTAL follows the write decision a clock later.
- The pass's rebind operation was read from the health monitor's queue RAM and
  selected by owner before the map compared it with the five pipeline stages.
  The head of the queue is now held in a register, both owners are compared
  side by side, only the low eight bits of the handle are compared (a false
  match only delays an operation), and the issue decision drives only the
  valid bit of the read stage.
- The health monitor's scan request went through an adder (`in_flight +
  queued`) and then through the per-block-RAM read-during-write compares that
  yosys builds for the store. The occupancy is now one counter and the pass
  state a register. The store's block RAMs carry `no_rw_check`, and a read of
  the word being written is handled once in the store. Operations are kept
  from that case by the issue rule (a word about to be written holds the
  issue), so only a scan can meet it.
- The scrubber decided its slot in the clock the session word arrived from the
  store. It now registers the compare and decides a clock later.
- The fragment table folded the identifier and read the distributed RAM and
  the valid bits in one clock. It now registers the folded index in the first
  clock and reads and compares in the second. The answer still comes two
  clocks after the lookup.

The reserved-session fault came from the hash choice being made two clocks
before the write with the liveness of that clock, while the epoch was taken in
the write clock. A loss in between bound the session to the lost analyzer
under its new epoch. The choice is now made in one stage from the same clock's
liveness as the epoch it stamps. A session placed in the clock of a loss can
still go to the lost analyzer, but with its old epoch, so it is stale and
moves at its next use.

The weight fault is not fully fixed. An operation issued in the clock of the
weight write now waits for the loads to be formed again, but the at most five
operations already in the pipeline still choose with the previous weights,
because forming the loads again in flight would need a multiplier per
analyzer in the choice loop. The bound is stated in the specification
(Choice of analyzer).

## Results

Sizes from yosys 0.69 `synth_ecp5`, each module synthesized alone with four
analyzers (the session map with its store). Timing from nextpnr-ecp5 0.11 out
of context on the LFE5U-85F, CABGA554, speed grade 8.

| Unit | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|
| session map with store, 4 analyzers | 3,696 | 2,889 | 1,664 | 1,666 |
| session map with store, 6 analyzers | 4,263 | 3,567 | 1,913 | 1,928 |
| store alone | 1,204 | 433 | 735 | 705 |
| health monitor | 355 | 353 | 196 | 216 |
| scrubber | 630 | 625 | 562 | 559 |
| fragment table | 894 | 915 | 428 | 258 |

Most of the saving is the read-during-write logic that yosys placed beside
every block RAM of the store, and the store's output select. The select is
written as an AND-OR of two banks a LUT4, kept in two levels, because yosys
mapped the plain form into PFUMX and L6MUX21 trees of about 1,100 LUT4.

Session map alone (`make rebind-ooc`, now at 130 MHz). The before column is
the committed map, from runs/2026-12-21-rebind at 120 MHz; seed 1 with four
analyzers was run again at 130 MHz and gave the same 135.78 MHz.

| Analyzers | Seed | Before | After |
|---|---|---|---|
| 4 | 1 | 135.78 MHz | 145.90 MHz |
| 4 | 2 | 123.15 MHz | 146.93 MHz |
| 4 | 3 | 121.92 MHz | 145.77 MHz |
| 6 | 1 | 132.35 MHz | 130.70 MHz |
| 6 | 2 | 136.46 MHz | 137.02 MHz |
| 6 | 3 | 134.12 MHz | 138.22 MHz |

TRELLIS_COMB after packing falls from 4,648 to 3,797 with four analyzers and
from 6,107 to 5,365 with six.

Table engine (`make table-ooc`, 120 MHz). The engine is being changed in
parallel, so both columns use one copy of its files, taken at 02:59 UTC.

| Seed | Before | After |
|---|---|---|
| 1 | 93.51 MHz | 100.04 MHz |
| 2 | 97.68 MHz | 99.14 MHz |
| 3 | 94.30 MHz | 100.35 MHz |

TRELLIS_COMB falls from 22,951 to 22,145 and TRELLIS_FF from 9,008 to 8,873
(seed 1).

## Worst paths

Before, seed 3 ran from the health monitor through the store:

```
Info:   clk-to-q  0.40  0.40 Source health.queued_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.48 Source health.scan_valid_LUT4_Z.F
Info:      logic  0.19  6.00 Source map.store.read_word_PFUMX_Z_1_BLUT_LUT4_Z.OFX
Info:      setup  0.00 10.60 Source map.store.g_bank[12].memory.0.1_DOB7_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 94.30 MHz (FAIL at 120.00 MHz)
```

A run of the committed units with the engine files of 02:13 gave a scrubber
path from the store's read data to the replacement slot (10.63 ns). Earlier
runs of the engine had the path from `enable` through the choice into TOTAL
(11.50 ns) and the one from the health queue RAM through the map's issue
(10.12 ns, runs/2026-12-22-table-size).

After, all three seeds end inside the engine's own logic:

| Seed | Path | Delay |
|---|---|---|
| 1 | hx -> ctl_pop -> pf_start -> pf_arrived | 10.00 ns, 8.22 routing |
| 2 | primary_match -> found_live -> found_slot CE | 10.09 ns, 8.60 routing |
| 3 | alternate_match -> found_live -> found_slot CE | 9.97 ns, 8.48 routing |

An earlier form of the store, with the same select written as one AND-OR and
not kept in levels, put its own path first on seed 3 (105.26 MHz), a block
RAM output 45 columns and 61 rows from its bank register:

```
Info:   clk-to-q  4.26  4.26 Source map.store.g_bank[10].memory.0.1.DOB5
Info:    routing  5.24  9.50 Net map.store.g_bank[10].raw[14] (69,70) -> (24,9)
```

The same path limited the session map alone in six of the eight runs of an
earlier form of the store that cleared the unread bank registers through their
reset (116.35 to 135.83 MHz). The block RAM has no output
register in the yosys mapping (REGMODE NOREG, 4.26 ns clock to output), so
this path depends on where the placer puts the bank register. A
run of the engine in which the map's registered result started the worst path
(10.29 ns, wholly through the engine's stash and found-slot logic) is left to
the engine.

In the map alone the worst paths after the change are the choice loop
(`gained` through the choice into the load registers, 6.85 ns) and, with six
analyzers, the weight compare in front of the issue (`cost_used` to the read
stage, 7.65 ns on seed 1). That compare is the price of stopping the issue in
the clock of a weight write, and it leaves six analyzers on seed 1 at
130.70 MHz, 1.6 MHz below the committed map. Keeping the compare as a net of
its own and leaving it out of the sweep issue gave 131.53, 139.65 and
134.08 MHz with six analyzers, within the spread between seeds, so it was not
kept.

## Checks

`make session-map-test` (part of `make rebind-test` and `make test`) runs the
map alone under Icarus. It places reserved sessions 16 to 31, which hash to
analyzer 1 of four, one a clock, and loses analyzer 1 in the middle. It fails
if any result binds a session to analyzer 1 under its new epoch. It then
writes a weight in the clock of an allocation and fails unless the allocation
goes to the analyzer the new weight favours. The same target builds two
copies of the map with one fix taken out each and requires each to fail:

```
session_map: session map: passed, 21 results
planted_epoch: FAIL: session bound to lost analyzer 1 under its new epoch
planted_weight: FAIL: allocation in the clock of a weight write went to analyzer 0, not 3
```

The committed map, with only its Icarus rewrites applied, fails both checks
(two sessions bound to the lost analyzer, and the allocation on analyzer 0).

`make table-lint table-test rebind-test` pass on the final files: lint clean,
30 of 30 table tests, the planted wrong decision and queue caught, and both
rebind runs. Seeds 3 and 4 of random, flush, restart and scrub, and seed 3 of
link, pass in both variants (18 runs), and the rebind test with 8,000
subscribers passes on seeds 2 and 3 in both variants.

The rebind time is kept. With the link test at 40,000 sessions
(`+test=link +count=40000`) the last move comes 61,952 clocks (688.4 us)
after the second loss in the 4x4 variant and 51,328 clocks (570.3 us) in the
2x6 variant, against 62,036 and 51,328 before. Those runs report the same
1,861 and 1,859 reference-model failures before the first loss as the
earlier rebind record.

The five files now compile under Icarus 13 (`iverilog -g2012`), each as its
own top and the map with both analyzer counts, and so does the table engine
with them. `make test-top-xcheck` passes in both variants on the working tree
("PASS: no unknown control output").

The top-level testbench (`make test-top-all`) on the working tree of 04:05,
which holds other units' uncommitted changes and 14 new cases of another
file, gave 90 passed, 12 expected failures and 2 failures. The failures are
register_flush in both variants, a strict expected failure that now passes
(XPASS). The same case passes with the committed session map, health monitor,
scrubber, fragment table and store in a copy of that tree, so the change that
makes it pass is in another unit.

## Failed and unchecked

- No top-level case was written for the two faults. Both are races of one or
  two clocks, and the model moves stale sessions at other clocks than the
  RTL, so REBIND_MOVES differs with the clock alignment alone.
- The store's block RAM output path is not under control of the RTL. The fix
  is the block RAM output register, which needs the primitive instantiated
  with models in every simulation file list.
- Only the first path of each run was read. nextpnr reports one path a clock.
- The table engine was placed only with its files of 02:59. Its files on disk
  changed several times during this work, and one version (03:04) stops with
  responses outstanding in the 2x6 random test with the committed units as
  well.
- Hold paths were not examined.
