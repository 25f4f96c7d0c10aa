# Routing the full design

The placements of bc9596c (runs/2026-12-22-full-size) did not route. This
record follows the runs that found where the congestion was and the
floorplan and flow changes that let the 2x6 variant route. Every run used
nextpnr-ecp5 0.11 on one thread, seed 1, and the RTL of bc9596c; only the
floorplan, the synthesis options and the placer changed. Logs stay in the
build folder.

## Where the congestion was

Router1 from the HeAP placements of bc9596c ran for about 7 minutes with
226,388 of 293,893 arcs left in 4x4 and 208,028 of 274,795 in 2x6, and was
stopped. Router2 from the same placements came down from 88,071 overused
wires (2x6) to 23,470 at its eighth iteration and then rose again. The 4x4
variant bottomed out at 66,152.

A router2 heatmap of the 2x6 run at its ninth iteration put 45,614 of the
47,680 units of overuse in the core region, and nearly all of it in the upper
half, around the table engine and the notch that the SRAM region cut into the
core (x 55 to 71, y 6 to 23). The nets with the most overuse were those of the
parser lanes, the stash, the engine's mixed key (64 nets feeding 16 stash
compares), the scrub compares, the session map and the table port.

![2x6, HeAP, old floorplan, iteration 9](congestion-2x6-heap-iter9.png)

The port regions were 18 columns wide because HeAP's strict legalizer fails
on port cells in narrower ones, and they used about 7,000 of their 11,560
LUTs each. The SRAM controller uses no block RAM (its FIFOs are distributed
RAM), so the notch served no purpose.

## Changes

- Port regions of 14 columns (x 1 to 14 and 112 to 125), which the static
  placer legalizes, and an SRAM region of the top strip (y 1 to 5) and the
  block RAM row at y 21 to 23 only. The core region grows from 53,416 to
  60,584 LUTs and loses the notch. The floorplan table in the pin and bank
  plan has the new bounds.
- Synthesis with `-nowidelut`. The 4x4 netlist goes from 43,395 LUT4, 5,207
  PFUMX and 314 L6MUX21 to 42,592 LUT4 and no wide multiplexers, and the 2x6
  netlist from 39,851 to 38,697 LUT4.
- The static placer by default in `make pnr`.

`--placer-heap-beta 0.75` and `0.8` were tried first and gave placements
identical to the default 0.9 through the fifteenth HeAP iteration, so they
were stopped.

## Runs

| Run | Floorplan | Synthesis | Placer | Router | Result |
|---|---|---|---|---|---|
| 1 | 18-column ports, notch | wide LUTs | HeAP | router1 | 4x4 226,388 arcs left after 434 s, 2x6 208,028 after 412 s, stopped |
| 2 | as 1 | wide LUTs | HeAP | router2 | 2x6 least 23,470 overused wires (iteration 8), 4x4 66,152 (iteration 4), both rising, stopped |
| 3 | as 1 | -nowidelut | static | router2 | 2x6 least 15,165 (iteration 11), 4x4 30,325 (iteration 6), rising, stopped |
| 4 | 14-column ports, notch of x 58 to 69 | -nowidelut | static | router2 | 2x6 least 3,215 (iteration 15), 4x4 19,653 (iteration 12), rising, stopped |
| 5 | 14-column ports, no notch | -nowidelut | static | router2 | 2x6 least 2,921 (iteration 9), 4x4 14,799 (iteration 6), rising, stopped |
| 6 | as 5, from the placement of run 5 | -nowidelut | static | router2, not timing-driven | 2x6 least 982 (iteration 25) then rising; with alternate weights 284 after 524 iterations, stopped |
| 7 | as 5, from the placement of run 5 | -nowidelut | static | router1 | 2x6 routed in 34 min 25 s, 1.78 GB; 4x4 43,662 arcs left after 61 min, stopped |

![2x6, static placer, new floorplan, iteration 9](congestion-2x6-static-iter9.png)

At the ninth iteration of run 6 the overuse was 4,764, a tenth of run 2's.
Router2 came close in every run on the new floorplan and then diverged, with
the overuse moving onto high-fanout control nets of the engine
(`ctl_head`, `state`, `stash_write`, `ctl_load`).

Run 7 loaded the placement from a JSON file with `--no-pack`. nextpnr derives
the frequency of each PLL output while it packs, so in that run core_clk,
tx_clk, sram_core_clk and spi_sclk were held only to the 12 MHz default, and
its figures are the maximum frequencies without timing-driven routing:

