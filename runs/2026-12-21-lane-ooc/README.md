# Parser lane out of context at 120 MHz

The parser lane (`parser_lane`, 4x4 parameters, lane 0) was synthesized alone
and placed and routed by nextpnr-ecp5 in out-of-context mode on the
LFE5U-85F-8BG554 at 120 MHz, a third above the 90 MHz core clock. The run is
`make lane-ooc LANE_OOC_SEED=n`, which runs:

```
yosys -p "read_slang <lane sources> --top parser_lane; synth_ecp5 -top parser_lane -json lane.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed n \
  --json lane.json --report report-n.json
```

The default router (router1) and placer (heap) were used with no other
settings. The unit estimate is 2,400 LUTs and 4 block RAMs.

## Result

The committed source gives the figures below.

| Seed | Fmax (MHz) | 120 MHz |
|---|---|---|
| 1 | 110.45 | missed |
| 2 | 108.10 | missed |
| 3 | 111.09 | missed |
| 4 | 110.58 | missed |

| Resource | Used | Estimate |
|---|---|---|
| LUT4 (nextpnr total, with carry and RAM halves) | 4,207 | 2,400 |
| Flip-flops | 2,499 | |
| DP16KD block RAMs | 4 | 4 |
| Distributed RAM write ports (TRELLIS_RAMW) | 36 | |

```
Info:     Total LUT4s:      4207/83640     5%
Info:               DP16KD:       4/    208     1%
Info:           TRELLIS_FF:    2499/  83640     2%
ERROR: Max frequency for clock 'clk': 110.45 MHz (FAIL at 120.00 MHz)   seed 1
ERROR: Max frequency for clock 'clk': 108.10 MHz (FAIL at 120.00 MHz)   seed 2
ERROR: Max frequency for clock 'clk': 111.09 MHz (FAIL at 120.00 MHz)   seed 3
ERROR: Max frequency for clock 'clk': 110.58 MHz (FAIL at 120.00 MHz)   seed 4
```

The 120 MHz target is not met. Every seed meets the 90 MHz core clock, the
worst with 20% margin. The best figure, 121.05 MHz on seed 1, came from
step 15 below, which Icarus cannot compile. The rewrite for Icarus (step 18)
moved the result by several MHz either way on each seed, which is the size of
the placement noise. The critical paths start at the parser's queue head or
byte count and end at the limit counter (`limit_left`) or a capture enable,
with 1.5 to 2.9 ns of logic and 5.8 to 7.2 ns of routing.

The LUT count is 1.75 times the estimate. The largest parts are the parser's
eight-byte view of its byte queue, the F-TEID list with its top-level insert,
the 112-bit hash string loaded from the MAC, IP or key fields, the 18-bit
limit counters and the eight 32-bit counters.

## Cause and fix

The first version kept absolute byte positions and compared them with 17-bit
limits in every state, decoded each element in the clock that read its
header, and applied one "enough bytes" test to every capture enable. It
reached 69.35 MHz. The lane logic was then restructured in the steps below,
each rerun on the same settings. The lane testbench passed after every step.

| Step | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 |
|---|---|---|---|---|---|
| 1 | first version | 69.35 | | | 5,113 |
| 2 | limits kept as counts from the queue head, element header registered | 74.74 | | | 4,960 |
| 3 | element decode registered | 78.00 | | | |
| 4 | byte test written per state | 79.80 | | | |
| 5 | message length limit applied a clock late | 83.52 | | | |
| 6 | VLAN tag taken in two 2-byte steps | 80.27 | | | |
| 7 | egress want bits and queue heads registered, slot read a clock after the grant | 103.31 | 97.40 | | |
| 8 | view as a word select and a byte shift, element need registered | 101.40 | 102.05 | | 4,142 |
| 9 | byte count decoded as a thermometer code | 93.42 | 91.73 | | 3,981 |
| 10 | plain captures loaded without the byte test | 99.53 | 95.37 | | 4,402 |
| 11 | byte tests per state in every arm, the shared test only ends a starved parse | 107.69 | 106.66 | | 4,907 |
| 12 | element commit on the clock after the element, finish split in two clocks | 107.93 | 107.18 | | 4,064 |
| 13 | byte queue in flip-flops, slot-full flag registered, no F-TEID clear at frame start | 107.25 | 109.34 | 115.73 | 4,402 |
| 14 | IPv6 F-TEID fold loads on its first chunk instead of a clear | 118.69 | 114.55 | 114.88 | 4,389 |
| 15 | skip test back on a carry chain | 121.05 | 115.25 | 107.28 | 4,357 |
| 16 | limits moved by whole elements (reverted) | 100.17 | 105.56 | 105.71 | 4,175 |
| 17 | limits saturated at 4,095 bytes, 14-bit subtractors (reverted) | 107.99 | 109.71 | 105.97 | 4,243 |
| 18 | step 15 rewritten for Icarus (no `inside`, no enum conditional operators, packed F-TEID list) | 107.16 | 113.51 | 106.21 | 4,312 |
| 19 | receive ready from a registered room flag (committed) | 110.45 | 108.10 | 111.09 | 4,207 |

Step 7 removed the other long path, from the crossbar grant through the
queue of slot numbers and the slot table into the word count. Step 14 also
ran seed 4 at 116.51 MHz, step 15 seed 4 at 114.84 MHz, and step 18 seeds 4
to 6 at 108.77, 114.19 and 113.30 MHz. Step 19 takes the queue room test
off the receive handshake, which had put the head register on the path to
every queue write enable. Step 16 took the skip comparison off the limit
subtractors but put a wider multiplexer in front of them and lost 15 MHz, so
it was reverted. Step 17 shortened the limit subtractors from 18 to 14 bits
and lost on every seed, which points at placement and routing of the wide
byte-count fan-out rather than at the subtractor itself. Blank cells were not
recorded, because those logs were overwritten by the next step. A trial of `--router router2` on the step 14
netlist gave 92.99 MHz on seed 2 and was not pursued.

## Open

* 120 MHz is not met on any seed of the committed source (best 111.09 MHz
  on seed 3). The remaining paths are the loop from the byte count through
  the consumed count into the limit subtractors, and the view into the
  capture enables, and routing is 70 to 80% of them. Shorter subtractors
  (step 17) and whole-element limit steps (step 16) both made it worse. The next attempt is to duplicate
  the byte count register for the limit logic, or to place the parser in a
  region of its own, and is not done.
* The LUT count is 4,207 against 2,400. With four lanes in the 4x4 variant
  this adds about 7,200 LUTs to the plan's total.
* The netlist was not simulated; only the RTL testbench was run.
