# Session table engine: reads of an insert step issued together

The reads of each insert step now leave the engine back to back, and the stash
search, the alternate bucket of the key under work and the prefetch start are
registered. The outcome of every insert is that of the specification (Session
table engine, Insert), which now says how the reads are issued. All figures are
from an uncommitted working tree on 9d8be9a. The before figures of the
out-of-context runs are those of run 2026-12-23-table-steps, whose files
9d8be9a committed, and were not repeated.

## Cause

At a full table every insert goes through step 5. A failed insert read 13
buckets beyond its lookup (the alternate, four targets and eight alternate
buckets of their residents), each a full SRAM round trip that the engine
waited for before it asked for the next. The lanes filled behind the engine
in `full_table` (2x6) and `full_table_churn` (both variants).

No read of an insert depends on an earlier read of the same step, because
nothing is written until a step succeeds. Only the steps depend on each
other: the targets of step 4 are known once the alternate bucket is in, and
the alternate buckets of step 5 once the targets are in.

## Fix

An insert step now queues its reads in a small queue (`burst_queue`, eight
buckets) and the port issues them one pair a clock under tags 48 to 63, a
bucket slot and a pair each. A first pass over the step's candidates queues
the reads, and a second pass takes the candidates in the order of the
specification, each waiting in `X_BURST_WAIT` until its own bucket is in.

| Step | Reads queued together | Slots | Queued by |
|---|---|---|---|
| 2 and 3 | primaries of the guests of the primary bucket, the alternate bucket when the lookup did not read it | 0, 1, 2 | `X_INS_GUEST` (first pass), `X_INS_PLAN_A` |
| 4 | targets of the candidates | 0 to 3 | `X_INS_RELOCATE`, `X_INS_TARGET` (first pass) |
| 5 | alternate buckets of the targets' residents | 0 to 7 | `X_DEEP_PLAN`, a resident a clock |

A step queues its reads only when every read of the step before is answered
(`X_PLAN`, `burst_quiet`), so an answer can never land in a slot that has been
queued again. A write of the execute means that a step has succeeded, and it
drops the reads the step had not yet issued. The issued ones are still
counted until they are answered. A single read of the execute or the drain
server keeps its own tags (44 and 45) and registers, so it never waits for
these.

The stash compares each entry's mix with the key into a register
(`same_mix`), and the next clock takes the first live match that is not
skipped. A match now follows a change of the mix by two clocks. The engine
counts this in `stash_wait` and holds `X_KEY_PROBE_P`, `X_KEY_PROBE_A` and
`X_SCRUB_WAIT` until the answer is current. The reference model of the stash
proof registers the compare in the same way.

Timing fixes, each for a worst path in a report:

| Path | Fix | Reason |
|---|---|---|
| `q_head` to the queue RAM to `key_alternate` (seed 1 before) | `key_alternate` follows `key_mix_value` by a clock | The alternate step followed the RAM read. Every reader is at least two clocks behind a new mix. |
| `flush_request` or `state` through `ctl_pop` to `pf_start` to `pf_round` LSR (seeds 2 and 3 before) | `pf_start` and `pf_look` are registered | The start's many resets followed the flush and pop logic. A pop in the start clock clears `pf_ahead` with `pf_live`, and a flush requested in that clock finds the prefetch as if the start had come first. |
| `key_mix_value` to `same_mix` to `match_index` (2x6 full-device route of 261ee56) | compare registered, as above | Two chains of six LUTs in one clock. |
| `burst_quiet` to the port's spare enable (intermediate build, seed 1, 103.35 MHz) | single reads on tags 44 and 45 | The quiet test of the single reads sat in the port's request valid. |
| `scrub_home_index` to the slot compare to `write_value` (intermediate build, seed 2, 100.75 MHz) | `X_SCRUB_HOME` registers the compare, `X_SCRUB_PLACE` writes | A 70-bit compare behind a slot select fed the write data. |
| `ctl_message` to the connection decode to `key_value` LSR (intermediate build, seed 3, 93.21 MHz) | `create_accepted`, `delete_request` and `delete_accepted` decoded in `X_CTL_HEADER` | The message compares fed the wide loads of `X_CTL_CONNECT`. |

The first intermediate build had the queue, with the single reads on slot 0
behind the quiet test, and the first three fixes. The second had the single
reads on their own tags but not the last two fixes, and its seed 1 was
stopped before it finished.

## Clocks of a failed insert

The new unit test `insert_clocks` places live fallback slots in the SRAM and
the stash, as the top-level testbench fills the table. The primary and
alternate bucket of the key hold residents whose targets are all one bucket,
whose residents all have their alternate in a full bucket. A modify bearer
request with that key fails after 13 buckets. The test measures from the
message's presentation to its response, then a message with four such keys,
and fails above the bound that its comment derives: 70 clocks for a one-key
message plus 210 for each failed insert (three round trips of 32 clocks at the
unit SRAM's slowest answer, 16 clocks to issue step 5, 6 clocks a bucket in
the engine and 20 for the lookup and the first queue). Reads one after another
would add at least ten round trips of 22 clocks.

| Message, unit SRAM of 20 to 30 clocks, seeds 1 to 3 | Before | After | Bound |
|---|---|---|---|
| one key, inserted in its primary | 65, 67, 58 | 65, 68, 64 | |
| one key, failed insert | 551, 545, 550 | 245, 247, 240 | 280 |
| four keys, all failed | 2,015, 2,035, 1,995 | 823, 823, 822 | 910 |

