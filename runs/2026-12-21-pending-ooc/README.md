# Pending queue manager out of context

The pending queue manager (`pending_manager` with its SRAM port and release
copy) was synthesized with yosys 0.69 (`synth_ecp5`) and placed and routed
alone with nextpnr-ecp5 0.11 in out-of-context mode on the LFE5U-85F,
CABGA554, speed grade 8, at 120 MHz, a third above the 90 MHz core clock.
Seeds 1 to 3 run side by side. Both builds (4 taps and 4 analyzers, 2
taps and 6 analyzers) have the full 45,056 queues and 479,232 log pairs.

The unit does not meet 120 MHz. Both variants meet 100 MHz on every seed,
which leaves at least 13% over the core clock for placement inside the
device. The unit is also well above the requirements' estimate of 5,000
LUTs.

## Results

| Seed | 4x4 Fmax | 2x6 Fmax | Target |
|---|---|---|---|
| 1 | 109.17 MHz | 110.36 MHz | 120 MHz, failed |
| 2 | 102.79 MHz | 114.44 MHz | 120 MHz, failed |
| 3 | 102.40 MHz | 113.71 MHz | 120 MHz, failed |

| Resource | 4x4 | 2x6 | Estimate |
|---|---|---|---|
| LUT4 after packing (nextpnr) | 9,882 | 10,003 | 5,000 |
| of which yosys LUT4, carry cells, distributed RAM cells | 6,188, 623, 408 | | |
| DFF | 3,541 | 3,607 | |
| DP16KD | 28 | 28 | 32 |

```
ooc/pnr-1.log: ERROR: Max frequency for clock 'clk': 109.17 MHz (FAIL at 120.00 MHz)
ooc/pnr-2.log: ERROR: Max frequency for clock 'clk': 102.79 MHz (FAIL at 120.00 MHz)
ooc/pnr-3.log: ERROR: Max frequency for clock 'clk': 102.40 MHz (FAIL at 120.00 MHz)
ooc/pnr-1.log: Info:     Total LUT4s:      9882/83640    11%
ooc/pnr-1.log: Info:      Total DFFs:      3541/83640     4%
ooc/pnr-1.log: Info:               DP16KD:      28/    208    13%
ooc-2x6/pnr-1.log: ERROR: Max frequency for clock 'clk': 110.36 MHz (FAIL at 120.00 MHz)
ooc-2x6/pnr-2.log: ERROR: Max frequency for clock 'clk': 114.44 MHz (FAIL at 120.00 MHz)
ooc-2x6/pnr-3.log: ERROR: Max frequency for clock 'clk': 113.71 MHz (FAIL at 120.00 MHz)
```

`make pending-ooc` places the 4x4 build and `make pending-ooc-2x6` the
2x6 build. Both fail while any seed misses 120 MHz.

The block RAMs are 22 for the 45,056 queue states (2-bit state, non-empty
bit and the 6-bit tag, 2048 x 9 each), 4 for the timeout marks (4096 x 16)
and 2 for the two staging buffers (512 x 64). The active set with its two
partial copies, the descriptor cache, the SRAM journal and the small FIFOs
are in distributed RAM.

## Timing changes

Every step below kept `make pending-test` passing in both variants. Steps
that add a clock to a task change the cycle timing only. Fmax is in MHz,
and resources are those of the 4x4 build. The 2x6 runs of D and G were
made by hand with the command lines of `make pending-ooc-2x6`.

| Step | 4x4 seeds 1, 2, 3 | 2x6 seeds 1, 2, 3 | LUT4 | DFF | DP16KD |
|---|---|---|---|---|---|
| before (one binary-coded sequencer) | 85.17, 84.08, 89.80 | | 8,958 | 2,592 | 28 |
| A: registered active-set and cache reads, registered tail step and timeout due | 91.41, 88.10, 84.10 | | 9,007 | 2,644 | 28 |
| B: read register placed directly after the RAM, registered mark compare | 91.39, 91.37, 92.15 | | 9,601 | 3,169 | 28 |
| C: entry compares from a key copy, registered replay start, enqueue header check one clock later | 92.82, 99.30, 91.24 | | 9,383 | 3,185 | 30 |
| D: one-hot sequencer, registered queue-state banks, registered free entry and sweep end | 102.24, 105.46, 103.79 | 94.25, 90.32, 100.27 | 9,874 | 3,511 | 28 |
| E: D with a two-clock replay start and registered cache compares | 105.14, 103.19, 97.29 | | 9,923 | 3,539 | 28 |
| F: E with read requests keeping the write data and a registered waiting flag | 103.15, 95.21, 89.22 | | 10,005 | 3,540 | 28 |
| G: D with registered reserved-session tests and a table for the turn order | 98.07, 86.54, 84.71 | 100.46, 106.02, 102.02 | 9,834 | 3,513 | 28 |
| H: G with the changes of E (final) | 109.17, 102.79, 102.40 | 110.36, 114.44, 113.71 | 9,882 | 3,541 | 28 |

D was also placed with seeds 4, 5 and 6 (105.85, 102.93, 105.37 MHz). The
spread between seeds of one netlist reaches 8 MHz, and a step can lose on
one variant what it gains on the other (G), so each step was judged on
all seeds of both variants. E and F were not kept, because seed 3 fell
below 100 MHz. Their worst paths ended at the reset and enable inputs of
the SRAM request register, and the cause was not isolated.

