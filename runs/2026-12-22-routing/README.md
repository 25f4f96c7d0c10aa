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

## Not done

The committed flow (`make pnr`, one nextpnr process, timing-driven) had not
finished on either variant when this record was written. The 4x4 variant has
not been routed.
