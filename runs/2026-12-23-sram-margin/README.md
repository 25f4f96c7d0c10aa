# SRAM controller: start terms as registers, combined rate mixes

The tree is 261ee56 with the changes below, not committed when these runs
were made. The before figures are 261ee56 run on the same machine with the
same commands, with `make sram-io` extended to seeds 1 to 3 as below.

## Cause

On its own pins (`make sram-io`) the SRAM side of 261ee56 reached
177.40 MHz with seed 1 against its 177.02 MHz target. Its worst path ran
from the comparison register of the command through the hazard test, the
start of a read and the command register's take into the clock enable of a
command bit that the placer had put beside the pads, five LUTs in all:

```
clk-to-q  0.40  0.40 Source controller.command_match_TRELLIS_FF_Q_2.Q
routing   0.78  3.02 Net controller.run_spent_LUT4_A_Z_LUT4_D_Z[1] (58,9) -> (58,6)
routing   0.79  3.99 Net controller.queue_take_LUT4_Z_D[2] (58,6) -> (61,7)
routing   1.47  5.64 Net controller.queue_take (61,7) -> (88,7)
setup     0.00  5.64 Source controller.command_TRELLIS_FF_Q_96.CE
```

The bits at the far end were the command's tag, which went to the stage
register in front of the pads for the even word although only the odd word
uses it. On the core side the hold from the reset handshake blocked the
arbiter, and the read push then went through the client mux and the adder of
the read count into `read_credit` (7.64 ns with seed 1, 8.05 ns with seed 3).

## Change

SRAM side:

* The start of a read is `read_ready && command_hits == 0`, and the take is
  `(command_open || start_read) && (next or output valid)`. All three are
  registers formed a clock ahead. `read_ready` is a read in the command
  register with no odd word, run of writes or spent run limit in its way,
  `command_open` an empty command register or a write that can be held, and
  `command_hits` the held writes to the command's pair, already masked by
  the slot's valid bit and cleared in the clock its write starts.
* The slot a write starts from (`held_sent`) and the slot being filled
  (`held_filled`) are registers formed a clock ahead, one-hot.
* The run limit is formed without the count's adder.
* The command queue's `storage_ready` is a register
  (`READY_REGISTERED`, a new parameter of `sram_async_fifo`), because
  `load_output` is the enable of its 100-bit output register. It compares
  the synchronised write pointer of this clock with the read pointer of the
  next, so a command is seen one SRAM clock later when the queue was empty.
  The reply queue keeps its combinational flag.
* Client and tag of the stage register come from `current` alone, so the
  command register no longer reaches the stage in front of the pads.

Core side:

* Pops are blocked by `core_reset_local` and `core_held_last`, both local
  registers, instead of the handshake's hold. The landing registers are
  empty from the second clock of a hold, so only its first clock can pop. A
  hold that does not begin with a core reset begins with the acknowledge of
  an SRAM domain reset, and the write side clear of that clock drops the
  push. A first version blocked with `core_held_last` alone, so a request
  could be pushed in the first clock of a core reset. The unit testbench
  then failed after its core domain resets, with answers out of step with
  the reads it expected (19061 passed, 1051 failed).
* The read push is an OR of the clients' pops of reads. The count's
  neighbours and its compares with 15 and 16 come from the register, and
  the push and the delivery only select among them.
* The full flag of `sram_async_fifo` is formed for both outcomes from
  registers and selected by the write enable.

The testbench checks in every SRAM clock that each of these registers
equals the state it stands for (`read_ready`, `command_open`,
`command_hits` while a read waits, `held_sent`, `held_filled`,
`run_spent`).

## Timing

`make sram-ooc` (177.02 MHz SRAM side, 120 MHz core side) and `make sram-io`
(the controller on its own pins), seeds 1 to 3.

| Run | Seed | core_clk before | core_clk after | sram_clk before | sram_clk after |
|---|---|---|---|---|---|
| out of context | 1 | 152.67 MHz | 174.28 MHz | 205.59 MHz | 199.20 MHz |
| out of context | 2 | 159.80 MHz | 178.25 MHz | 208.59 MHz | 205.80 MHz |
| out of context | 3 | 153.82 MHz | 170.62 MHz | 194.74 MHz | 209.82 MHz |
| on its pins | 1 | 130.91 MHz | 158.30 MHz | 177.40 MHz | 198.41 MHz |
| on its pins | 2 | 136.39 MHz | 150.69 MHz | 191.42 MHz | 206.53 MHz |
| on its pins | 3 | 124.25 MHz | 150.58 MHz | 180.15 MHz | 190.88 MHz |

