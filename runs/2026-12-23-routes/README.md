# Full-size routes of 2026-12-23

Every route here was made with `make pnr` (yosys 0.69, nextpnr-ecp5 with the
static placer, the floorplan script and router1, one thread) on a machine
that ran up to twelve other jobs beside it, so router times are two to five
times those of an idle machine.

| Figure | 2x6, 261ee56 |
|---|---|
| Change in the tree | SRAM command through a next register, registered SRAM client boundary, held writes sent across an SRAM reset, table steps 1 to 4 |
| TRELLIS_COMB | 64,707 of 83,640 |
| TRELLIS_FF | 34,751 |
| DP16KD | 187 of 208 |
| Router1 time | 2,431 s |
| core_clk, 90 MHz | 86.77 MHz, fail |
| sram_core_clk, 133.33 MHz | 160.90 MHz (118.01 at a838750) |
| tx_clk, 125 MHz | 140.15 MHz |
| rx_clk[0..7], 125 MHz | 158.86 to 194.59 MHz |
| Hold violations | none |
| Clock crossings, worst routed delay (limit 8.0 ns) | 1.78 ns over 356 nets |
| Asynchronous inputs and outputs (limit 11.1 ns) | 7.95 and 8.94 ns |

`flow/check_routed.py` passed (every cell in its region, 88 of 88 RGMII pins
with their DDR register in the I/O cell). The bitstream was not packed,
because core_clk fails and the make rule stops before ecppack.

The SRAM write-run path of a838750 is gone: sram_core_clk's worst path is now
6.21 ns, 4.92 ns of it routing. core_clk's worst path is inside the table
engine, from the mixed key through the stash's compare of every entry and
the pick of the first live match (12 LUTs, 11.52 ns, 9.33 ns routing):

```
clk-to-q 0.40  0.40 Source core.engine.key_mix_value_TRELLIS_FF_Q_23.Q
routing  2.75  3.14 Net ... (34,33) -> (21,12)
logic    0.18  3.32 Source core.engine.stash.same_mix_LUT4_Z_5_D_..._3.F
...
setup    0.00 11.52 Source core.engine.stash.match_index_TRELLIS_FF_Q.DI
2.19 ns logic, 9.33 ns routing
```

0500451 registers each entry's compare before the pick (runs
2026-12-23-engine-reads). That tree has not been routed.

## The 2x6 route of 9587e23

The tree of 9587e23 adds the registered crossbar, egress queue, transmit
FIFO and receive boundaries to 248881a (SRAM start terms a clock ahead). Its
2x6 route on seed 1 meets every clock, with no hold violation, and the
bitstream packed. Router1 took 13,075 s on the loaded machine.

```
  ok   $glbnet$core_clk                            91.08 MHz  target    90.00 MHz
  ok   $glbnet$sram_core_clk                      171.29 MHz  target   133.33 MHz
  ok   $glbnet$tx_clk                             153.82 MHz  target   125.00 MHz
  ok   rx_clk[0..7]                       142.09 to 190.22 MHz  target   125.00 MHz
  ok   hold violations: 0
  ok   clock crossings: 355 nets, worst 1.85 ns, limit 8.0 ns
  ok   asynchronous inputs: worst 7.34 ns, limit 11.1 ns
  ok   asynchronous outputs: worst 9.88 ns, limit 11.1 ns
  TRELLIS_COMB   65644 of  83640
  TRELLIS_FF     36495 of  83640
  DP16KD           187 of    208
```

The report check of this tree still counted 18 asynchronous outputs, before
host_irq_n was added. Only seed 1 was routed, so the release rule (the
committed seed and one of three others) is not met, and the later trees
(table steps 5 and 6, batched insert reads, pending lock change, registered
read path) have not been routed. Placement picture:
placement-2x6-9587e23.png.

## Routes that did not finish

| Tree | Variant, seed | State when stopped |
|---|---|---|
| 7574154 | 4x4, 1 | router1 after about 6,700 s, 30,052 wires still overused |
| 7574154 | 4x4, 2 | stopped at 97 minutes to free a core, 72,525 overused |
| 992b683 | 4x4, 1 and 2 | stopped after about 7,100 s of router1 with 66,237 and 56,801 wires overused, to free the machine for the CI run |

The placer's estimate for the 4x4 route of 7574154 was 69.47 MHz for
core_clk and 103.53 MHz for sram_core_clk (before the SRAM change). The 2x6
route of 9587e23, which adds the registered crossbar, egress and receive
boundaries, routed far more slowly than that of 261ee56 with about the same
placed wire length (486,784 against 485,605), so congestion rather than
length grew. The 4x4 variant has not been routed to the end since 4a22f03.

Synthesis of the 4x4 variant at 992b683 gives 48,368 LUT4, 41,309 TRELLIS_FF
and 171 DP16KD, with every module output driven (`flow/check_driven.py`).

Placement picture of the 2x6 route of 261ee56: placement-2x6-261ee56.png.
