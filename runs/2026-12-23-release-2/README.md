# Release run of 8c6eb5b

`make -j10 implement` was run from a fresh clone of 8c6eb5b with an empty
build folder and an empty HOME, both variants on seeds 1 to 4, started at
16:01 UTC on 2026-12-23. 8c6eb5b carries the core cuts of run
2026-12-23-core-cuts (4x4 core fill 85.7%, 2x6 80.1%), the registered egress
counters and engine boundaries, and port regions that keep 11 block RAMs
beside their pins. An earlier start on aa0389e, whose port regions kept one
block RAM column a side, was stopped after placement for its tx_clk estimates
(same record).

## 2x6

All four seeds meet every clock, setup and hold, pass every check of
`flow/check_routed.py` and `flow/check_report.py`, and are packed into
bitstreams. The committed seed 1 meets core_clk at 92.09 MHz, against 89.20
MHz on the release run of cb9e15e.

| Seed | core_clk | sram_core_clk | tx_clk | rx_clk, worst | Hold | Crossings, worst | Async in / out | Router1 |
|---|---:|---:|---:|---:|---:|---:|---|---:|
| 1 | 92.09 | 172.80 | 144.11 | 144.40 | 0 | 1.60 ns | 7.53 / 9.12 ns | 3,669 s |
| 2 | 90.29 | 174.61 | 145.75 | 143.06 | 0 | 1.79 ns | 7.51 / 8.06 ns | 2,877 s |
| 3 | 92.74 | 177.34 | 156.52 | 129.55 | 0 | 1.86 ns | 6.84 / 9.76 ns | 3,553 s |
| 4 | 92.41 | 177.97 | 139.59 | 139.65 | 0 | 1.92 ns | 7.32 / 7.97 ns | 5,635 s |

Targets: core_clk 90, sram_core_clk 133.33, tx_clk and rx_clk 125 MHz, 359
crossing nets within 8.0 ns, asynchronous pins within 11.1 ns. The design
takes 63,818 TRELLIS_COMB, 38,645 TRELLIS_FF and 200 DP16KD of the device's
83,640, 83,640 and 208.

```
  ok   $glbnet$core_clk                            92.09 MHz  target    90.00 MHz
  ok   hold violations: 0
  ok   clock crossings: 359 nets, worst 1.60 ns, limit 8.0 ns
  ok   asynchronous inputs: worst 7.53 ns, limit 11.1 ns
  ok   asynchronous outputs: worst 9.12 ns, limit 11.1 ns
```

The worst core_clk path of every finished seed runs from the pending queue
manager's `copy.offer_valid` through the crossbar's `release_taken` and
`head_valid` logic to its `release_busy` register, 11.08 ns on seed 2 with
9.06 ns of routing, so seed 2's margin is 0.3%. The release handshake between
the manager's copy engine and the crossbar is the next path to register.
placement-2x6-seed1.png is the placement of seed 1.

## 4x4

No 4x4 seed had finished routing when this record was written. After about
6,100 s of router1 the four seeds still had 69,127, 109,539, 180,846 and
109,127 arcs in the router's queue (79,852 to 180,551 after 4,200 s), after placements whose estimates were
core_clk 62.76 to 73.32, sram_core_clk 121.94 to 131.06 and tx_clk 104.48 to
126.63 MHz. The run of cb9e15e (96.4% core fill) had not finished after
9,200 s either, so 85.7% fill has not yet been shown to route.

## Release checks on the RTL of 8c6eb5b

| Check | Command | Result |
|---|---|---|
| CI from a fresh clone of 97af16f (same RTL) with an empty HOME | `NPB_TOP_JOBS=3 taskset -c 10-14 bash .ci/run` | pass in 1,384 s on five cores beside the eight routes: 124 of 126 top-level runs and the two strict expected failures freed_session_reserved, every unit test, planted faults, both known misses failing as listed, `tests/impl` 7 of 7 |
| Full-length rate cases, both variants | `NPB_TOP_JOBS=2 make test-top-long` | 18 of 18 pass in 1,428 s |
| Four-state run | `make test-top-xcheck`, `VARIANT=2x6` | PASS, no unknown control output, in both variants; the SRAM model's one unknown CEN# line as before |
| Table engine out of context | `make table-ooc` on aa0389e | 106.16, 103.63 and 104.98 MHz against 120 |

| Netlist smoke test | `make test-top-netlist`, both variants | flow_hash passes in both variants (492 and 246 frames); release_after_flush had not finished when this record was written |
| Boundaries | `make boundaries` on 97af16f | PASS in both variants, every output of 23 units from a register, 0 waived |

Not run on this RTL: `make coverage`. The
bitstreams were not loaded into a device.
