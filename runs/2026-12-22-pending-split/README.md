# Pending queue manager split into three machines

The pending queue manager's single sequencer was replaced by three state
machines in `pending_manager`. The walk owns the allocation point, early
timeouts, the timeout walk, the flush, the log tail and the log-full drops.
The enqueue owns the lane frame, its link, the descriptor update and the
logged report. The release owns activation, staging and copy, drain ends,
drain answers and bindings. A lock grants one machine at a time the
queue-state RAM, the active set, the descriptor cache, the log pointers and
the SRAM sequence channel, and the shared ports are driven by the lock
owner. An enqueue now writes its frame past the write point before it asks
for the lock, so the data transfer overlaps the other machines' work, and
the record is committed or left behind the write point afterwards. The port
list is unchanged.

The same flow as the earlier out-of-context record was used: yosys 0.69
`synth_ecp5`, nextpnr-ecp5 0.11 in out-of-context mode on the LFE5U-85F,
CABGA554, speed grade 8, at 120 MHz, seeds 1 to 3 side by side, through
`make pending-ooc` and `make pending-ooc-2x6`. Both targets still fail while
any seed misses 120 MHz.

## Results

120 MHz is met on every seed of both builds, and both make targets pass.
The worst seed has 1.9% margin.

| Seed | 4x4 before | 4x4 after | 2x6 before | 2x6 after |
|---|---|---|---|---|
| 1 | 109.17 MHz | 122.32 MHz | 110.36 MHz | 124.73 MHz |
| 2 | 102.79 MHz | 125.30 MHz | 114.44 MHz | 131.29 MHz |
| 3 | 102.40 MHz | 122.77 MHz | 113.71 MHz | 122.73 MHz |

| Resource | 4x4 before | 4x4 after | 2x6 before | 2x6 after | Estimate |
|---|---|---|---|---|---|
| LUT4 after packing (nextpnr) | 9,882 | 10,226 | 10,003 | 10,376 | 5,000 |
| yosys LUT4, carry cells, distributed RAM cells | 6,188, 623, 408 | 6,560, 609, 408 | | 6,646, 641, 408 | |
| DFF | 3,541 | 4,601 | 3,607 | 4,671 | |
| DP16KD | 28 | 28 | 28 | 28 | 32 |

```
ooc/pnr-1.log: Info: Max frequency for clock 'clk': 122.32 MHz (PASS at 120.00 MHz)
ooc/pnr-2.log: Info: Max frequency for clock 'clk': 125.30 MHz (PASS at 120.00 MHz)
ooc/pnr-3.log: Info: Max frequency for clock 'clk': 122.77 MHz (PASS at 120.00 MHz)
ooc/pnr-1.log: Info:     Total LUT4s:     10226/83640    12%
ooc/pnr-1.log: Info:      Total DFFs:      4601/83640     5%
ooc/pnr-1.log: Info:               DP16KD:      28/    208    13%
ooc-2x6/pnr-1.log: Info: Max frequency for clock 'clk': 124.73 MHz (PASS at 120.00 MHz)
ooc-2x6/pnr-2.log: Info: Max frequency for clock 'clk': 131.29 MHz (PASS at 120.00 MHz)
ooc-2x6/pnr-3.log: Info: Max frequency for clock 'clk': 122.73 MHz (PASS at 120.00 MHz)
```

The "before" column is the final run of the earlier record. Seed 1 of the
4x4 build was placed again from the unchanged sources and gave the same
109.17 MHz, 9,882 LUT4 and 3,541 DFF.

The unit grew rather than shrank, by 344 LUT4s and 1,060 flip-flops in the
4x4 build. Each machine keeps its own SRAM request, response and operand
registers, and the timing steps below added pipeline registers. The LUT
growth was not broken down further. The estimate of 5,000 LUTs is not met,
and the split gives no way towards it.

## Steps

Every step kept the unit testbench passing in both builds. Fmax is in MHz
for the 4x4 build, and resources are nextpnr's. The 2x6 build was placed for
the last four steps only.

