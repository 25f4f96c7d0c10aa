# Shell place and route, 4x4 variant

Full-size runs of `npb_top` with `ANALYZERS = 4`: synthesis by `flow/synth.tcl`
(yosys 0.69, `read_slang`, `synth_ecp5 -iopad`), place and route by
nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 8`, floorplan
`flow/floorplan.py`, pins `constraints/npb.lpf`), seed 1. Runs 1 to 8 used
the static placer, later runs HeAP. Logs, netlists and bitstreams stay in
`build/shell/`.

## Runs

The first runs used a throwaway core, SRAM controller and host port of the
shell's own (kept in `build/shell/stubs/`, never in the repository) to get the
shell through place and route before the real units existed. Later runs use
the real `npb_core`, `sram_controller` and `host_port` as they stood in the
tree at the time of the run.

| Run | Design | Result | Cause | Fix |
|---|---|---|---|---|
| 1 | throwaway core, port regions 9 columns wide | static placer stuck at 25 % logic overlap after 2,000 iterations, stopped | port regions about 90 % full | port regions 15 columns wide |
| 2 | as 1, wider regions | router stuck at 56,000 arcs for 10 minutes, stopped | six clocks (core, transmit, receive 0, 1, 5, 7) got no global network, see below | receive FIFOs in distributed RAM, one DCCA per receive clock |
| 3 | as 2, DCCA placed by BEL attribute | static placer assertion `checkBelAvail` | a buffer that nextpnr inserted for `sram_core_clk` had taken the chosen DCC site | no BEL attribute; nextpnr places the DCCAs on the buffers wired to each PCLKT pin |
| 4 | as 3 | routed in 5 min 41 s; every clock met except `core_clk` at 85.02 MHz | path through the combinational ready chain of the throwaway core and the FIFO full subtractor | FIFO pointers decoded into registers, full and empty by equality |
| 5 | real units, old floorplan | static placer in strict legalisation for over 25 min, stopped; the 2x6 core could not fit | the 2x6 core needs 150 block RAMs, its region held 145 | spare block RAMs of the shell regions given to the core |
| 6 | real units, HeAP placer to find the cause | "unable to find legal placement" for a carry feed cell, then for a port LUT | cells that the packer ties together (carry feed cells, a flip-flop fed through DI, wide multiplexers) had different regions or none | each packed group takes one region |
| 7 | real units, HeAP | "unable to find legal placement" for a transmit MAC LUT in ports 4 to 7 | port regions 15 columns wide, about 72 % full, with four clock domains | port regions 18 columns wide, SRAM strip 5 rows instead of 10 |
| 8 | real units, all fixes, static placer | placed in about 16 min; router slowed to about 11 s per 1,000 iterations with 37,788 of 248,439 arcs left after 25 min, stopped | congestion after the static placement; the 2x6 variant stalled the same way, while HeAP routed it | HeAP run started (run 9) |
| 9 | real units, all fixes, HeAP placer | placed in about 22 min; router stalled at 224,243 of 248,439 arcs after 11 min (125 s per 1,000 iterations), stopped at the deadline | congestion; the core of that time fills 66 % of the device and the core region is about 75 % full of logic | core region widened to the whole fabric, runs 10 and 11 |
| 10 | real units of 17:14, core in no region, HeAP | HeAP placed in 8 min 16 s; the annealing refinement printed its first iteration and no other in 19 min, stopped | see below | core region of the whole fabric |
| 11 | real units of 17:47, core region of the whole fabric, HeAP | 20 HeAP iterations in about 9 min, then no further log line for over 20 min, stopped | see below | floorplan of run 9 restored in the flow; run 12 |
| 12 | real units of 17:47, HeAP, floorplan of run 9 with the SRAM strip 2 rows high and the host region 10 columns wide | HeAP placed in 8 min 45 s; refinement at the usual speed (fifth iteration 1 min 40 s after the first); still refining when this record was written, so no routing result | | not in the flow yet |

Run 2 found a limit of nextpnr-ecp5 0.11 that decides the clocking of the
shell: a clock that reaches any pin other than a slice, distributed RAM or
I/O logic clock pin (a block RAM clock pin counts as such) can only use global
networks 0 to 7, and the tool routes its own buffers in rising order of
fanout. With block RAM on all eleven of core, transmit, SRAM and eight receive
clocks, the last six found no network.


## Congestion of run 9

The router log does not say where the congestion is, because router1 of
nextpnr-ecp5 0.11 reports only totals. Its course is clear, though: the first
55,000 iterations routed about 1,000 arcs a second with a quarter of them
ripped up, after which each 1,000 iterations took 20 to 125 s, almost half
of them ripped up, and the arcs left stayed at 224,000.

```
Info:      55000 |    13124      41875 |  206   794 |    224320|       1.32     140.06|
Info:      57000 |    13742      43257 |  392   608 |    224558|      22.19     167.83|
Info:      65000 |    17338      47661 |  484   516 |    224243|     124.70     683.52|
```

The placement explains it. In the routed 2x6 run of the same floorplan the
core region holds 32,382 of its 53,416 LUTs (61 %) and the port regions 7,303
and 7,443 of 11,560 (63 and 64 %). The 4x4 design of run 9 had 55,942
TRELLIS_COMB, of which about 16,000 sit in the shell regions, so about
40,000 (75 %) were in the core region, and the tree of 17:47 has 59,244
(about 81 % of the core region). The SRAM strip and the host region are
16 % and 18 % full. The congested arcs are therefore most likely in the core
region, the one place that is much fuller than in the 2x6 variant, and the pending queue
manager (about 9,000 LUTs) would fill it beyond what the placer can legalize.

## Refinement with a core that reaches into the shell regions

Runs 10 and 11 gave the core the tiles that the shell regions leave free,
first by leaving the core without a region, then by a core region of every
tile in the fabric. Both placed with HeAP as before, and both then stopped
making progress: the annealing refinement after HeAP (and in run 11 the step
after the last HeAP iteration) ran for over 20 minutes, where run 9 and run 4
of the 2x6 record took about 20 s an iteration. A sample of the process
with `perf` put it in one tight loop of nextpnr in both cases. The same
floorplan with the 2x6 netlist of its run 4, which had refined normally with
the old floorplan, stalled in the same way after its first refinement
iteration (run 7 of the 2x6 record), so the floorplan is the cause and not
the netlist. The flow keeps the floorplan
of run 9 until the core region can be made larger without overlapping the
shell regions. Run 12 takes 3 rows of the SRAM strip and 10 columns of the
host region (both under a fifth full) for the core, about 3,000 LUTs. With
the core region again apart from the shell regions, its refinement runs at
the usual speed, which confirms the cause. The 3,000 LUTs are not enough for
the pending queue manager, so the core region still has to grow, either by
narrower port regions (run 7 shows the limit at 15 columns) or by a router
setting that copes with a fuller region.

## Placer choice

The static placer placed both variants and left the router stalled in both
(run 8 here, run 3 of the 2x6 record), while HeAP placed the 2x6 variant in a
form that routed. `mk/impl.mk` therefore uses HeAP by default (`PLACER`), and
the router can be chosen with `ROUTER`.

## Results

The real 4x4 design of runs 8 and 9 has 55,942 TRELLIS_COMB (66 % of
83,640), 27,857 TRELLIS_FF, 760 TRELLIS_RAMW, 142 DP16KD (68 %), 14 DCCA and
3 EHXPLLL. The core held 134 of the block RAMs in the units of that time. The
tree of 17:47 (runs 11 and 12) has 59,244 TRELLIS_COMB (70 %), 31,846
TRELLIS_FF and 136 DP16KD.

| Figure | Run 4 (throwaway core) | Runs 8 and 9 (real units) |
|---|---|---|
| TRELLIS_COMB | 15,647 of 83,640 | 55,942 |
| TRELLIS_FF | 8,321 | 27,857 |
| DP16KD | 8 of 208 | 142 |
| DCCA (global clocks) | 14 of 56 | 14 |
| core_clk, target 90 MHz | 85.02 MHz, fail | not routed |
| tx_clk, target 125 MHz | 136.52 MHz | not routed |
| rx_clk[0..7], target 125 MHz | 139.65 to 152.11 MHz | not routed |
| sram_core_clk, target 133.33 MHz | 351.62 MHz | not routed |
| spi_sclk, target 25 MHz | 129.33 MHz | not routed |
| Wall time | 5 min 41 s | over 40 min each, stopped |

The 2x6 variant with the same units routed with HeAP (see its run record):
every shell clock met, `core_clk` 71.62 MHz inside the table engine.

## The MAC alone

`make ooc-mac` places and routes `ethernet_mac` (one port without its I/O
cells) out of context, with each clock a third above its own frequency.

| Clock | Target | First run | After the FIFO change |
|---|---|---|---|
| rx_clk | 166 MHz | 147.30 MHz | 185.15 MHz |
| tx_clk | 166 MHz | 152.49 MHz | 189.29 MHz |
| core_clk | 120 MHz (first run 166) | 136.39 MHz | 170.10 MHz |

One port takes 1,707 TRELLIS_COMB, 923 TRELLIS_FF, 36 TRELLIS_RAMW and one
DP16KD. The receive side is limited by the byte counter and overrun logic in
front of the FIFO write (5.4 ns, two thirds of it routing), the transmit side
by the block RAM clock-to-output of 4.26 ns into the FIFO output register.

## Checks seen to fail

Each check was run once on a bad input and failed:

* `constraints/make_lpf.py` on a copy of the I/O database without the
  PCLKT7_0 function stops with "expected one pin with function PCLKT7_0".
* `sim/shell/tb_port_loopback.sv` with the FCS bytes of `mac_tx` sent in the
  wrong order reports "line fcs wrong" for every frame.
* `sim/shell/tb_clocking.sv` with `CLKOS_FPHASE` 3 instead of 2 on the
  transmit PLL reports a lag of 2.2 ns for `tx_clk_90`.
* `flow/check_report.py` on the report of an earlier throwaway-core run exits
  1, with the receive clocks of ports 0 and 5 at 122.77 and 111.99 MHz, and
  exits 2 on run 4, whose log shows that nextpnr did not finish.
* `flow/check_routed.py` on the routed netlist of a small unrelated design
  exits 1 with 89 failures (no region cells, no RGMII I/O logic).
* `sim/shell/tb_port_loopback.sv` with the transmit FIFO as it was before the
  reset fix (words taken while the synchronized reset was still seen) reports
  a short line frame and TX_FRAMES 9 against 10, TX_BYTES 2,204 against
  2,304.

## Not done or not checked

The real 4x4 design has not been routed: static placement (run 8) and HeAP
placement (run 9) both left the router stalled, and the larger core regions
of runs 10 and 11 stalled the placer, so this variant has no timing result
with the real units, and the routed-delay checks of the pins
and crossings ran on it only with the throwaway core. A second 2x6 seed
(HeAP, seed 2) was stopped in placement refinement at the deadline. No
complete run of `make implement` has been made. Runs with router2 were started
beside runs 10 and 11 and stopped with them in placement, so there is no
router2 result. The pad-side RGMII and SRAM
timing is not computed by nextpnr; it rests on the assumed figures of the
RGMII budget.

No placement picture is kept for this variant, because no run with the real
units finished and run 4 wrote no routed netlist; the 2x6 record has one of
the same floorplan.
