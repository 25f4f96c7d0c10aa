# Release run of cb9e15e

`make -j10 implement` was started at 08:42 on a fresh clone of cb9e15e
with an empty build folder and an empty HOME (yosys 0.69, nextpnr-ecp5 with
the static placer, the floorplan script and router1, one thread a route).
It places and routes both variants on seeds 1 to 4, checks every report and
packs each bitstream whose report passes. The machine ran other simulations
beside it, with a load of 10 to 23 on 15 cores. The RTL of cb9e15e is that of
9d0439e and ac46915; cb9e15e changes only the floorplan (the host region
shrunk to the corner by its pins, the SRAM region's empty second box
dropped), which gives the core region 62,088 LUTs (run
2026-12-23-utilization).

## Routes

| Variant, seed | State at the record | core_clk, 90 MHz | sram_core_clk, 133.33 | tx_clk, 125 | rx_clk, 125 | Hold | Router1 | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 2x6, 1 | finished | 89.20, fail | 158.93 | 149.30 | 132.33 to 175.07 | not reported, run stopped at core_clk | 9,768 s | not packed |
| 2x6, 2 | finished | 90.85 | 173.91 | 147.19 | 146.58 to 186.78 | 0 violations | 5,156 s | packed |
| 2x6, 3 | finished | 93.06 | 158.65 | 148.65 | 146.82 to 178.44 | 0 violations | 6,853 s | packed |
| 2x6, 4 | finished | 92.39 | 175.99 | 151.49 | 133.19 to 168.98 | 0 violations | 6,389 s | packed |
| 4x4, 1 to 4 | routing | | | | | | | |

Each finished route also passed the report check's other sections:

```
  ok   hold violations: 0
  ok   clock crossings: 359 nets, worst 1.58 ns, limit 8.0 ns
  ok   asynchronous inputs: worst 7.85 ns, limit 11.1 ns
  ok   asynchronous outputs: worst 8.71 ns, limit 11.1 ns
  TRELLIS_COMB   68306 of  83640
  TRELLIS_FF     37619 of  83640
  DP16KD           187 of    208
check_routed: 88 of 88 rgmii pins with their ddr register in the i/o cell
check_routed: pass
```

(seed 2; seeds 3 and 4 give worst crossings of 1.69 and 1.63 ns, inputs 7.35
and 7.67 ns and outputs 7.82 and 8.39 ns). The worst core_clk path of seed 2
runs from a parser lane's output valid to the crossbar's release busy
register, 11.01 ns, 8.81 ns of it routing. The placement picture of seed 2
is placement-2x6-seed2.png.

Seed 1 misses core_clk by 0.14 ns: its worst path runs from egress queue
0's reserved count to its drop counter, 11.21 ns with 7.87 ns of routing.
The make rule stops before the report check and ecppack on a failed clock,
so seed 1 has no bitstream. The 2x6 variant therefore meets every clock,
setup and hold, on three seeds (2, 3 and 4) but not on the committed seed 1,
which the release rule asks for. The 4x4 routes were still routing after about 9,200 s of router1
with 60,608 to 85,492 wires overused. The 4x4 core fills 96.4% of its
region, and no 4x4 route has finished since 4a22f03. A 4x4 route on seed 2
with the narrower shell regions of 1567ecc (93.2% core fill) was left to run
beside them and had 43,945 wires overused after 11,249 s of router1.

## Release checks of the same RTL

| Check | Command | Result |
|---|---|---|
| Full-length rate cases, both variants | `NPB_TOP_JOBS=3 make test-top-long` | 18 of 18 pass in 957 s: line_rate_64, line_rate_1518, control_rate_with_user, control_above_rate, rebind_full_length, pending_mix_64, pending_store_full, stash_return, release_after_flush |
| Line coverage by the top-level testbench | `make coverage` | 92.8% of 6,489 lines (release figure 90%); 62 of 63 cases pass in each variant and the other is the strict expected failure freed_session_reserved |
| Netlist smoke test | `make test-top-netlist VARIANT=4x4`, `VARIANT=2x6` | flow_hash and release_after_flush pass in both variants |
| Unit outputs from a register | `make boundaries` | fails: 3 table engine ports (pending_report_ready, scrub_sram_request, scrub_sram_request_valid) |
| Four-state run | `make test-top-xcheck` | not run again; passed in both variants on 9d0439e, whose RTL is the same |
| CI | `.ci/run`, fresh clone of 95e3188, empty HOME | passes in 626 s; 124 of 126 top-level runs pass and the other two are the strict expected failures |

The figures of the long cases: pending_mix_64 carries 12,715 (4x4) and 6,334
(2x6) frames and line_rate_64 12,829 and 6,447, each with every frame
observed in model order; rebind_full_length reads SESSIONS of the lost
analyzer as 0 1 ms after the loss in both variants. The coverage and netlist
runs were made on 1567ecc, whose RTL and testbenches are those of cb9e15e.

## Not checked

No 4x4 route had finished when this record was written; they were
stopped with the session. The four-state run was not repeated.
The bitstreams were packed but not loaded into a device.