| Step | Seeds 1, 2, 3 | LUT4 | DFF |
|---|---|---|---|
| A: three machines under one lock, frame written before the lock | 106.58, 111.61, 108.33 | 10,347 | 4,294 |
| B: registered active-set and cache addresses after the owner select, head check in its own clock | 110.13, 103.97, 107.82 | 10,443 | 4,337 |
| C: no write pass-through on the entry compares, ring ranks registered | 108.54, 103.80, 95.92 | 10,382 | 4,386 |
| D: registered FIFO, report-room and empty-log flags, tail check split from its decision | 111.27, 116.71, 114.72 | 10,366 | 4,395 |
| E: first free entry in two steps, registered release and walk work | 116.31, 114.69, 122.04 | 10,281 | 4,430 |
| F: copy and tail-read operands loaded in every pass, replay span a clock old | 110.42, 113.52, 110.05 | 10,357 | 4,431 |
| G: registered lock requests, registered journal write | 122.55, 113.21, 119.83 | 10,305 | 4,530 |
| H: sweep end in two steps, registered session tests | 119.47, 122.44, 117.05 | 10,273 | 4,564 |
| I: replay count instead of a subtract, window from the held span | 116.46, 119.30, 123.17 | 10,264 | 4,575 |
| J: waiting reads from the pointers, registered header-queue compares | 118.68, 120.16, 121.55 | 10,224 | 4,538 |
| K: second register after the timeout-mark RAM, queue state decoded with the bank select | 121.95, 119.90, 116.56 | 10,258 | 4,558 |
| L: more unconditional operand loads, registered prefetch-queue compare | 116.66, 122.71, 122.47 | 10,255 | 4,559 |
| M: walk and release states one-hot (final) | 122.32, 125.30, 122.77 | 10,226 | 4,601 |

| Step | 2x6 seeds 1, 2, 3 |
|---|---|
| J | 123.72, 115.19, 114.43 (two seeds limited by the timeout-mark RAM) |
| K | 118.76, 123.23, 121.86 |
| L | 120.09, 125.68, 126.53 |
| M | 124.73, 131.29, 122.73 |

The spread between seeds of one netlist reaches 8 MHz, so each step was
judged on all three seeds.

A first version of A held the lock while the frame was written and handed
the lock on a clock after each task. The Murphi case
`count_update_same_clock` (600 frames of one draining key at line rate on
three taps) then ended its drain after its check at 400 us. Writing the
frame before the lock and handing the lock on in the clock the machine
comes to rest fixed that. In that case the drain end now leaves at clock
31,246 of the test, against 33,222 with the single sequencer.

## What limits it now

Three of the six worst paths of the final runs are entry compares: the
active-set address register, the 64-entry key copy in distributed RAM and an
18-bit compare in one clock. Routing is about four fifths of their delay.

| Run | From | To | Logic | Routing |
|---|---|---|---|---|
| 4x4 seed 1 | active-set address | head-at-tail compare | 1.85 ns | 6.33 ns |
| 4x4 seed 2 | active-set address | single-record compare | 1.85 ns | 6.13 ns |
| 4x4 seed 3 | report room | release return state | 2.14 ns | 6.01 ns |
| 2x6 seed 1 | active-set address | single-record compare | 1.67 ns | 6.35 ns |
| 2x6 seed 2 | staging buffer block RAM | copy read-ahead | 4.44 ns | 3.17 ns |
| 2x6 seed 3 | enqueue state | enqueue SRAM request | 1.76 ns | 6.39 ns |

A register after the key read would remove the entry compares at the cost
of one more clock before every entry is used. The staging buffer path is
the block RAM's clock-to-output time into the copy's read-ahead in
distributed RAM. The enqueue state is still binary coded.

## Parity

Before this change the manager ignored `parity_error`. It now acts on
header and descriptor reads, and the unit testbench has a `parity` test
that plants a bad header and a bad descriptor in the SRAM model. With the
flag forced to zero in the manager the test fails seven of its checks
(161 passed, 7 failed).

| Read | Action |
|---|---|
| Head header for a release, or a header naming another queue | The rest of the queue is dropped: the entry is emptied, RECORD_DROPS and the analyzer's DROPS count one, and the drain end follows as usual. A bad prefetched header is read again first. |
| Tail header for an enqueue, or one naming another queue | No link is written. The queue starts again at the new record, and RECORD_DROPS counts one. |
| Descriptor (binding, activation, enqueue, tail walk) | The queue's records are dropped (its non-empty bit is cleared), and RECORD_DROPS counts one. Session and bucket are used as read. |
| Header at the log tail, or one naming a queue beyond the pool | The tail moves one 4-word unit at a time until it reaches a header that is the head of its queue. |
| Record data | Released as read. |

