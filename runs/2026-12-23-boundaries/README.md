# Registered boundaries of the egress path

The egress path now crosses its floorplan regions from register to register.
A lane's or the release's words pass the crossbar through an output register
and a skid register for each destination, every ready that the crossbar
returns is a flip-flop, an egress queue's `tx_data` and `tx_valid` come from a
transmit register, and each transmit FIFO takes them into a two-word skid
behind a registered `tx_ready`. `make boundaries` lists 45 (4x4) and 43 (2x6)
unit outputs that are not driven by a register, against 76 and 78 before. The
runs were made on the tree of 7574154 with the changes of this record, on two
cores (`taskset -c 12,13`), with Verilator 5.046, yosys with read_slang and
nextpnr-ecp5. The figures before the change come from a copy of 7574154 built
the same way.

## Cause

At 7574154 the crossbar was a multiplexer. `queue_data`, `queue_valid`,
`pending_data`, `pending_valid` and `pending_queue_number` were the owning
source's words passed through LUTs, and `egress_ready` and `release_ready`
were the owned destination's ready passed back the same way, so one clock
could run from a lane across the crossbar into an egress queue, or from an
egress queue's `write_ready` through the crossbar and the pending queue
manager's `pending_fallback_valid` into the table engine. The egress queue's
`tx_data` was split from its distributed-RAM output buffer by LUTs, and the
transmit FIFO's `in_ready` was a LUT of four registers. The lane's
`egress_valid` was a LUT of its state and its output register.

## Change

| Boundary | Source side | Sink side | Round trip, buffer |
|---|---|---|---|
| lane to crossbar | `egress_valid` is the output register's valid, which is only set during a copy (simulation check in the lane) | output and skid register of the destination; `egress_ready` a register | 1 clock, 2 words |
| release to crossbar | unchanged, in the pending queue manager | as above; `release_ready` a register | 1 clock, 2 words |
| crossbar to egress queue | output register | queue input register; `write_ready` a flip-flop | the queue never stalls a copy |
| crossbar to pending queue manager | output register, with the queue number | `pending_ready`, still logic in the manager | 1 clock, 2 words in the crossbar |
| egress queue to transmit FIFO | transmit register, loaded whenever it is empty or taken | two-word skid; `tx_ready` a register | 1 clock, 2 words |

Each ready is set from the sink's state after the current clock, so it
promises room for one word in the next clock. A source fires when its valid
and the ready are both high, both registers. The crossbar sets a source's
ready in the clock after the source sees its grant, when the destination's
skid register will be empty, and clears it in the clock of the source's last
word, when the owner is cleared as before. The lanes' grant and busy timing is
unchanged. The crossbar holds 2 x 83 bits for each destination (and 2 x 16
bits of queue number for the pending one).

The transmit FIFO keeps its reset rules. `tx_ready` is cleared asynchronously
with the FIFO's write reset, so it falls in the same clock as before, and it
rises one clock after `write_reset_seen` falls. The frame tracking, the
discard of a cut frame and TX_FRAMES stay at the FIFO's input, and the skid
counts as part of the FIFO, so the write reset empties it. A first version
kept the frame tracking behind the skid and let the skid take words during a
transmit reset. reset_tx 4x4 then failed: a frame that crossed the core
boundary during the reset was written whole after it and counted in the
port's TX_FRAMES, which the testbench leaves out for a frame that spans a
transmit reset.

```
register 0x0235: model 41, read 42
register 0x0236: model 7156, read 7284
```

The MAC still starts a frame only when the whole frame is in its FIFO
(`frame_ready`, published two clocks after the last word leaves the skid),
so the added clock cannot cause an underrun at 125 MHz.

The egress testbench's reset check now starts one clock after reset rises,
because the registered ports follow reset a clock later.

## Receive path

A registered receive path was built as well: an output register after the
receive FIFO in `ethernet_mac` and a two-word input skid with a registered
`rx_ready` in the lane. It passed `make lint`, `lane-test`, `lane-line-rate`
and `sim-shell`, and `make boundaries` gave 25 ports in each variant. In the
top-level testbench lane_backpressure 4x4 failed:

```
segment 0 analyzer 0: key (167903233, 196608): lane_backpressure.5.66 left before lane_backpressure.4.14, 72412 ns apart at the taps
```

The engine took the two frames in tap order (clock 18104 and 18156), but
lane 2 had a backlog from the SRAM hold and the crossbar's round-robin gave
analyzer 0 to lane 3 first. With the receive path of 7574154 and the egress
changes of this record the case passes, and at 7574154 the two frames left
within one frame time of each other in the right order. The receive path
shifts ingress by two or three clocks, which changes one FULL drop on lane 1
and the order of the grants. The receive path was taken out again, so
`rx_data`, `rx_valid` of every port and `rx_ready` of every lane remain in
the list of the results below.

The same failure then appeared without it, on the SRAM controller change of
261ee56, which shifts the engine's answers by a few clocks. The
specification's cross-tap window assumes that the engine answers within its
budget, which an SRAM hold of 80 us breaks, so the specification (Order
guarantees) now exempts frames that reach their tap during such a hold or
while their lane still holds its backlog, and lane_backpressure declares that
interval (6d7a164). With that, the receive path was put back on top of this
record's changes: `make lint lane-test lane-line-rate sim-shell` passed, and
lane_backpressure, r10_burst and reset_rx passed in 4x4. Its figures in the
table below are those of the trial (25 ports in each variant); the full
top-level suite was run on the integrated tree (see the README).

## Results

`make boundaries`:

