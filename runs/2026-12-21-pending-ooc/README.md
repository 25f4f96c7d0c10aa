# Pending queue manager out of context

The pending queue manager (`pending_manager` with its SRAM port and release
copy) was synthesized with yosys 0.69 (`synth_ecp5`) and placed and routed
alone with nextpnr-ecp5 0.11 in out-of-context mode on the LFE5U-85F,
CABGA554, speed grade 8, at 120 MHz, a third above the 90 MHz core clock.
`make pending-ooc` runs seeds 1 to 3 side by side. For the final RTL, seeds
1 and 2 were run by the target and seed 3 by hand with the same command
line. The default parameters were used (4 taps, 4 analyzers, 45,056 queues,
479,232 log pairs).

The unit does not meet 120 MHz, and it does not yet meet the 90 MHz core
clock. It is also above the requirements' estimate of 5,000 LUTs.

## Results

| Seed | Fmax | Target |
|---|---|---|
| 1 | 85.17 MHz | 120 MHz, failed |
| 2 | 84.08 MHz | 120 MHz, failed |
| 3 | 89.80 MHz | 120 MHz, failed |

| Resource | Used | Estimate |
|---|---|---|
| LUT4 after packing (nextpnr) | 8,958 (9,308 logic cells) | 5,000 |
| of which yosys LUT4, carry cells, distributed RAM cells | 5,574, 624, 356 | |
| DFF | 2,592 | |
| DP16KD | 28 | 32 |

```
pnr-1.log: ERROR: Max frequency for clock 'clk': 85.17 MHz (FAIL at 120.00 MHz)
pnr-2.log: ERROR: Max frequency for clock 'clk': 84.08 MHz (FAIL at 120.00 MHz)
pnr-3.log: ERROR: Max frequency for clock 'clk': 89.80 MHz (FAIL at 120.00 MHz)
pnr-1.log: Info:     Total LUT4s:      8958/83640    10%
pnr-1.log: Info:      Total DFFs:      2592/83640     3%
pnr-1.log: Info:               DP16KD:      28/    208    13%
```

The estimate for the unit is 5,000 LUTs and up to 32 block RAMs. The block
RAMs are 22 for the 45,056 queue states (2-bit state, non-empty bit and the
6-bit reserved session, 2048 x 9 each), 4 for the timeout marks (4096 x 16)
and 2 for the two staging buffers (512 x 64). The active set, its copy for
the release sweep, the descriptor cache, the SRAM journal and the small
FIFOs are in distributed RAM.

## Runs that decided something

The first complete RTL kept the queue states in block RAM and used the RAM
output directly. The critical path ran from the RAM output (4.26 ns clock to
output) through the 22-way read multiplexer into the activation pointer's
ring compare and the sequencer's state decode. It also used 34 block RAMs,
two over the estimate, because the active set was mapped twice at 102 bits.

```
ERROR: Max frequency for clock 'clk': 61.03 MHz (FAIL at 120.00 MHz)
```

A register was added after the queue-state RAM (one more clock on every
state read), the sweep was given its own 23-bit copy of the active set, and
the timeout marks were cut to 16 bits with an implied time. The path then
started at the active set's block RAM output. The active set was moved to
distributed RAM, which removed that path and three block RAMs and added
about 900 LUTs. The next paths were the sweep's distance subtract and compare
in one clock (now three registered steps), the log fit adder in the enqueue
decision (now registered), the SRAM port's read window from the read-order
FIFO through a subtract into the request ready (now registered, eight
requests early), and the activation pointer's ring compare in the state
decode (now applied one clock later).

| Step, seed 1 unless noted | Fmax | LUT4 | DFF | DP16KD |
|---|---|---|---|---|
| first RTL | 61.03 MHz (seed 2 61.69) | 7,517 | 2,395 | 34 |
| queue-state register, sweep copy, 16-bit marks | 72.65 MHz (seed 2 72.24) | 7,843 | 2,520 | 32 |
| active set in distributed RAM | 71.04 MHz (seed 2 80.12) | 8,774 | 2,446 | 29 |
| three-step sweep, registered log fit | 79.43 MHz (seeds 2, 3: 78.88, 75.60) | 8,941 | 2,483 | 28 |
| registered SRAM window, two-clock replay | 82.75 MHz (seeds 2, 3: 80.12, 82.93) | 8,886 | 2,583 | 28 |
| delayed ring compare, registered staging compares | 78.83 MHz (seeds 2, 3: 80.33, 76.45) | 8,849 | 2,672 | 28 |
| release counters only for the analyzers built | 77.84 MHz (seeds 2, 3: 83.05, 84.05) | 8,815 | 2,544 | 28 |
| staging yields to an enqueue, prefetched header patched (final) | 85.17 MHz (seeds 2, 3: 84.08, 89.80) | 8,958 | 2,592 | 28 |

## Cause and what is left

The sequencer is one state machine with about fifty states. Every state can
load the SRAM request, the active-set write data, the cache write data and
the report FIFO, so each of those registers has a wide multiplexer whose
select depends on the state and on compares of distributed-RAM outputs
(active set, descriptor cache) and of the response data. The paths left run
from those RAM outputs and the task registers through one or two 16 to
18-bit compares or adders into that decode. Closing at 120 MHz needs the
enqueue, the release and the tail walk split into their own smaller
machines that share the SRAM port, so that no state decode sees all the
compares. That has not been done. The LUT count has the same cause, with the
102-bit active set in distributed RAM, the 158-bit descriptor cache and
the 32-bit counters on top.

Not checked in this run: the variant with 2 taps and 6 analyzers (only
the width of the release counters and the egress vectors changes), and
any run with the unit placed inside the core region.
