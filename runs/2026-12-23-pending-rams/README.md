# Pending queue manager: small RAMs out of the LUTs

The 4x4 core region is too full to route, and the pending queue manager held
243 TRELLIS_DPR16X4 of its own. Several of its distributed RAMs were 2 entries
deep or fit a block RAM, and run 2026-12-23-engine-logic ranked them as cuts
that keep function. This run moves six of them and leaves the rest with the
reasons below.

## Change

All RTL changes are in `pending_manager`.

* The 2-entry RAMs of the intake (`intake_data`, `intake_number`) and of the
  early reads (`set_descriptor`, `set_tail_data`, `set_tail_unit`) carry
  `ram_style = "logic"`, so yosys builds them from flip-flops with a 2-to-1
  read select. The simulated RTL is unchanged.
* The drain answer FIFO (`answer_fifo`, 64 x 17) is a DP16KD. It is read at
  the head after the pop (`answer_head + answer_pop`), and its output is
  registered again in `answer_front`. An answer can be taken two clocks after
  its write, which is one clock too early for that read, and in exactly that
  case the read meets the write of the same entry. The write is then taken
  from a two-clock copy (`answer_written`, selected by `answer_met`).

An assertion in the RTL (not synthesized) checks in every unit test that the
drain answer taken equals the head of the FIFO as the RTL array holds it. No
latency changed. The unit testbench logs of all 47 runs of `make pending-test`
and of `make pending-rate` are identical to those of 717d35a apart from
Verilator's wall-clock lines.

## Results

`synth_unit.tcl` of run 2026-12-23-engine-logic, `TOP=pending_manager`,
sources as `PENDING_RTL` of the pending makefile. The manager's own cells:

| Variant | Build | LUT4 | CCU2C | DPR16X4 | LUT4 total | FF | DP16KD |
|---|---|---:|---:|---:|---:|---:|---:|
| 4x4 | 717d35a | 5,747 | 527 | 243 | 8,259 | 4,915 | 30 |
| 4x4 | now | 5,932 | 530 | 157 | 7,934 | 5,470 | 31 |
| 2x6 | 717d35a | 5,757 | 526 | 243 | 8,267 | 4,933 | 30 |
| 2x6 | now | 5,968 | 529 | 157 | 7,968 | 5,488 | 31 |

With `pending_copy` and `pending_sram_port`, which did not change, the unit
goes from 9,247 to 8,922 LUT4 total in the 4x4 (325 less) and from 9,260 to
8,961 in the 2x6 (299 less), with 36 DP16KD instead of 35.

`make pending-ooc` and `make pending-ooc-2x6` at 120 MHz, the seeds two at a
time. Before is run 2026-12-23-pending-lock, whose manager sources match
717d35a.

| Seed | 4x4 before | 4x4 now | 2x6 before | 2x6 now |
|---|---|---|---|---|
| 1 | 128.72 MHz | 126.71 MHz | 134.30 MHz | 121.51 MHz |
| 2 | 135.04 MHz | 121.70 MHz | 129.08 MHz | 130.43 MHz |
| 3 | 125.64 MHz | 124.07 MHz | 123.35 MHz | 128.82 MHz |
| LUT4, seed 1 | 9,244 | 8,940 | 9,308 | 9,110 |
| DFF, seed 1 | 5,741 | 6,296 | 5,759 | 6,314 |
| DP16KD | 35 | 36 | 35 | 36 |

Every seed passes, but two are within 2 MHz of the target. The worst path of
2x6 seed 1 is the one named in run 2026-12-23-pending-lock, from a machine's
held flag (`walk_held`) through `port.issue` into the SRAM request register
of `pending_sram_port`. That of 4x4 seed 2 runs from `set_tail_stale`
through the enqueue's choice of the early tail header to `enqueue_got`, with
4.6 ns of its 6.8 ns of routing in two hops to and from (24,6).

`make pending-rate`, the same before and after:

