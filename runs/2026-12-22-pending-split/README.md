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
