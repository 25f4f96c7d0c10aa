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
settings. The unit estimate is 2,400 LUTs and 4 block RAMs. nextpnr exits
with an error when a seed misses 120 MHz, so the target fails on every seed
below.

## Result

The committed source gives the figures below.

| Seed | Fmax (MHz) | 120 MHz |
|---|---|---|
| 1 | 108.97 | missed |
| 2 | 110.13 | missed |
| 3 | 112.59 | missed |
| 4 | 114.46 | missed |
| 5 | 118.74 | missed |
| 6 | 117.38 | missed |

| Resource | Used | Estimate |
|---|---|---|
| LUT4 (nextpnr total, with carry and RAM halves) | 4,285 | 2,400 |
| Flip-flops | 3,052 | |
| DP16KD block RAMs | 4 | 4 |
| Distributed RAM write ports (TRELLIS_RAMW) | 36 | |

```
Info:     Total LUT4s:      4285/83640     5%
Info:               DP16KD:       4/    208     1%
Info:           TRELLIS_FF:    3052/  83640     3%
ERROR: Max frequency for clock 'clk': 108.97 MHz (FAIL at 120.00 MHz)   seed 1
ERROR: Max frequency for clock 'clk': 118.74 MHz (FAIL at 120.00 MHz)   seed 5
Info: 2.58 ns logic, 5.84 ns routing                                    seed 5
```

The 120 MHz target is not met. Every seed meets the 90 MHz core clock, the
worst with 21% margin. The flip-flop count grew by 553, of which 542 came at
step 20, because the lane now holds a finished parse in a register of its own
behind the engine request. The drop rule of the Parser lane section requires
it, since a frame is dropped only if it ends while both are held.

## Before and after

| Source | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Mean of 1 to 4 | LUT4 | FF |
|---|---|---|---|---|---|---|---|---|---|
| before (step 19) | 110.45 | 108.10 | 111.09 | 110.58 | | | 110.06 | 4,207 | 2,499 |
| after (step 23) | 108.97 | 110.13 | 112.59 | 114.46 | 118.74 | 117.38 | 111.54 | 4,285 | 3,052 |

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
| 19 | receive ready from a registered room flag | 110.45 | 108.10 | 111.09 | 4,207 |
| 20 | counter, port name and F-TEID fixes, finished-parse register, drop decided at the last word | 100.09 | 115.82 | 108.55 | 4,193 |
| 21 | IP limit loaded from a registered length, GTP message and sequence number captured without a view-dependent enable, protocol tests registered | 115.98 | 119.49 | 114.09 | 4,391 |
| 22 | receive handshake from registers (accepting flag, frame-length flag, registered fill test) | 116.52 | 109.79 | 113.64 | 4,415 |
| 23 | skip test registered for the next clock, both outcomes formed before the write enable (committed) | 108.97 | 110.13 | 112.59 | 4,285 |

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
recorded, because those logs were overwritten by the next step. A trial of
`--router router2` on the step 14 netlist gave 92.99 MHz on seed 2 and was
not pursued.

Step 20 changed function, not timing, and its seeds show the placement noise
of a larger netlist. Its critical paths ran from the queue head through the
byte view into the sequence number enable (seed 1), into the IP limit load
(seed 2), and from the protocol through the consumed count into the limit
subtractor (seed 3). Step 21 removed the first two kinds. The IP total length
is now captured plainly and loaded into the limit on the next clock, and the
GTP-U message and the GTPv2-C message and sequence number are taken in the
clock after the header test, so no view comparison drives a wide enable.
Step 22 then removed the receive handshake paths that seeds 2 and 3 of step
21 showed (state decode into `in_ready`, the 12-bit frame length compare into
the parser cancel). Step 23 removed the skip comparison from the consumed
count. The comparison is made a clock early from the length the current
state hands to the skip, so the consumed count of a skip clock is selected by
a register. A first form of step 23 put the queue write enable in front of an
adder and made that the critical path on two seeds (117.83, 115.21, 116.81,
then 109.25, 111.20 and 106.30 on seeds 4 to 6). The committed form compares
both cases before the enable picks one. Before the F-TEID mask of step 20 was
rewritten for Icarus it gave 114.71, 114.98, 106.67, 113.25, 110.35 and
111.12 MHz on seeds 1 to 6, and the committed source the figures in the
result table.

## Open

* 120 MHz is not met on any seed of the committed source (best 118.74 MHz on
  seed 5, mean 113.71 over six seeds). Five of the six critical paths run
  from the queue head through the byte view into the element decode
  (`dispatch_need`, through the IMSI length and take tests) or the parser
  state, with 2.2 to 2.6 ns of logic and 5.8 to 6.9 ns of routing. Seed 4
  ends at the lane buffer fill test, from the slot ring head through the
  slot start table and the fill subtractor. The seeds scatter by about
  10 MHz on each netlist, so single-seed differences between steps 21 to 23
  are not significant.
* The remaining cure is a registered view: the eight view bytes loaded each
  clock from the queue at the next head, which takes the view multiplexer off
  every decode path but puts the consumed count in front of it. It is not
  done, and no floorplan region was tried.
* The LUT count is 4,285 against 2,400. With four lanes in the 4x4 variant
  this adds about 7,500 LUTs to the plan's total, and the finished-parse
  registers add about 2,200 flip-flops.
* The netlist was not simulated; only the RTL testbench was run.
