# Layout of the mended RTL, the second flush's walk and the routed crossing check

This run lays out the RTL of 31755d9, which adds two changes to the defect
mends of run 2026-12-24-defects (480d067): the walk of a flush written during
a table flush now starts when that table flush ends, and the scrubber's
request registers take flat terms of its state. The crossing check reads the
router's own net delays. f00957f, the commit of the figures below apart from
the layout, adds only the top-level case flush_during_flush and the wall limit
of the long cases.

## A write during a table flush

A CONTROL[0] write while a table flush ran sent `pending_flush` to the
pending queue manager as soon as the execute was idle. The manager restarted
its flush walk from queue 0 (45,056 steps of 7 clocks, 3.50 ms), and the
running table flush, which does not end before the walk has, ended up to
3.5 ms late. The engine now sends the walk of such a flush only while
`flushing` is low, so it starts when the running table flush ends and ends
well within the next one. The Flush section of the specification says so.

| Case flush_during_flush | d5827f8 | 31755d9 |
|---|---|---|
| 4x4 | fail: CONTROL[0] reads 1 at T + 15.80 ms, falls at T + 18.889 ms | pass: falls at T + 15.732 ms |
| 2x6 | fail: CONTROL[0] reads 1 at T + 15.80 ms | pass |

```
read 'flushed_twice' of 0x0003 at 15845680 ns gave 0x00000003, expected 0x00000000 under mask 0x00000001
```

The case takes 766 to 873 s of wall time a variant, so it runs in
`make test-top-long` with the other long cases, not in CI.

## core_clk path into the scrubber

The one finished route of 7b4d9c7 (2x6 seed 2) missed core_clk at 88.96 MHz.
Its worst path ran from the SRAM controller's `sram.restart` register, placed
in the SRAM region, 3.14 ns across the device into the scrubber and then
through eight LUT levels of the sweep's next state to
`sram_request_valid` (11.24 ns, 9.23 ns of routing). The restart only
changes the next state in four read states, where that state is known from
the current one, so the scrubber's request valid, odd-word and home-bucket
registers now take flat terms of the current state, the restart, the ready
and the scan and proposal flags. A simulation check stops the run if the
terms ever differ from the next state the sweep takes. The scrub and pending
runs of the engine's unit testbench pass in both variants without it firing.

## Crossing check

nextpnr's detailed timing report listed 45,311 of the 128,414 routed nets of
the 7b4d9c7 route, so the crossing check found too few nets of some
crossings (the reply queue's read pointer, the receive FIFO RAM outputs, the
SPI read data). `flow/crossing_delays.py` now reads the routed netlist back
into nextpnr (`--no-pack --no-place`, as a pre-route script that ends the run)
and writes the router's delay to every sink of each crossing net, taken by
net name, driver cell or sink cell. The implement rule runs it before
`flow/check_report.py`. Two patterns changed with it: a Gray pointer is
found by its net or by its register cell, because packing may give the net a
later user's name, and the receive FIFO data by the nets into the read
register, because the RAM outputs pass a read multiplexer first. The reply
queue's read pointer does not cross (the controller credits its reads and
leaves that queue's full flag unused, so synthesis removes its synchronizer),
so the SRAM pointers need at least 15 nets. `tests/impl/test_check_report.py`
also fails a renamed pointer net above its limit and a delay file without
its nets section.

On the 7b4d9c7 route every crossing is within its bound:

```
  ok   crossing port FIFO pointers: 336 nets, worst 1.22 ns, limit 8.00 ns
  ok   crossing SRAM queue pointers: 20 nets, worst 1.07 ns, limit 7.50 ns
  ok   crossing clock presence: 8 nets, worst 1.51 ns, limit 8.00 ns
  ok   crossing receive FIFO data: 288 nets, worst 0.12 ns, limit 22.22 ns
  ok   crossing SRAM command queue data: 99 nets, worst 0.12 ns, limit 15.00 ns
  ok   crossing SRAM reply queue data: 80 nets, worst 0.12 ns, limit 22.22 ns
  ok   crossing SPI word: 49 nets, worst 1.20 ns, limit 22.22 ns
  ok   crossing SPI word toggle: 1 nets, worst 0.52 ns, limit 11.11 ns
  ok   crossing SPI read data: 32 nets, worst 0.87 ns, limit 40.00 ns
  ok   crossing SRAM reset handshake to sram_core_clk: 2 nets, worst 1.10 ns, limit 7.50 ns
  ok   crossing SRAM reset handshake to core_clk: 2 nets, worst 0.96 ns, limit 11.11 ns
  ok   asynchronous inputs: worst 7.45 ns, limit 11.1 ns
  ok   asynchronous outputs: worst 7.63 ns, limit 11.1 ns
  ok   hold violations: 0
```

The nets from the receive FIFO RAMs to their read multiplexers and the
RAMs' own write-to-output delays are not bounded.

## Other checks of the RTL