```
before, 4x4: FAIL: 76 unit output ports not from a register, 31 of them on a combinational path from a unit input, 0 waived, 0 stale waivers
before, 2x6: FAIL: 78 unit output ports not from a register, 33 of them on a combinational path from a unit input, 0 waived, 0 stale waivers
after,  4x4: FAIL: 45 unit output ports not from a register, 16 of them on a combinational path from a unit input, 0 waived, 0 stale waivers
after,  2x6: FAIL: 43 unit output ports not from a register, 14 of them on a combinational path from a unit input, 0 waived, 0 stale waivers
```

| Unit | Ports not from a register, before | After |
|---|---|---|
| port[0..7].unit | rx_data, rx_valid, tx_ready | rx_data, rx_valid |
| sram | request_ready | request_ready |
| status_unit | status (9 bits) | status (9 bits) |
| core.lanes[n].parser | rx_ready, egress_valid | rx_ready |
| core.engine | flush_busy, analyzer_live, pending_report_ready, pending_resolve_ready, scrub_sram_request, scrub_sram_request_valid | the same |
| core.pending | 17 ports (SRAM request, report, resolve, next, bind, release, pending_ready, pending_fallback_valid) | the same 17 |
| core.crossbar | egress_ready, release_ready, pending_data, pending_valid, pending_queue_number, queue_data, queue_valid | none |
| core.queues[n].queue | tx_data, tx_valid, write_ready | none |

`pending_fallback_valid` still lists `release_ready` among its inputs, but
that input is now a flip-flop of the crossbar, so the chain from an egress
queue to the table engine is cut there. No waiver was added.

Flat synthesis of 4x4 (`make synth VARIANT=4x4`) keeps all 171 DP16KD with
the registered `tx_ready`, and `flow/check_driven.py` reports every output of
151 modules driven, before and after.

| 4x4 flat synthesis | 7574154 | after |
|---|---|---|
| DP16KD | 171 | 171 |
| LUT4 | 46,099 | 46,345 |
| TRELLIS_FF | 38,743 | 39,768 |

Out of context at 120 MHz (`make egress-ooc`, `make lane-ooc`), routed
maximum frequency in MHz on seeds 1, 2 and 3:

| Unit | Before | After | TRELLIS_COMB and FF, before | After |
|---|---|---|---|---|
| egress queue | 135.01, 137.95, 142.69 | 141.44, 134.70, 133.64 | 758, 492 | 760, 529 |
| crossbar, 4 analyzers | 151.29, 162.95, 155.76 | 140.45, 151.47, 151.06 | 1,838, 106 | 2,284, 983 |
| crossbar, 6 analyzers | 171.73, 163.75, 171.00 | 148.04, 152.46, 140.77 | 1,619, 86 | 2,181, 1,297 |
| parser lane | 126.84, 130.62, 127.16 | 128.93, 124.86, 130.36 | 3,523, not read | 3,492, not read |

The crossbar's worst path after the change is its own grant logic, from
`lane_busy` through the release choice and the pick to `release_busy` (7.12
ns, seed 1, 4 analyzers). The queue and the lane move within the spread of
the seeds.

Latency of the bound 1518-byte frame behind the R10 burst (r10_burst, limit
40 us): 26,055 ns before and 26,087 ns after in 4x4, 26,041 ns and 26,081 ns
in 2x6. In the egress testbench the frame for the idle analyzer now leaves
202 cycles after it is ready, against 200 before, at its bound of 202 cycles.

| Test | Result after |
|---|---|
| `make lint` | passes |
| `make egress-test` (with egress-test-wrong) | 65 passed, 0 failed in each of 4 and 6 analyzers; the wrong expectation fails as it must |
| `make lane-test` | 21,456 (4x4) and 21,539 (2x6) passed, 0 failed; model check 744 passed |
| `make lane-line-rate` | 915 passed in each variant, 29 frames delivered, 0 dropped |
| `make sim-shell` | tb_clocking and tb_port_loopback pass |
| `NPB_TOP_JOBS=2 make test-top-all` | 114 passed, 2 xfailed (freed_session_reserved in both variants), 1,751 s |

## Commands

```
make -j2 boundaries                        # both variants
make lint egress-test lane-test lane-line-rate sim-shell
NPB_TOP_JOBS=2 make test-top-all
make synth VARIANT=4x4 && python3 flow/check_driven.py build/shell/4x4/npb_top.json
make egress-ooc EGRESS_OOC_SEED=1 CORE_BUILD=build/core-seed1   # and seeds 2, 3
make lane-ooc LANE_OOC_SEEDS="1 2" && make lane-ooc LANE_OOC_SEEDS=3
tests/top/runner.py 4x4 r10_burst          # and 2x6
```

## Not run or not met

- The egress testbench's burst bound is met with no margin (202 of 202
  cycles). The bound is the sum of the pipeline's registers, and the
  crossbar's output register and the queue's transmit register are not in
  that sum.
- The receive path, the SRAM controller's `request_ready`, the status
  unit's pass-through bits, the table engine's six ports and the pending
  queue manager's seventeen are not registered. `pending_ready` is still
  logic, so the crossbar's pending destination has a registered output but
  its sink's ready is not a register.
- The read-data OR trees of npb_top and npb_core, which gather registers
  from every region into the host port, are not registered. The host port's
  own outputs pass.
- The check does not flag inputs that pass through logic before their first
  register. Each registered ready here enters the source's logic (for
  example `tx_ready` into the egress queue's load enable) before a register.
- The four-state run, the coverage run, the netlist smoke test, `make
  utilization` and a full-size placement and routing were not run on this
  tree. The latency table of the budgets chapter (14 clocks of grant and
  queue pipeline, 0.30 us of egress start) does not include the three clocks
  added here (33 ns at 90 MHz).
- lane_backpressure passes, but the order of one key's frames from two taps
  after an SRAM hold rests on the crossbar's round-robin and the lanes'
  backlogs, as the receive path trial showed.
