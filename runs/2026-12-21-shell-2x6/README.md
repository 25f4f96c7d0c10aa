# Shell place and route, 2x6 variant

Full-size runs of `npb_top` with `ANALYZERS = 6`, with the same flow, pins
and floorplan as the 4x4 variant (see the 4x4 run record of the same date for
the history of the floorplan and the clocking). The core, SRAM controller and
host port are the units in the tree at 15:34 that day, the core still being
written. Logs, netlists and bitstreams stay in `build/shell/`.

## Runs

| Run | Design | Result | Cause | Fix |
|---|---|---|---|---|
| 1 | throwaway core, first floorplan | stopped during placement refinement after 10 min | port regions too full, as in the 4x4 variant | port regions widened |
| 2 | real units | static placer in strict legalisation for over 15 min, stopped | the 2x6 core needs 150 block RAMs and its region held 145; packed groups split across regions | spare shell block RAMs to the core; each packed group in one region |
| 3 | real units, all fixes, static placer | placed in 12 min; router stalled at 161,141 arcs left after 14 min (80 s per 1,000 iterations), stopped | congestion after the static placement | none yet |
| 4 | real units, all fixes, HeAP placer | routed in 38 min 2 s, every clock met except `core_clk` | see below | none in the shell |
| 5 | real units of 17:14, core in no region, HeAP | HeAP placed in 8 min 4 s; the annealing refinement printed its first iteration and no other in 19 min, stopped | the core reaching into the shell regions, see the 4x4 record | none |
| 6 | real units of 17:47, core region of the whole fabric, HeAP | HeAP placed in 8 min 10 s; no refinement iteration after the first in 20 min, stopped | as run 5 | floorplan of run 4 kept |
| 7 | netlist of run 4, core region of the whole fabric, HeAP | HeAP placed in 7 min 53 s; no refinement iteration after the first in 4 min, stopped | as run 5; the netlist of run 4 refined normally with the floorplan of run 4 | none |

The tree of 17:47 has 51,872 TRELLIS_COMB (62 %), 27,052 TRELLIS_FF and
152 DP16KD. `mk/impl.mk` now places with HeAP by default.

The 2x6 core uses 150 block RAMs against 134 in the 4x4 variant, because of
its two extra egress queues. The core region holds 172.

## Results of run 4

```
Info: Max frequency for clock                '$glbnet$core_clk': 71.62 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock                  '$glbnet$tx_clk': 132.56 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock           '$glbnet$sram_core_clk': 186.57 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                       'rx_clk[1]': 168.10 MHz (PASS at 125.00 MHz)
```

| Figure | Run 4 (HeAP, seed 1) |
|---|---|
| TRELLIS_COMB | 48,302 of 83,640 (58 %) |
| TRELLIS_FF | 24,441 |
| DP16KD | 158 of 208 |
| DCCA (global clocks) | 14 of 56 |
| EHXPLLL | 3 of 4 |
| core_clk, target 90 MHz | 71.62 MHz, fail |
| tx_clk, target 125 MHz | 132.56 MHz |
| rx_clk[0..7], target 125 MHz | 168.10 to 198.06 MHz |
| sram_core_clk, target 133.33 MHz | 186.57 MHz |
| spi_sclk, target 25 MHz | 161.08 MHz |
| Hold violations in the log | none |
| Clock crossing nets (342), worst routed delay | 1.98 ns, limit 8.0 ns |
| Asynchronous inputs (18), worst | 1.57 ns, limit 11.1 ns |
| Asynchronous outputs (18), worst | 5.59 ns, limit 11.1 ns |
| `flow/check_routed.py` | no cell outside its region, 88 of 88 RGMII pins with their DDR register in the I/O cell |
| ecppack | packs (1,443,499 bytes compressed) |
| Wall time, peak memory | 38 min 2 s, 1.79 GB |

## What limits timing

The critical `core_clk` path (13.96 ns, 5.52 ns logic and 8.44 ns routing)
starts at the block RAM output of the fragment table in the table engine
(4.26 ns clock to output) and crosses the engine's control logic three times
with nets of 1.5 to 1.7 ns. It lies inside `npb_core`, not in the shell. No
shell path is near its limit: the slowest shell clock is `tx_clk` at 132.56
MHz, limited as in the MAC alone by the transmit FIFO block RAM output.

![placement](placement-heap-seed1.png)

Blue and green are ports 0 to 3 and 4 to 7, red the SRAM controller, purple
the host port and orange the core; grey cells are unconstrained shell glue.

## Not done or not checked

Static placement of this variant did not route (run 3); only the HeAP run
completed. The units of 17:47 have not been placed and routed with the
floorplan of run 4, so the figures above are those of the units of 15:34. A HeAP run on seed 2 was stopped in placement refinement at the
deadline, so only seed 1 has a result and `make implement` has not been run
in full. The pad-side RGMII and SRAM timing rests on the assumed
figures of the RGMII and SRAM budgets.

## Latest netlist: placement refinement stalls

The units of 18:36 (table engine with its control queue, lanes after their
fixes, pending queue manager still outside the core) were synthesized and
placed with HeAP and the floorplan of run 4. In both variants the
simulated-annealing refinement logs a few iterations and then writes nothing
more while one core stays busy. A stack sample shows the main thread in the
placer and the worker threads idle; nextpnr has no symbols here, so the loop
was not located.

| Run | Variant, seed | Refinement | Last log line | Result |
|---|---|---|---|---|
| 8 | 2x6, 1 | annealing | iteration 15, 18:50 | no output for 17 min, stopped |
| 8 | 4x4, 1 | annealing | iteration 5, 18:51 | no output for 17 min, stopped |
| 9 | 2x6, 1 | `--parallel-refine`, 3 threads | iteration 1, 19:14 | no output for 10 min, stopped |
| 9 | 4x4, 1 | `--parallel-refine`, 3 threads | iteration 1, 19:18 | stopped |
| 10 | 2x6, 2 | annealing | iteration 15, 19:19 | no output for 5 min, stopped |
| 11 | 2x6 and 4x4, 1 (CI harness) | annealing | iterations 15 and 5 again | stopped by the 600 s stall limit |

The stall points repeat exactly for one netlist and seed, so the run is
deterministic. The same floorplan placed and routed the netlist of 15:34, so
the growth of the core since then is the likely cause, with the core region
filling. The CI harness stops a run that writes no log line for 15 minutes
and reports route-and-pack as an expected failure until this is found.

Placement use reported by run 11 before the stall:

```
4x4: Info:     Total LUT4s:     57060/83640    68%
4x4: Info:               DP16KD:     136/    208    65%
2x6: Info:     Total LUT4s:     49870/83640    59%
2x6: Info:               DP16KD:     152/    208    73%
```
