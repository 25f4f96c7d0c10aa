# Placement refinement stall and routing congestion

Full-size runs of both variants on the netlists synthesized at 18:39 (the
table engine with its control queue, the lanes after their fixes, no pending
queue manager in the core), with nextpnr-ecp5 0.11, HeAP, seed 1 and the
floorplan of `flow/regions.py`. Logs stay in `build/exp-*`.

## Cause of the stall

Runs 8 to 11 of the 2x6 record and runs 10 to 12 of the 4x4 record stopped
logging in the annealing refinement that follows HeAP, at an iteration that
repeated exactly for one netlist and seed. The annealing placer of nextpnr
picks a random bel for a cell within a small window around it and, when the
bel is taken, swaps the two cells. It tests the region of the moving cell
but not that of the cell it displaces. The status, management, register
multiplexer and reset glue at the top level had no region, so a glue cell
could move into a port or core bel and push the region cell there out to
wherever the glue cell had been. The bel search for that cell is an endless
loop that only ends when it draws a bel of the cell's region. Once the
window had shrunk to a tile or two, a core LUT pushed into a port column,
where the core owns block RAMs only, had no such bel within reach, and the
search never returned. Runs 10 and 11 of the 4x4 record, with the whole core
unconstrained or in one region overlapping the shell, had many more such
cells, so they stalled at the first iteration.

The fix gives every movable cell a region: cells outside the shell
hierarchies belong to the core (`flow/regions.py`). With disjoint regions a
swap can only exchange two cells of one region.

| Netlist of 18:39 | Before (runs 8 and 11) | After |
|---|---|---|
| 2x6, HeAP | refinement stopped after iteration 15 | 34 iterations in 383 s, routing started |
| 4x4, HeAP | refinement stopped after iteration 5 | 35 iterations in 456 s, routing started |

Two other assignments of the glue cells failed. Giving each glue cell the
most common region of its net neighbours, or only a port or core region,
made HeAP stop with "Unable to find legal placement" for a register
multiplexer LUT (`reg_rdata_LUT4_Z_29...`). The strict legalizer of HeAP
searches only within half a region's width of where the solver put a cell,
and a cell pulled between the host port, the ports and the core lies outside
that reach of a port region 18 columns wide. The core region, 89 columns
wide, does not have this limit.

## Routing

Both variants now place but do not route in reasonable time. HeAP took 244 s
(2x6) and 523 s (4x4).

| Run | Router | Result |
|---|---|---|
| 2x6 | router1 | 57,903 of 239,070 arcs left after 8,214 s of routing, 20 to 120 s for each 1,000 iterations and the count falling by about 200 arcs a minute, stopped |
| 4x4 | router1 | 186,024 of 270,942 arcs left after 2,359 s, 10 to 90 s for each 1,000 iterations, stopped |
| 2x6 | router2 | overused wires fell to 11,251 at iteration 9, then rose to 16,506 at iteration 24, stopped |
| 4x4 | router2 | 55,609 to 56,821 overused wires from iteration 4 to 6, stopped |
| 2x6 | router2, `--placer-heap-beta 0.7` | the same overuse as the default at every iteration, so the option did not change this placement, stopped |

```
2x6 router1:  Info:     510000 |   150885     355151 |  333   647 |     73826|      10.10    4675.95|
2x6 router1:  Info:     576000 |   177307     394145 |  451   549 |     63556|     121.02    6619.00|
2x6 router1:  Info:     609000 |   191239     412988 |  445   555 |     57903|      58.63    8213.57|
4x4 router1:  Info:     309000 |    72544     236455 |  338   662 |    186024|      15.53    2358.50|
2x6 router2:  Info:     iter=9 wires=1028619 overused=11251 overuse=11513 archfail=NA
2x6 router2:  Info:     iter=24 wires=1076653 overused=16506 overuse=16916 archfail=NA
```

The congestion is in the core region. The 2x6 netlist of 15:34, about 1,500
LUTs smaller, routed with router1 in 38 minutes (run 4 of the 2x6 record),
while the 4x4 core region is about 81 % full without the pending queue
manager. With the manager wired in, the 4x4 top level packs to 75,896
TRELLIS_COMB (90 % of the device), more than the core region holds.

## Narrower port regions

Port regions 12 columns wide (x 1 to 13 and 113 to 125) would have given the
core region 60,216 LUTs instead of 53,416. HeAP could not legalize a port
LUT (`port[6].unit.rx_data_LUT4_Z_3` in 2x6, a MAC LUT of port 2 in 4x4):
each side needs about 7,400 LUTs, 91 % of such a region, and the legalizer
reaches only 7 columns from the solver's location. The floorplan keeps port
regions 18 columns wide.

## What follows

Routing both variants needs a smaller core. The largest units against their
estimates, from a synthesis of the core with its hierarchy kept:

| Unit (4x4) | LUT4 equivalent | Estimate |
|---|---|---|
| table engine, own logic | 12,784 | 6,000 for the whole engine |
| table stash | 5,696 | in the engine |
| session map with its store | 5,617 | 2,500 with health |
| pending queue manager with its SRAM port and copy | 8,332 | 5,000 |
| parser lane, each of four | 4,220 | 2,400 |

## Not done

No run finished routing, so there is no timing figure of either variant on
these netlists and no placement picture. Seeds other than 1 were not run.