On the pins the SRAM side gains 10.7 to 21.0 MHz and reaches 190 MHz on
every seed, seed 3 by 0.88 MHz. The worst SRAM paths after the change are a
queue output comparison into `command_hits` (5.24 ns, seed 3), the command
queue's `storage_ready` (5.04 ns, seed 1) and a comparison into
`next_match` (4.84 ns, seed 2). None passes through the start of a read.

```
clk-to-q  0.40  0.40 Source controller.command_queue.read_data_TRELLIS_FF_Q_71.Q
routing   1.38  1.78 Net controller.queue_output[77] (71,7) -> (60,7)
routing   0.70  3.51 Net controller.output_held_parts[6] (60,7) -> (61,8)
routing   0.47  5.24 Net controller.next_match_TRELLIS_FF_Q_DI (61,9) -> (62,9)
setup     0.00  5.24 Source controller.command_hits_TRELLIS_FF_Q_2.M
```

The core side's worst path on the pins now runs from a landing count or
`read_credit` through the arbiter into the write data of the queue's LUT
RAM (6.32 to 6.64 ns).

The SRAM figure on the pins moved by up to 20 MHz between versions of this
change that differed in small ways, and the versions measured on the way
gave a lowest seed of 169.58 to 192.53 MHz. Versions that ended every hit
comparison in a gated LUT, and held the Gray code of the next read pointer
in a register, gave a lowest seed of 175.44 to 183.89 MHz and were not
kept.

| Utilisation after packing, out of context, seed 1 | Before | After |
|---|---|---|
| TRELLIS_COMB | 1916 | 1993 |
| TRELLIS_FF | 1874 | 1885 |
| TRELLIS_RAMW | 63 | 63 |

## Rate mixes

`make sram-rate` now offers the 2x6 mix beside the 4x4 one, correlated
forms of both, and both offered at their word rates. In the offered form
each client has its own port and operations arrive with exponential gaps,
and its figure is the words issued over the clocks in which the sequencer
has work. A correlated mix reads pairs just written (lookups of recently
written buckets, four pending queues, half of the records read back as soon
as they are written). The scoreboard follows the pushes into the crossing,
because the ports' landing registers may pass each other. Before is the
controller of 261ee56 with this testbench.

| Mix | Floor | Before | After | Reads held by a write |
|---|---|---|---|---|
| strict alternation | 90.90 % | 90.91 % | 90.91 % | 0 |
| 4x4 pending 64-byte, whole operations | 79.81 % | 91.26 % | 91.27 % | 0 |
| 4x4 pending 64-byte, requests mixed | 79.81 % | 89.35 % | 89.35 % | 1 |
| 4x4, requests mixed, correlated | 79.81 % | 89.34 % | 89.38 % | 40 |
| 4x4, offered at 106.41M, correlated | 79.81 % | 90.00 % | 90.14 % | 84 |
| 2x6 pending 64-byte, whole operations | 70 % | 90.41 % | 90.41 % | 1 |
| 2x6 pending 64-byte, requests mixed | 70 % | 88.79 % | 88.72 % | 0 |
| 2x6, requests mixed, correlated | 70 % | 88.77 % | 88.77 % | 23 |
| 2x6, offered at 91.53M, correlated | 70 % | 88.79 % | 88.70 % | 53 |
| lookups and binds, whole operations | 70 % | 93.61 % | 93.60 % | 0 |
| lookups and binds, requests mixed | 70 % | 93.74 % | 93.75 % | 0 |

Every mix is at or above 70 %. At or above the 89.79 % of the budgets
chapter are strict alternation, the 4x4 mix with whole operations and
offered, the 2x6 mix with whole operations, and both lookup mixes. The 4x4
mix with requests mixed gives 89.35 % and 89.38 % correlated, and every 2x6
mix other than whole operations lies between 88.70 % and 88.77 %. The
89.79 % of the budgets chapter came from the testbench of run
2026-12-22-sram-grouping. This testbench gives 89.35 % for that mix on
261ee56 too.