```
rate: 384 enqueues of 64 bytes in 16925 clocks, 44.1 clocks each
rate: 432 records of 64 bytes released in 19395 clocks, 44.9 clocks each
rate_mix: lock held 53.9 clocks a frame (enqueue 16.7, release 33.4 a record, walk 3.7)
pending-rate: within 60 clocks
```

## Creation marks in block RAM, not kept

The enqueue's read of the creation marks (`fresh_table`) was also given a
DP16KD copy, read two clocks earlier and registered again, with the intake's
read left in distributed RAM. Apart from the clear after reset, the table is
written only by the walk's opens, which need the lock, and by the enqueue's
own clear after it has used the mark, so no write can meet the enqueue's read. An assertion compared the mark
with the old read at every E_FINISH, and a planted fault that left the opens
out of the copy was caught by it in `fresh_queue`. The unit logs were again
identical to those of 717d35a. The copy took the 4x4 from 8,922 to 8,804 LUT4
total with 37 DP16KD, but `make pending-ooc` seed 3 then gave 115.06 MHz on
the held flag to SRAM request path:

```
Info:   clk-to-q  0.40  0.40 Source release_held_TRELLIS_FF_Q.Q
Info:    routing  2.26  8.23 Net sram_request_ready_LUT4_C_Z[4] (19,4) -> (60,2)
Info:      setup  0.00  8.69 Source port.sram_request_TRELLIS_FF_Q_37.M
Info: 1.50 ns logic, 7.19 ns routing
ERROR: Max frequency for clock 'clk': 115.06 MHz (FAIL at 120.00 MHz)
```

Its other seeds gave 123.37 and 130.96 MHz (4x4) and 138.58, 123.29 and 133.23
MHz (2x6). The path does not pass through the changed logic, and the same
seed gave 132.10 MHz with the 2-entry RAMs alone and 124.07 MHz with the
answer FIFO as well, so the miss is taken for placement spread on a path with
little margin. The copy was left out because the target is not met with it.

## Tests

| Command | Result |
|---|---|
| `make lint` | passes |
| `make pending-test` | 47 runs pass with the pass counts of 717d35a, reversed order caught |
| `make pending-rate` | 44.1, 44.9 and 53.9 clocks, as before |
| `make pending-lock-wait-full` | fails as before ("the three machines never asked for the lock in one clock"), log equal to 717d35a |
| `make pending-faults` | all 10 caught, the 8 old ones with the failure counts of before |
| `NPB_TOP_JOBS=2 taskset -c 1,2 make test-top VARIANT=4x4` | 62 passed, 1 xfailed (`freed_session_reserved`) in 1,346 s |
| `NPB_TOP_JOBS=2 taskset -c 1,2 make test-top VARIANT=2x6` | 62 passed, 1 xfailed (`freed_session_reserved`) in 937 s |

`pending-faults` now also counts an assertion of the RTL as a catch. The new
fault `answer_bypass` drops the copy of the write, and the drain answer
assertion catches it in `parity_paths` and `tail_restart` (and in `pool_full`
and `ring`, in a scan of every small case).

## Not done

* A first version counted a drain answer a clock after its write instead of
  passing the write through. It failed the Murphi case
  `count_update_same_clock` in the small build ("pending.QUEUES reads 1,
  expected 0") and moved `rate_mix` to 56.0 clocks a frame. That version was
  dropped. The cause of the miss was not looked into. It suggests that the
  drain end depends on the clock in which the drain answer is taken.
* `session_copy` stays in distributed RAM. Its read feeds the compares of the
  read ahead of the lock in the next clock, and a block RAM would delay them a
  clock, which changes when the release asks the session map.
* The intake's read of the creation marks stays in distributed RAM. Its
  address is the intake head, which is known only one clock before the mark
  is used.
* The machines' request registers and the port select behind them, and the
  active entry copies, were not changed.
* Place and route of the whole design was not run, so the core fill after
  the change is not known.
