# Breaking the SRAM ready loops

The 2x6 route of runs/2026-12-22-routing reached 63.42 MHz on core_clk. Its
worst path was a loop from parser lane 0 through the pending queue manager's
record stream into the SRAM client multiplexer and back, by the client's
ready, to the read enable of the lane buffer. Two changes took the SRAM
client's ready off the paths that cross the die, and both variants were
placed and routed after each of them with `make pnr SEED=1`: the static
placer, the floorplan script, timing-driven router1, yosys 0.69 and
nextpnr-ecp5 0.11 on one thread.

## Changes

| Commit | Change |
|---|---|
| 00e2552 | The pending queue manager takes lane words into a two-word FIFO, and the lanes' ready is its registered room flag. |
| ab8852d | The table engine's SRAM port takes a request that meets a stalled stage register into a spare register, and its ready is the registered emptiness of the spare. |

Both pass `make lint`, their unit testbenches and the 104 top-level runs.
Out of context, the pending queue manager gives 146.26, 140.61 and 143.33 MHz
(seeds 1 to 3, 120 MHz). The table engine gives 102.99, 98.68 and 95.86 MHz
after ab8852d against 106.38, 101.07 and 105.33 MHz before it. Out of context
the SRAM ready is a port, and none of the three worst paths passes through
the table port (session store output to the health monitor, an alternate
match to the found slot, the token clock of the session map), so that spread
is placement noise of the engine's own paths.

## Results

| Figure | 4x4, 00e2552 | 2x6, 00e2552 | 4x4, ab8852d | 2x6, ab8852d |
|---|---|---|---|---|
| LUT4 after synthesis | 42,444 | 38,611 | 42,505 | 38,724 |
| TRELLIS_COMB | 63,288 | 59,223 | 63,353 | 59,336 |
| TRELLIS_FF | 34,981 | 31,253 | 35,079 | 31,351 |
| DP16KD | 168 of 208 | 184 of 208 | 168 of 208 | 184 of 208 |
| Global clocks (DCCA) | 14 of 56 | 14 of 56 | 14 of 56 | 14 of 56 |
| Router1 time | 6,075 s | 1,573 s | 4,139 s | 1,640 s |
| core_clk, 90 MHz | 66.23 MHz, fail | 69.70 MHz, fail | 66.34 MHz, fail | 72.35 MHz, fail |
| sram_core_clk, 133.33 MHz | 170.91 MHz | 159.36 MHz | 139.00 MHz | 152.46 MHz |
| tx_clk, 125 MHz | 137.99 MHz | 138.03 MHz | 142.37 MHz | 151.70 MHz |
| rx_clk[0..7], 125 MHz | 149.30 to 177.71 | 153.89 to 176.21 | 159.11 to 194.14 | 158.13 to 182.82 |
| spi_sclk, 25 MHz | 140.10 MHz | 153.14 MHz | 143.14 MHz | 150.78 MHz |
| Hold violations | none | none | none | none |
| Clock crossings, worst routed delay (limit 8.0 ns) | 1.73 ns | 1.63 ns | 1.95 ns | 1.54 ns |
| Asynchronous outputs, worst (limit 11.1 ns) | 9.06 ns | 8.32 ns | 8.76 ns | 8.03 ns |
| Bitstream, compressed | 1,689,813 bytes | not packed | 1,688,797 bytes | 1,653,796 bytes |

`flow/check_routed.py` passed on all four: every cell in its region and 88 of
88 RGMII pins with their DDR register in the I/O cell. Every clock but
core_clk meets its constraint, so nextpnr ends with an error after writing
its outputs, and the make rule stops before ecppack. ecppack was run by hand
on the configurations in the table. The 2x6 route of 00e2552 was not packed.
Excerpt of `flow/check_report.py --io-checks` for 2x6 at ab8852d:

```
  FAIL $glbnet$core_clk                            72.35 MHz  target    90.00 MHz
  ok   $glbnet$sram_core_clk                      152.46 MHz  target   133.33 MHz
  ok   $glbnet$tx_clk                             151.70 MHz  target   125.00 MHz
  ok   hold violations: 0
  ok   clock crossings: 350 nets, worst 1.54 ns, limit 8.0 ns
  ok   asynchronous inputs: worst 4.94 ns, limit 11.1 ns
  ok   asynchronous outputs: worst 8.03 ns, limit 11.1 ns
  TRELLIS_COMB   59336 of  83640
  DP16KD           184 of    208
  DCCA              14 of     56
```