The specification's SRAM controller section asks that each record lost be
counted. The manager cannot count the records behind an unreadable link,
so it counts one for each damaged queue. This and the use of a descriptor's
session and bucket after a parity error are open questions for the
specification.

## Not checked

No run placed the unit inside the core region, and seeds 4 to 6 were not
run. The release and enqueue
throughput was measured only on `count_update_same_clock`. The parity test
covers a bad head header met by both the tail walk and the release, and a
bad descriptor met by a binding. A bad tail header met by an enqueue, a bad
descriptor met by an activation or by the tail walk, and a bad prefetched
header were not planted. The one-unit tail walk was seen only across
records of up to 700 bytes, and a live record skipped by it was not
planted.

## Size reduction

The split left the unit at about twice its LUT estimate. The active set and
the SRAM port's replay journal were moved from distributed RAM into block
RAM, the timeout marks were narrowed to keep the block RAM count at its
estimate, the event counters were moved into distributed RAM behind one
adder, and several duplicated or over-wide structures were removed or
shared between the machines. The port list is unchanged. The flow is the
one above, through `make pending-ooc` and `make pending-ooc-2x6`. The
"before" columns were placed again from the sources of the split and gave
the same results as in its record.

### Results

120 MHz is met on every seed of both builds. The worst seed has 16.7%
margin in the 4x4 build and 14.6% in the 2x6 build.

| | 4x4 before | 4x4 after | 2x6 before | 2x6 after | Estimate |
|---|---|---|---|---|---|
| LUT4 after packing (nextpnr) | 10,226 | 6,304 | 10,376 | 6,417 | 5,000 |
| TRELLIS_COMB | 10,572 | 6,586 | 10,730 | 6,699 | |
| DFF | 4,601 | 4,254 | 4,671 | 4,268 | |
| DP16KD | 28 | 32 | 28 | 32 | 32 |
| Fmax, seed 1 | 122.32 MHz | 143.45 MHz | 124.73 MHz | 137.48 MHz | |
| Fmax, seed 2 | 125.30 MHz | 140.08 MHz | 131.29 MHz | 144.95 MHz | |
| Fmax, seed 3 | 122.77 MHz | 141.66 MHz | 122.73 MHz | 137.61 MHz | |

```
ooc/pnr-1.log: Info: Max frequency for clock 'clk': 143.45 MHz (PASS at 120.00 MHz)
ooc/pnr-2.log: Info: Max frequency for clock 'clk': 140.08 MHz (PASS at 120.00 MHz)
ooc/pnr-3.log: Info: Max frequency for clock 'clk': 141.66 MHz (PASS at 120.00 MHz)
ooc/pnr-1.log: Info:     Total LUT4s:      6304/83640     7%
ooc/pnr-1.log: Info:      Total DFFs:      4254/83640     5%
ooc/pnr-1.log: Info:               DP16KD:      32/    208    15%
ooc-2x6/pnr-1.log: Info: Max frequency for clock 'clk': 137.48 MHz (PASS at 120.00 MHz)
ooc-2x6/pnr-2.log: Info: Max frequency for clock 'clk': 144.95 MHz (PASS at 120.00 MHz)
ooc-2x6/pnr-3.log: Info: Max frequency for clock 'clk': 137.61 MHz (PASS at 120.00 MHz)
ooc-2x6/pnr-1.log: Info:     Total LUT4s:      6417/83640     7%
```

The unit is still 1,304 LUT4s over its estimate in the 4x4 build and 1,417
in the 2x6 build. The block RAMs are 22 for the queue states, 3 for the
active set, 3 for the journal, 2 for the copy buffers and 2 for the timeout
marks.

The worst paths are now a release state into the waiting count (4x4 seed 1
and 2x6 seed 2, 1.92 ns logic and about 5 ns routing), the microsecond tick
into the mark count, a release state into the entry write data, and, in two
2x6 runs, the copy buffer block RAM into the copy's read-ahead as before.