The before column is the same testbench built with the engine and stash of
9d8be9a, in which the test fails:

```
FAIL tb_table.cpp:1036: failed insert took 551 clocks, bound 280
FAIL tb_table.cpp:1038: four failed inserts took 2015 clocks, bound 910
```

The figures are the same in the 2x6 build.

## Top level

`tests/top/runner.py <variant> full_table full_table_churn` on the final files
passes all four, and every frame is observed, so no lane drops a frame at
ingress. Before, the three cases marked as expected failures dropped 17, 70
and 65 frames (run 2026-12-23-table-steps). The cases still carry their
`xfail` marks, which the runner does not apply. The lane buffers' margin was
not measured.

| Case | Variant | Frames expected and observed | Table counters read |
|---|---|---|---|
| `full_table` | 4x4 | 32 | INSERT_FAILS 0x33 |
| `full_table` | 2x6 | 48 | INSERT_FAILS 0x51 |
| `full_table_churn` | 4x4 | 224 | inserts after the fill 0x1c, table full interrupts 2 |
| `full_table_churn` | 2x6 | 216 | inserts after the fill 0x2a, table full interrupts 2 |

## Timing out of context

`make build/table/ooc/table_engine.json` synthesized the final files, and the
three seeds were placed and routed together with the command line of
`make table-ooc`.

| | Before (2026-12-23-table-steps) | After |
|---|---|---|
| Fmax, seed 1 | 104.85 MHz | 103.82 MHz |
| Fmax, seed 2 | 93.96 MHz | 102.21 MHz |
| Fmax, seed 3 | 103.18 MHz | 105.08 MHz |
| TRELLIS_COMB | 26,901 | 27,417 |
| TRELLIS_FF | 12,068 | 12,179 |
| TRELLIS_RAMW | 751 | 793 |
| DP16KD | 64 | 64 |

120 MHz is not met. The worst seed rose from 93.96 to 102.21 MHz. All three
seeds now end in the same path, the prefetch take of `X_KEY_MIX` into the
clock enable of `primary_slots`, 1.67 ns of logic and about 8 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source key_round_TRELLIS_FF_Q.Q
Info:    routing  1.94  5.20 Net q_data.0.30_DO_2_LUT4_A_Z_LUT4_D_Z[3] (44,30) -> (19,20)
Info:    routing  1.87  9.78 Net deep_on_primary_LUT4_B_Z_PFUMX_BLUT_Z_LUT4_D_Z (39,18) -> (13,23)
Info:      setup  0.00  9.78 Source primary_slots_TRELLIS_FF_Q_20.CE
ERROR: Max frequency for clock 'clk': 102.21 MHz (FAIL at 120.00 MHz)
```

## Checks

Every check below ran on the final files.

| Check | Result |
|---|---|
| `make table-test` | 62 of 62 runs pass (14 tests on seeds 1 and 2, and `scrub`, `control` and `pending` on seed 1, in both variants), both planted faults caught, 6 min 20 s with one build job |
| `make table-lint`, `make table-icarus`, `make lint` | pass |
| `make table-stash-proof` | pass, planted fault caught |
| `make rebind-test` | pass |
| `make test-model`, `make test-top-checker` | 117 passed, 50 passed |
| `NPB_TOP_JOBS=2 make test-top-all` | 119 passed, 7 failed, 2 expected failures (`freed_session_reserved` in both variants), 2,053 s |

Of the seven failures, three are the strict expected failures of
`full_table` (2x6) and `full_table_churn` (both variants), which now pass and
are reported as XPASS(strict). `bucket_overflow` fails in both variants on its
case defect, as in run 2026-12-23-table-steps:

```
E       AssertionError: case defect: the model leaves table STASH at zero
```

`reset_rx` and `rxc_stop` fail in the 2x6 variant on a port counter:

```
E       AssertionError: register 0x0244: model 0, read 1
```

Both fail in the same way on 9d8be9a without this change (`tests/top/runner.py
2x6 reset_rx rxc_stop` on an export of 9d8be9a with a build directory of its
own), so the table engine is not their cause. Their cause was not looked for.

## Not run or not met

- 120 MHz out of context is not met, and the full device was not routed.
- The reads of step 5 wait for every target of step 4, and those of step 4
  for the alternate bucket, so a failed insert still takes three round trips
  after its lookup. Issuing the next step's reads before the step has failed
  would save one or two, at the cost of reads that a successful step never
  uses.
- A step that succeeds leaves its issued reads in flight, and the next step
  of any later insert waits in `X_PLAN` until they are answered.
- The replay history of `table_port` keeps 64 requests, and the reads that
  can be without an answer at once rose from 46 (32 queue, 12 prefetch, 2
  execute) to 62. Whether the oldest of them can fall out of the history
  during a restart was not analyzed. The unit `restart` test passes.
- `insert_clocks` writes the stash through the simulator's view of
  `table_stash`'s registers, as the top-level fill does, so it depends on
  those names.
- A prefetch now starts a clock later after its conditions are met.
- Every place that loads `key_mix_value` or writes the stash also sets
  `stash_wait`. A new place that does not would read a stale stash answer,
  and no check would see it unless a test reaches that place.
- `make table-control`, `make test-top-long`, `make test-top-xcheck`, coverage
  and the full device were not run.