```
4x4 pending 64-byte, offered at 106.41M, correlated 39999 words in 44374 busy clocks,  90.14 %, carried  82.60 % of the clock, backlog at most 407, 84 hazards
2x6 pending 64-byte, offered at 91.53M, correlated  39999 words in 45096 busy clocks,  88.70 %, carried  68.10 % of the clock, backlog at most 135, 53 hazards
27 passed, 0 failed
```

The offered 4x4 mix built a backlog of up to 407 requests across the three
ports. Two planted faults show that the new checks fail:

```
rate_floor_raised (79.81 % raised to 90 %):
FAIL at 1006496000: 4x4 pending 64-byte, requests mixed: 89.35 % is below 90.00 %
FAIL at 2673424000: 4x4 pending 64-byte, requests mixed, correlated: 89.38 % is below 90.00 %
offered_beyond_capacity (4x4 offered at 160M words a second):
FAIL at 3349781000: 4x4 pending 64-byte, offered at 160.00M, correlated: backlog of 7613 requests
```

## Held write across a reset

The unit testbench case of run 2026-12-23-sram-boundary resets the SRAM
domain at the first answer of a read behind the held write. On 261ee56 that
answer came after the run of writes had begun (`draining` high, no read
passed), and the planted fault `held_lost_at_reset` was caught only because
the write had not yet started when the fault cleared it. During this change
one version sent the write in that clock, and the fault was not caught
(20113 passed, 0 failed). The case now runs twice. The first run resets at
the first answer as before. The second resets once four reads have passed
the write with no run begun, and fails unless the write is then still held
with no run begun.

```
held write at the reset: 8 reads passed, run not begun, a read behind it answered
held write at the reset: 4 reads passed, run not begun, no read behind it answered
```

With the fault both runs fail (20174 passed, 3 failed), and so does the
check of the start terms in the second.

## Checks

| Command | Result |
|---|---|
| `make sram-lint` | pass |
| `make sram-test`, budget phase | 20177 passed, 0 failed |
| `make sram-test`, zero delays, seed 7 | 19969 passed, 0 failed |
| `make sram-test`, Icarus | 20189 passed, 0 failed |
| `make sram-rate` | 27 passed, 0 failed |
| `make sram-mutants` | 12 of 12 faults caught |
| `make sram-io`, seeds 1 to 3 | every register in an I/O cell, timing above |
| `make sram-io-fault` | the flow fault without `-iopad` is caught |
| `make sram-ooc`, seeds 1 to 3 | timing above |
| `make pending-test` | 36 runs exit 0, reversed order expectation caught |
| `make pending-rate` | 44.1 and 46.0 clocks, within 60 |
| `make lint` | pass |
| `NPB_TOP_JOBS=2 make test-top VARIANT=4x4` | 56 passed, 1 failed, 1 xfailed, in 705 s |

The new faults are `start_term_late` (the run of writes left out of
`read_ready`, 905 failed), `rate_floor_raised` and
`offered_beyond_capacity`. The faults `hazard_ignored`, `hazard_same_clock`,
`run_unbounded` and `held_lost_at_reset` were rewritten for the new
signals. The testbench printed at most 11 SRAM clocks from a domain reset to
CEN# high in each of its three runs.

The failing top-level case is `lane_backpressure` in the 4x4 variant:

```
segment 0 analyzer 0: key (167903233, 196608): lane_backpressure.5.66 left before lane_backpressure.4.14, 72412 ns apart at the taps
```

The same case on 261ee56, built from the same sources apart from this
change, fails with the same line, so it is not caused by this change. Its
cause was not looked into.

## Not done or not checked

* Seed 3 on the pins passes 190 MHz by 0.88 MHz, and the figure moves by
  ±10 MHz between small changes of the design, so 190 MHz is not a margin
  that later changes can be expected to keep.
* The CEN# delay after a domain reset is printed, not checked.
* `lane_backpressure` fails in the 4x4 variant, on 261ee56 as well.
* The pending testbench models the SRAM port itself, so `make pending-rate`
  does not see the added SRAM clock of the command queue when it is empty.
* The sequence R(A) W(B) R(B) W(C) R(C) (66.67 % by the clock counts) is not
  offered by any mix.
* No full-device route was made.
* `make host-ooc`, `make boundaries` and the 2x6 top-level cases were not
  run.