| Check | Commit | Result |
|---|---|---|
| `.ci/run`, fresh clone, empty HOME, `NPB_TOP_JOBS=5` beside six to eight routes | f00957f | passed in 2,254 s; 134 of 136 top-level runs, the other two the expected failure freed_session_reserved; tests/impl 26 of 26 |
| `make test-top-long`, `NPB_TOP_JOBS=3` beside six routes | 84bd05b | 18 of 18 in 2,515 s; pending_store_full 1,460 s (4x4) and 1,075 s (2x6) under the new 3,600 s limit of the long cases |
| flush_during_flush, run alone | f00957f RTL (31755d9) | pass in both variants, 800 s and 779 s |
| `make coverage`, `NPB_TOP_JOBS=4` | f00957f | 93.1% of 6,744 lines, release figure 90% met; scrubber 83.9%, transmit MAC 87.1%, npb_top 50.0% |
| netlist smoke test, flow_hash and release_after_flush | 84bd05b | pass in both variants (release_after_flush 3,852 s 2x6, 3,399 s 4x4) |
| unit runs scrub and pending | 31755d9 RTL | pass in both variants |
| `make boundaries` | f00957f | passes in both variants, 23 units, none waived |
| `make test-top-xcheck` | f00957f | passes in both variants |

## Layout

`make -j4 implement VARIANTS=2x6` was started from a fresh clone of 31755d9
with an empty HOME at 01:08 UTC, with 4x4 seeds 1 and 2 beside it and, from
03:00 UTC, 2x6 seeds 5 and 6. The placements estimate core_clk at 67.29 to
72.33 MHz (2x6), as on 7b4d9c7. 2x6 seed 3 finished after 14,229 s of
router1 and meets every check of the implement rule, and its bitstream is
packed:

```
  ok   $glbnet$core_clk                            94.62 MHz  target    90.00 MHz
  ok   $glbnet$sram_core_clk                      169.20 MHz  target   133.33 MHz
  ok   $glbnet$tx_clk                             145.43 MHz  target   125.00 MHz
  ok   rx_clk[1]                                  153.12 MHz  target   125.00 MHz
  ok   hold violations: 0
  ok   crossing port FIFO pointers: 336 nets, worst 1.42 ns, limit 8.00 ns
  ok   crossing SRAM queue pointers: 20 nets, worst 1.13 ns, limit 7.50 ns
  ok   crossing clock presence: 8 nets, worst 0.98 ns, limit 8.00 ns
  ok   crossing receive FIFO data: 288 nets, worst 0.12 ns, limit 22.22 ns
  ok   crossing SRAM command queue data: 99 nets, worst 0.12 ns, limit 15.00 ns
  ok   crossing SRAM reply queue data: 80 nets, worst 0.12 ns, limit 22.22 ns
  ok   crossing SPI word: 49 nets, worst 1.25 ns, limit 22.22 ns
  ok   crossing SPI word toggle: 1 nets, worst 0.66 ns, limit 11.11 ns
  ok   crossing SPI read data: 32 nets, worst 1.07 ns, limit 40.00 ns
  ok   crossing SRAM reset handshake to sram_core_clk: 2 nets, worst 0.93 ns, limit 7.50 ns
  ok   crossing SRAM reset handshake to core_clk: 2 nets, worst 1.06 ns, limit 11.11 ns
  ok   asynchronous inputs: worst 7.47 ns, limit 11.1 ns
  ok   asynchronous outputs: worst 8.00 ns, limit 11.1 ns
  TRELLIS_COMB   64420 of  83640
  TRELLIS_FF     38985 of  83640
  DP16KD           200 of    208
check_routed: 88 of 88 rgmii pins with their ddr register in the i/o cell
check_routed: pass
```

rx_clk[0] to [7] reach 153.12 to 170.56 MHz and spi_sclk 156.79 MHz. The
worst core_clk path now runs from the engine's `sop_request` to the session
map's `spare_valid` enable, 10.57 ns with 8.73 ns of routing; the scrubber
path of 7b4d9c7 is gone from the top. placement-2x6-seed3-31755d9.png is its
placement.

| Route | 7b4d9c7 | 31755d9 |
|---|---|---|
| 2x6 seed 2 | 88.96 MHz, about 12,000 s | unfinished, 23,025 arcs queued after 14,386 s |
| 2x6 seed 3 | unfinished | 94.62 MHz, 14,229 s |
| 2x6 seed 5 | not run | 89.65 MHz, 9,137 s |

Seed 5 (started at 03:00 UTC) misses core_clk by 0.4% on a path from the
pending manager's `front_queue` to its `set_tail_pair` enable (11.15 ns,
9.14 ns of routing); sram_core_clk 177.15, tx_clk 142.21, rx_clk 140.77
worst, no hold violation, every crossing within its bound (Gray pointers
1.22 ns, SRAM pointers 0.93 ns) and asynchronous pins 7.51 / 7.69 ns. So
core_clk is met on one of the two finished seeds.

The other routes had not finished when this record was written: 2x6 seeds 1,
2 and 4 had 70,766, 17,657 and 17,762 arcs in router1's queue after about
15,000 s, seed 6 32,203 after about 9,400 s, and 4x4 seeds 1 and 2 78,186
and 94,180 after about 14,200 s. For long stretches seeds 1,
2 and 4 spent 500 to 1,500 s on a batch of 1,000 arcs with about 175,000
queued. The routes ran beside CI, coverage, the long cases and the netlist
runs, with a load of 8 to 22 on 15 cores. So `make implement` has not passed
as a whole on this RTL and the 4x4 variant is not laid out.

## Not done

The table engine out of context (`make table-ooc` on f00957f) reaches
105.74, 101.01 and 104.79 MHz on seeds 1 to 3 against 120, as before the
scrubber change (106.16, 103.63 and 104.98 on aa0389e). `make pending-ooc` was not run again, because the pending
manager did not change. The cause of the routes' length, against 2,877 to
5,635 s of router1 for the 2x6 routes of 8c6eb5b, was not found.