### Where the LUTs went

Every LUT4 and carry cell of the flattened 4x4 netlist was shared equally
among the registers, RAM inputs and outputs that its output reaches without
passing a register. A distributed RAM cell (TRELLIS_DPR16X4) is counted as
the six LUT4s that nextpnr packs it into, and a carry cell as two. The
totals agree with nextpnr's count to within 30.

| Group | Before | After |
|---|---|---|
| active set RAM, its key copy and the entry read | 1,709 | 360 |
| SRAM port journal, replay and request select | 1,598 | 502 |
| sweep copy, sweep and first-free search | 780 | 637 |
| register read and counters | 775 | 441 |
| descriptor and header cache | 686 | 383 |
| small FIFOs (reports, drain answers, bindings, copy starts) | 452 | 436 |
| queue-state bank read and select | 402 | 278 |
| active entry, report and queue-state write data | 392 | 393 |
| machine SRAM request registers | 385 | 385 |
| release copy | 302 | 271 |
| timeout marks | 153 | 153 |
| rest of the machines and pointers | 2,564 | 2,063 |
| total | 10,198 | 6,303 |

Before the change, 408 distributed RAM cells took 2,448 LUT4s, a quarter of
the unit: the active set (104), the journal (100), the key copy of the active
set (52), the cache (44), the sweep copy (24), the drain answers (20), the
copy's read-ahead (16), the reports (14), the copy records (12), the journal's
read sequence (8), the bindings (8) and the copy starts (6). After it there
are 142, of which 16 hold the counters.

After `proc; opt` the 4x4 design has these cells. No shift wider than 17
bits is present in either version. The shifts are the lock's 3-bit picks,
the response tag decode and the one-hot walk state.

| Cells after `proc; opt` | Before | After |
|---|---|---|
| `$mux` bits | 10,268 | 8,494 |
| `$pmux` bits times cases | 5,444 | 4,986 |
| `$add` and `$sub` bits | 1,583 | 988 |
| `$eq` and `$ne` cells (16 bits or wider) | 231 (32) | 231 (29) |
| `$ge`, `$gt`, `$le` and `$lt` cells | 25 | 18 |
| `$bmux`, `$demux` and shift cells | 16 | 17 |
| memory bits | 527,720 | 495,592 |

### Changes

Resources are yosys LUT4s plus two for each carry cell and six for each
distributed RAM cell, from `synth_ecp5 -noflatten` of the 4x4 build, and
nextpnr LUT4s for the steps that were placed. Every step kept the unit
testbench passing in both builds. The same netlist placed twice gives the
same result, but small changes move the count by up to 60 LUT4s in either
direction, so the smaller savings are not exact.

| Step | Change | yosys | nextpnr 4x4, 2x6 | Saved |
|---|---|---|---|---|
| | split as recorded above | 10,201 | 10,226, 10,376 | |
| A | journal in block RAM, read a clock before it is offered | 9,511 | | 690 |
| B | active set in block RAM addressed from the owner select, writes of the two clocks before passed through | 8,770 | | 741 |
| C | no collision logic on those two RAMs | 8,493 | 8,534 (4x4) | 277 |
| D | marks hold 9 bits (two block RAMs fewer), no collision logic on the queue-state banks, QUEUES count 16 bits | 8,227 | | 266 |
| E | key copy removed, entry compares taken from the entry a clock later | 7,767 | | 460 |
| F | log base set rather than added, descriptor base added to 8 bits, wrap taken from a second subtract, cache keeps 30 of the 70 header bits and no header unit | 7,419 | | 348 |
| G | journal written from the port's request, cached descriptor taken when it is used | 7,254 | 7,341, 7,431 | 165 |
| H | entry valid bit replaces the use flags, active set cleared after reset | 7,152 | | 102 |
| I | request and write-data registers cleared outside the lock, shared ports take their OR | 6,908 | | 244 |
| J | copy records in registers, register read decoded once | 6,886 | 6,901, 7,014 | 22 |
| K | record size in one add, cache compares from the registered read, the record being copied held in its own register, walk and enqueue load only the descriptor fields they use | | 6,786, 6,885 | 115, 129 |
| L | block and analyzer counters in distributed RAM with one adder | | 6,483, 6,555 | 303, 330 |
| M | no write pass-through on the cache read | 6,337 | 6,377, 6,386 | 106, 169 |
| N | counter round cleared by reset | 6,346 | 6,360, 6,429 | |
| O | count read a clock before the add | | 6,418, 6,517 | -58, -88 |
| P | round of 8 + ANALYZERS clocks, 4-bit event counts (final) | 6,316 | 6,304, 6,417 | 114, 100 |