## What limits core_clk

After 00e2552, the worst path of both variants started at the core reset
register, which drives the whole core and was placed far from the SRAM
region. It passed the reset handshake's hold, the SRAM client's ready and the
table port's issue into the engine's arbitration of its four request sources,
and back to the port's stage register (2x6: 14.35 ns, 12.40 ns of routing;
4x4: 15.10 ns, 12.98 ns of routing). ab8852d removed the engine from it.

After ab8852d the 2x6 variant is limited by the egress path to a transmit
FIFO. The FIFO's full flag is a ten-bit compare of the write pointer with the
decoded read pointer, five LUT levels in the port region, and its ready goes
across the die to the egress queue, whose pop and credit logic was placed
back beside the port:

```
Info:   clk-to-q  0.40  0.40 Source port[1].unit.tx_ready_..._TRELLIS_FF_DI.Q
Info:    routing  4.18  8.21 Net core_tx_ready[5] (12,15) -> (49,68)
Info:    routing  3.93 12.33 Net core.queues[0].queue.output_pop_LUT4_Z_C[1] (49,68) -> (16,19)
Info:      setup  0.00 13.82 Source core.queues[0].queue.output_credit_TRELLIS_FF_Q_1.DI
Info: 2.02 ns logic, 11.81 ns routing
```

The 4x4 variant is limited by the core reset again, now through the reset
handshake's restart into the pending SRAM port's request and the client
multiplexer to the write data of the command FIFO:

```
Info:   clk-to-q  0.40  0.40 Source core_reset_TRELLIS_FF_Q.Q
Info:    routing  5.02  5.41 Net core_reset (108,91) -> (91,5)
Info:    routing  1.71 10.59 Net core_sram_request_valid_LUT4_D_Z[2] (94,6) -> (61,4)
Info:    routing  1.93 12.69 Net sram.command_in[98] (61,4) -> (24,3)
Info:    routing  1.50 15.01 Net sram.command_in[79] (24,3) -> (44,4)
Info:      setup  0.00 15.07 Source sram.command_queue.storage.0.19$DPRAM_COMB3.WD
Info: 2.02 ns logic, 13.06 ns routing
```

The next step is a full flag registered a word early in the transmit FIFO and
a local copy of the core reset in the SRAM controller, set with the core
reset and cleared a clock after it. Behind those the table engine's own paths
remain: out of context it reaches about 100 MHz against 120 MHz, and routing
is 80 to 90 % of each of its worst paths.

## After the full flag and the local reset

d0d2fbc takes both steps. Its 2x6 route (seed 1, router1 1,459 s) reaches
82.78 MHz on core_clk, with every other clock met, no hold violation, the
crossings within 1.56 ns, 59,362 TRELLIS_COMB, 184 DP16KD, `check_routed`
passing and a bitstream of 1,653,708 bytes. The 4x4 route of d0d2fbc was
started and had not finished when this record was written.

```
  FAIL $glbnet$core_clk                            82.78 MHz  target    90.00 MHz
  ok   $glbnet$sram_core_clk                      145.90 MHz  target   133.33 MHz
  ok   $glbnet$tx_clk                             144.45 MHz  target   125.00 MHz
  ok   hold violations: 0
```

Its worst path is the lane intake grant of the table engine, which returns
to the parser state of lane 0:

```
Info:   clk-to-q  0.40  0.40 Source core.engine.grant_valid_TRELLIS_FF_Q.Q
Info:    routing  2.13  2.52 Net core.engine.grant_valid (53,60) -> (55,26)
Info:    routing  1.85  6.45 Net core.engine.intake_take (54,36) -> (47,62)
Info:    routing  1.74  8.93 Net core.lanes[0].parser.count_bad_LUT4_A_Z_LUT4_Z_1_D[1] (47,62) -> (24,67)
Info:      setup  0.00 12.08 Source core.lanes[0].parser.parser.state_TRELLIS_FF_Q_20.DI
Info: 2.19 ns logic, 9.89 ns routing
```

The same grant loop was the worst path of one out-of-context seed of the
engine. A registered ready toward the lanes, as in the pending intake, is
the fix it points to.

![4x4, make pnr, seed 1, ab8852d](placement-4x4-seed1.png)

![2x6, make pnr, seed 1, ab8852d](placement-2x6-seed1.png)

## Not done

Seeds other than 1 were not run. The 4x4 variant of d0d2fbc was not
routed to the end. The engine's own paths were not changed in this step.