A. The active set and the descriptor cache were read combinationally, and
their outputs went through the compares into the sequencer's state decode.
The reads were registered, with a write in the clock of the read passed
through. An entry is now looked at no earlier than the second clock after
its index is set, so one wait clock was added where a state used the entry
right after choosing it (drain answer, binding, tail check, release start
and resume). The tail step (record size, new tail, new fill level) and the
timeout due flag are computed every clock from registers. Synthesis moved
the new register in front of the RAM address (the usual way to map a
transparent read), so the RAM read stayed in the path.

```
A, seed 1: Source active_index_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
           Sink   pending_resolve_session_TRELLIS_FF_Q_2.CE
```

B. The register was placed directly after the RAM and the write bypass
after it, so the RAM read now ends at a flip-flop. The timeout-mark block
RAM (4.26 ns clock to output) fed the timeout compare in the same clock,
so the compare was registered as well. The limit moved to the SRAM port's
replay start (read-order RAM, subtract, maximum, subtract) and to the
entry compares in the decode.

C. The head, tail and queue number of every active entry are kept in a
third, narrow copy that is read in the same clock as the entry. The
compares against the task's queue, the log tail, the record at the tail
and the prefetched header are registered there, so the decode sees single
bits. The replay start is registered and taken one clock after a restart.
The enqueue's check of the cached tail header moved to its own clock. The
narrow copy was mapped to two block RAMs, which was corrected in D.

D. The sequencer and its return state are kept one-hot (54 states), and
the case is `unique`, so every branch and load enable decodes one bit. The
queue-state RAM is built as 22 explicit banks, each with a register after
it, before the bank select. A queue-state read now takes three clocks
instead of two, because the 4.26 ns clock to output left no room for the
22-way select. The first free entry and the end of the sweep are
registered, and the activation checks room again when its queue state
arrives. The first 2x6 run of D missed 100 MHz on two seeds, with paths
from the session compares (`session >= 64` as a 16-bit carry chain) and
from the modulo arithmetic of the turn order.

G and H. The reserved-session tests are registered (both sessions are set
at least two clocks before they are tested), and the turn order comes
from a table instead of `(turn + k) % 3`. H adds the changes of E: the
replay start is worked out from registers over two clocks, and the cache
compares with the task's queue are registered with the cache read.

## What limits it now

All six paths of the final runs start at the 16-bit waiting count, go
through the activation want, the turn order and the priority of the idle
state, and end at the load inputs of wide registers. Routing takes about
three quarters of the delay.

| Run | To | Logic | Routing |
|---|---|---|---|
| 4x4 seed 1 | SRAM request (synchronous reset) | 2.12 ns | 7.04 ns |
| 4x4 seed 2 | info_address | 2.21 ns | 7.52 ns |
| 4x4 seed 3 | task_length (enable) | 1.67 ns | 8.10 ns |
| 2x6 seed 1 | return state (synchronous reset) | 2.12 ns | 6.94 ns |
| 2x6 seed 2 | SRAM request (synchronous reset) | 1.94 ns | 6.80 ns |
| 2x6 seed 3 | task_queue | 2.04 ns | 6.75 ns |

A registered waiting flag would take the count compare out (the
activation already checks again when its queue state arrives). The idle
state would still pick among about a dozen tasks in priority order, and
each task loads the same operand registers (queue address, task header,
SRAM request). Closing at 120 MHz needs enqueue, release and the tail
walk split into their own state machines that share the SRAM port and the
queue-state RAM through a small arbiter, so that no decode sees all the
conditions. That split has not been done. It also changes how the three
tasks order their writes to the active set and to the cache, which the
present testbench would have to cover first. The LUT count has the same
cause, with the 102-bit active set in distributed RAM, the 158-bit
descriptor cache and the 32-bit counters on top.

## Earlier runs

The first complete RTL kept the queue states in block RAM and used the RAM
output directly, and used 34 block RAMs because the active set was mapped
twice at 102 bits. The queue-state read was then registered, the sweep was
given its own copy of the active set, the timeout marks were cut to 16
bits, the active set was moved to distributed RAM, and several compares
and adders were registered.

| Step, seed 1 unless noted | Fmax | LUT4 | DFF | DP16KD |
|---|---|---|---|---|
| first RTL | 61.03 MHz (seed 2 61.69) | 7,517 | 2,395 | 34 |
| queue-state register, sweep copy, 16-bit marks | 72.65 MHz (seed 2 72.24) | 7,843 | 2,520 | 32 |
| active set in distributed RAM | 71.04 MHz (seed 2 80.12) | 8,774 | 2,446 | 29 |
| three-step sweep, registered log fit | 79.43 MHz (seeds 2, 3: 78.88, 75.60) | 8,941 | 2,483 | 28 |
| registered SRAM window, two-clock replay | 82.75 MHz (seeds 2, 3: 80.12, 82.93) | 8,886 | 2,583 | 28 |
| delayed ring compare, registered staging compares | 78.83 MHz (seeds 2, 3: 80.33, 76.45) | 8,849 | 2,672 | 28 |
| release counters only for the analyzers built | 77.84 MHz (seeds 2, 3: 83.05, 84.05) | 8,815 | 2,544 | 28 |
| staging yields to an enqueue, prefetched header patched | 85.17 MHz (seeds 2, 3: 84.08, 89.80) | 8,958 | 2,592 | 28 |

## Not checked

No run placed the unit inside the core region. Seeds 4 to 6 were run only
for step D. The throughput figures of the unit testbench (clocks per
enqueue and per staged record) were not measured again after the added
clocks of steps A to D.