Step C was placed with seeds 1 and 2 only, at 120.61 and 116.92 MHz. After
step J the 2x6 build missed 120 MHz on two seeds (118.46 and 117.01 MHz),
through the copy buffer select into the space check, and K removed that
path. A single adder for the analyzer counts was tried in K and taken out
again, since it put a 6-to-1 select in front of a 32-bit carry chain and
the 2x6 build fell to 117.15 MHz on seed 1. After N the counter adder was
the worst path in five of the six runs (125.83 MHz worst in the 4x4 build),
and O took it off the list at a cost of about 60 LUT4s.

The largest single step is the key copy (E). It only existed so that the
entry compares could be registered with the entry, and the settle states
now wait three clocks instead of two so that the compares, taken from the
entry, are ready. The collision logic that yosys adds to a block RAM (C, D)
and the write pass-through on the cache read (M) were left out for the
journal, the queue-state banks and the cache, because no read that is used
there can meet a write, and each of the three has a simulation check
(below). The active set keeps its own pass-through of the two writes before
an entry is read.

### Behaviour at the ports

The order of every record, report and drain end is unchanged, and the unit
testbench passes in both builds without a change to its checks. All 24 runs
of `make pending-test` pass and the reversed-order expectation fails as it
should. The same binaries also passed every test with seeds 2 to 4 and the
restart test with seeds 6 to 11 (63 further runs), and the 4x4 tests
passed with every register and memory starting from random values
(`--x-initial unique`, `+verilator+rand+reset+2`), with the unique-case
checks off because the one-hot states hold several bits before reset in
both versions. Cycle timing changed in these places.

| Place | Change |
|---|---|
| Settle states of the three machines | three clocks instead of two |
| SRAM restart replay | three clocks an entry instead of two |
| ENQUEUED, RELEASED, TIMEOUTS, TIMEOUT_FRAMES, EARLY_TIMEOUTS, RECORD_DROPS, analyzer RELEASED | read up to 9 + ANALYZERS clocks behind their events, and zero from the end of the queue clear after reset |
| Enqueue cache compares | a clock after the cache read, still a clock before they are used |

QUEUES and LOG_USED are exact as before. The testbench's `pool_full` test
used to wait on the manager's internal ENQUEUED count and now waits on the
logged reports it has seen, which are the same events. The register map
gives no read latency for counters, so the delay of up to 15 clocks is an
open question for the specification.

### Checks added

The manager and its SRAM port carry simulation checks, left out of
synthesis, for the assumptions behind the RAMs without collision logic and
the OR of the machines' registers. The first three were seen to stop the
`basic` test of the 4x4 build on a planted fault.

| Check | Planted fault | Result |
|---|---|---|
| a queue-state read that a machine uses met a write to its queue | walk reads the allocation point it opens | stopped |
| each shared port equals the registers of the machine that drives it | release registers not cleared outside the lock | stopped |
| no cache write in the three clocks before a use of its entry | enqueue writes the cache at its lookup | stopped, 3 clocks after the write |
| a replay read met a journal write | not planted | |
| 512 or more queues opened in one 8 us mark | not planted | |

### Not checked

The estimate of 5,000 LUTs is not met. What is left is spread thinly over
the three machines, the sweep, the cache, the register read and the FIFOs,
and no single structure above 400 LUT4s remains that the specification lets
go. No run placed the unit inside the core region, and seeds 4 to 6 were not
run. The checks above cover only what the unit testbench exercises. A
collision that only traffic outside it produces would not be seen, and the
queue-state banks or the cache would then return a stale or undefined value
in hardware. The top-level testbench was not run with this version. The
release throughput of `count_update_same_clock` was not measured again.