```
Info: Max frequency for clock                '$glbnet$core_clk': 61.00 MHz (PASS at 12.00 MHz)
Info: Max frequency for clock                  '$glbnet$tx_clk': 152.51 MHz (PASS at 12.00 MHz)
Info: Max frequency for clock           '$glbnet$sram_core_clk': 185.98 MHz (PASS at 12.00 MHz)
Info: Max frequency for clock                       'rx_clk[0]': 168.38 MHz (PASS at 125.00 MHz)
```

Its worst core_clk path ran from the valid flag of parser lane 0 to the
enqueue decision of the pending queue manager, 1.56 ns of logic and 3.71 ns
of routing in its first five steps. `flow/check_routed.py` passed on it
(every cell in its region, 88 of 88 RGMII pins with their DDR register in the
I/O cell), and it used 184 of 208 block RAMs.

![2x6, static placer, routed](placement-2x6-static-routed.png)

## The committed flow

`make pnr VARIANT=2x6 SEED=1` on 16960d6 (synthesis, then one nextpnr
process with the static placer, the floorplan script, timing-driven router1
and the report) placed and routed the 2x6 variant: 445 s of annealing after
the static placer, and 3,588 s of routing, which spent about 20 minutes near
207,000 arcs left before it went down quickly. core_clk fails, so nextpnr
ends with an error after writing its outputs and the make rule stops there.
`flow/check_routed.py` and `flow/check_report.py --io-checks` ran, and
ecppack packed the configuration (1,635,268 bytes compressed).

```
  FAIL $glbnet$core_clk                            63.42 MHz  target    90.00 MHz
  ok   $glbnet$sram_core_clk                      185.36 MHz  target   133.33 MHz
  ok   $glbnet$tx_clk                             151.24 MHz  target   125.00 MHz
  ok   rx_clk[0]                                  162.50 MHz  target   125.00 MHz
  ok   hold violations: 0
  ok   clock crossings: 350 nets, worst 1.63 ns, limit 8.0 ns
  ok   asynchronous inputs: worst 5.60 ns, limit 11.1 ns
  ok   asynchronous outputs: worst 7.78 ns, limit 11.1 ns
  TRELLIS_COMB   58473 of  83640
  TRELLIS_FF     30830 of  83640
  DP16KD           184 of    208
```

| Figure | 2x6, seed 1 |
|---|---|
| TRELLIS_COMB | 58,473 of 83,640 (70 %) |
| TRELLIS_FF | 30,830 |
| DP16KD | 184 of 208 |
| core_clk, 90 MHz | 63.42 MHz, fail |
| tx_clk, 125 MHz | 151.24 MHz |
| sram_core_clk, 133.33 MHz | 185.36 MHz |
| rx_clk[0..7], 125 MHz | 162.50 to 178.64 MHz |
| spi_sclk, 25 MHz | 132.45 MHz |
| Hold violations | none |
| Cells outside their region | none; 88 of 88 RGMII pins with the DDR register in the I/O cell |

The worst core_clk path (15.77 ns, 2.63 ns of logic) is a loop through three
units. The valid flag of parser lane 0 reaches the pending queue manager's
enqueue decision, which drives its SRAM request into the client multiplexer
at the SRAM region, whose ready comes back to the lane and gates the read
enable of its lane buffer block RAM:

```
Info:   clk-to-q  0.40  0.40 Source core.lanes[0].parser.out_valid_TRELLIS_FF_Q.Q
Info:    routing  1.92  3.20 Net core.lanes[0].parser.out_valid_LUT4_C_D_LUT4_Z_C[1] (59,49) -> (90,44)
Info:    routing  0.90  7.19 Net core_sram_request[193] (93,20) -> (93,9)
Info:    routing  2.57 10.29 Net core.sram_request_ready_LUT4_B_Z[0] (93,9) -> (90,49)
Info:    routing  2.42 15.51 Net core.lanes[0].parser.read_issue (53,49) -> (42,82)
Info: 2.63 ns logic, 13.14 ns routing
```

A register on the pending queue manager's SRAM request, or on the ready
that returns to the lanes, breaks that loop.

The same netlist placed and routed without timing-driven placement or
routing (`--no-tmdriv`) routed in 1,358 s but reached only 51.62 MHz on
core_clk, and failed tx_clk (108.24 MHz) and sram_core_clk (92.63 MHz), so the
flow stays timing-driven.

![2x6, make pnr, seed 1](placement-2x6-seed1-pnr.png)

## Not done

The 4x4 variant has not finished routing in the committed flow, and seeds
other than 1 were not run.
