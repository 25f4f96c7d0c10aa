# Logic per unit and region fill of the release tree

`make utilization` was run on ac46915, whose RTL is also that of 1567ecc
(yosys 0.69, `synth_ecp5 -iopad -nowidelut -noflatten`, every module kept).
Its two tables are units-4x4.md and units-2x6.md, written by
`flow/unit_table.py` and copied here unchanged. The units add up exactly to
the flattened netlist in every cell type in both variants, as the script
checks. LUT4 total is LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4.

## Growth since 4a22f03

| Unit, 4x4 | 4a22f03 | ac46915 | Change in the tree |
|---|---:|---:|---|
| table engine with its submodules | 23,447 | 26,986 | insert steps 5 and 6, stash return, batched insert reads, registered compares and boundaries |
| table engine, own logic | 13,491 | 16,978 | |
| pending queue manager | 6,697 | 9,215 | reads ahead of the lock, release before the lock, yielding flush walk, registered outputs |
| parser lane, each | 3,367 to 3,404 | 3,643 to 3,672 | registered receive path and engine intake |
| egress crossbar | 1,659 | 2,113 | registered outputs and release ready |
| SRAM controller | 822 | 1,912 | command next register, start terms a clock ahead, registered client boundary, held writes across a reset |
| flattened netlist, LUT4 total | 63,471 | 72,643 | |
| flattened netlist, TRELLIS_FF | 35,576 | 42,677 | |
| flattened netlist, DP16KD | 168 | 171 | |

The 2x6 netlist is 67,532 LUT4 total, 38,201 flip-flops and 187 DP16KD
(58,741, 31,802 and 184 at 4a22f03). No function was removed and nothing
was added to bring a unit to its figure. The units above their figure are
those of the 2026-12-22 record, and all of them have grown. The table engine
with its submodules is 3.17 (4x4) and 3.26 (2x6) times the specification's
8,500 and the pending queue manager 1.84 times its 5,000. The SRAM
controller is now 1.27 times its estimate of 1,500, for the registers of the
command path and the held-write buffer that its timing fixes added.

## Region fill

After packing, the 4x4 netlist has 72,777 TRELLIS_COMB of the device's
83,640 and the 2x6 68,306. A pre-place script run by nextpnr on the packed
netlists of both variants counted, for each floorplan region, the COMB, FF
and RAMW cells that the region rules give it and the bels of each kind
inside it. A RAMW cell (the write port of a distributed RAM) takes slice C of
its tile, whose two LUTs are then lost, so the fill below counts COMB cells
plus two for each RAMW.

| Region | ac46915: bels | 4x4 | 2x6 | 1567ecc: bels | 4x4 | 2x6 | present: bels | 4x4 | 2x6 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| ports_left, ports_right | 8,840 each | 81% | 81% | 8,160 each | 88% | 88% | 8,840 each | 81% | 81% |
| sram | 3,296 | 58% | 58% | 2,328 | 83% | 83% | 3,104 | 62% | 62% |
| host | 2,080 | 12% | 12% | 768 | 33% | 33% | 768 | 33% | 33% |
| core | 60,584 | 98.8% | 91.2% | 64,224 | 93.2% | 86.0% | 62,088 | 96.4% | 89.0% |

The host figure counts every cell under `host.` before the packer's
groups are settled. The 4x4 routes of 7574154 and 992b683, which did not
finish, had the old regions with 92.4% and 96.4% core fill by the same count.
The 2x6 route of 9587e23, the only one to meet every clock, had 86.7%.

1567ecc gave the core 3,640 more LUTs with 13-column port regions, a
four-row SRAM strip and a small host region. Its placements (both variants,
seeds 1 to 4) were stopped when the placer's estimates came out: tx_clk
fell from 112-141 MHz to 99-134 MHz and sram_core_clk from 125-142 MHz to
67-134 MHz against the regions of ac46915, while core_clk stayed at 65 to
79 MHz. The present regions keep the port regions and the SRAM strip of
ac46915 and only shrink the host region to the corner by its pins and drop
the SRAM region's second box, which held no block RAM. The 4x4 seed 2
placement of 1567ecc (estimates core_clk 72.75, sram_core_clk 134.41,
tx_clk 133.99 MHz) was left to route as a test of the 93% fill.

| Placer estimate, MHz | ac46915 regions | 1567ecc regions |
|---|---|---|
| 2x6 sram_core_clk, seeds 1 to 4 | 127.00, 125.03, 130.07, 142.39 | 67.23, not placed, 112.08, 88.18 |
| 2x6 tx_clk | 114.56, 111.72, 138.60, 122.77 | 108.71, not placed, 101.84, 99.33 |
| 4x4 sram_core_clk | 124.77, 129.15, 128.75, 134.34 | 101.44, 134.41, 117.73, 90.66 |
| 4x4 tx_clk | 120.03, 128.65, 138.10, 140.51 | 108.40, 133.99, 121.85, 121.85 |
| 4x4 core_clk | 67.01, 76.40, 69.97, 70.61 | 78.68, 72.75, 66.13, 70.47 |

## Not checked

The fill was counted by region rule, not from a placed design, and the
count of lost LUTs for a RAMW cell was read from the bel counts of the
device (one RAMW bel a tile, beside slice C), not from nextpnr's source.
Moving distributed RAM into block RAM, or any other change that would cut
the core's LUTs, was not tried.
