# Pending queue manager: lock holds under the 64-byte pending mix

The walk, the enqueue and the release of the pending queue manager share one
lock. At 1 Gb/s of 64-byte pending frames a frame arrives every 60.5 core
clocks, so the three machines together must hold the lock for less than that
per frame, counting the enqueue of the frame, the staging and copy start of its
record, the binding, activation and drain answer of its queue spread over the
queue's records, and the walk's turns. On the sources of 759f953 the release
alone held it 43.2 clocks a record in the 4x4 top-level mix, and
`pending_mix_64` kept 55 (4x4) and 48 (2x6) queues open 200 us after its last
message.

## Cause

`make pending-rate` measured enqueues and releases one after the other. A
probe in the manager during the top-level case (4x4, 3,200 pending frames,
whole run) counted where the lock went:

| Holder | Grants | Clocks | Clocks a record |
|---|---|---|---|
| release, staging | 3,207 | 91,331 | 28.5 |
| release, copy start | 3,205 | 19,210 | 6.0 |
| release, binding, activation, drain answer | 1,282 | 27,616 | 8.6 |
| enqueue | 3,204 | 53,484 | 16.7 |
| walk | 24,344 | 158,255 | |

A staging held the lock 11.4 clocks a record in R_STAGE_WAIT, waiting for the
session map answer, which took 13.4 clocks on average (107 at most) because
the engine reads the map only in a clock when it is idle. The walk's clocks
were nearly all steps of the flush that follows the core reset. The top-level
testbench shortens the table flush (`+fast_flush`) but not the manager's walk
over the 45,056 queues, so in every top-level case that walk runs beside the
traffic. In operation the walk ends within the 8.23 ms table flush, during
which no key is bound.

## Change

All RTL changes are in `pending_manager`.

* Session map answers ahead of the lock. The session of the sweep's choice is
  read from the session map while the release waits for the lock, and while a
  record is staged the best entry of the round that leaves it out is read as
  well. A copy of each active entry's session (64 x 16 bits, distributed RAM)
  gives the session to read. The last answer that a staging used is kept too,
  for the next record of the same queue. A staging takes an answer only when
  it names the entry's index and the entry still holds the session that was
  read (`key_answer`), and only within 1 us (`ANSWER_AGE`) of the answer.
  Otherwise it reads the map under the lock as before. The release asks for
  the lock for a staging only once an answer is at hand. One read is out at a
  time: the read ahead goes only when no machine has asked, and a machine's
  request waits while the read ahead is out.
* Flush steps at low priority. A flush step is granted only in a clock when
  neither the enqueue nor the release asks, and one that is waiting for its
  queue state, having written nothing, gives the lock back as soon as another
  machine asks. Due timeouts, the tail walk and the allocation point keep
  their turns.
* Tail walk after a pop. A record popped elsewhere than at the log tail no
  longer asks for the tail walk, since the record at the tail stays as the
  walk last found it. This exposed a case the old trigger had covered: the
  walk's drops for room could end with the tail on a dead record and no
  request for the walk. A tail advance by the walk now always asks for the
  walk again (`log_full` failed with LOG_USED 4,032 until then).

The specification's Release and Timeout sections state the answer rule, the
lock bound of 60 clocks a frame, the tail walk trigger and the flush priority.
No ordering rule changed. The SRAM reset replay is untouched (`restart`,
seeds 1 to 5, passes).

## Measurement

`make pending-rate` now also runs `rate_mix` on the full build: 100 keys
bound one every 600 clocks (150,000 a second), each opened 10 to 100 us before
its binding, 30% with one frame, and 64-byte frames one every 60 clocks, the
last frame of a key at least 5 us before its binding. The testbench's session
map answers in 6 to 22 clocks, to match the 13.4 clocks measured at the top
level. The lock holds are counted from 50 us after the first binding to the
last one. The target fails when the sum of the enqueue's hold a frame, the
release's hold a record released and the walk's hold a frame is above
`PENDING_RATE_LIMIT` (60, the frame time of 60.5 clocks rounded down), when the
figure is missing, or when the test fails. The test itself fails unless QUEUES
reads zero 200 us after the last binding and every frame leaves once and in
key order.

On the sources of 759f953, with the same testbench and makefile (the one
statistic that names the new `key_answer` taken out):

```
rate_mix: 54900 clocks measured, 909 enqueued, 783 released, lock held 96.1% (walk 1.4%, enqueue 27.7%, release 66.9%)
rate_mix: release stage: 785 grants, 30.7 clocks each, 30.8 clocks a record
rate_mix: longest record life 199.0 us, last record 189.8 us after its binding (by quarter of the keys 140.3, 167.1, 189.8, 185.2)
rate_mix: lock held 64.5 clocks a frame (enqueue 16.7, release 46.9 a record, walk 0.9)
pending-rate: mix 64.5 clocks of lock a frame, above 60
make: *** [mk/pending.mk:72: pending-rate] Error 1
```

On the new sources:

```
rate_mix: 54900 clocks measured, 908 enqueued, 923 released, lock held 90.1% (walk 6.2%, enqueue 27.7%, release 56.2%)
rate_mix: release stage: 928 grants, 18.6 clocks each, 18.7 clocks a record
rate_mix: 922 of 924 stagings with the session map answer at hand, 18979 clocks with a choice and the release at rest
rate_mix: longest record life 122.4 us, last record 113.1 us after its binding (by quarter of the keys 96.5, 113.1, 110.7, 97.7)
rate_mix: lock held 53.9 clocks a frame (enqueue 16.7, release 33.4 a record, walk 3.7)
pending-rate: within 60 clocks
```

The walk's share rose from 0.9 to 3.7 clocks a frame because releases that
keep up leave more dead records for the tail walk to step over (278 grants
against 85).

## Results

| Figure | 759f953 | Now |
|---|---|---|
| `rate_mix`, lock a frame (clocks) | 64.5 | 53.9 |
| `rate_mix`, staging hold | 30.7 | 18.6 |
| `rate_mix`, released / enqueued in the measured part | 783 / 909 | 923 / 908 |
| `rate`, clocks an enqueue, a record released | 44.1, 47.0 | 44.1, 44.9 |
| top probe (4x4), release clocks a record | 43.2 | 33.8 |
| top probe (4x4), staging hold | 28.5 | 18.8 |
| `pending_mix_64` 4x4, QUEUES at the check | 55 | 0 |
| `pending_mix_64` 2x6, QUEUES at the check | 48 | 0 |
| `pending_mix_64` 4x4, frames over 502 us, longest life | 2,153, 791.1 us | 0, 260.6 us |
| `pending_mix_64` 2x6, frames over 502 us, longest life | 1,977, 730.1 us | 0, 209.4 us |
| `pending_mix_64` 4x4, RELEASED / ENQUEUED in the window | 1,945 / 2,976 | 2,751 / 2,976 |
| `pending_mix_64` 2x6, RELEASED / ENQUEUED in the window | 2,020 / 2,976 | 2,761 / 2,977 |

The 759f953 figures of `pending_mix_64` are those of run
2026-12-23-release-checks. The new ones:

```
NPB_TOP_JOBS=2 tests/top/runner.py 4x4 pending_mix_64
pending_mix_64 4x4: pass (86 s, 12715 frames)
NPB_TOP_JOBS=2 tests/top/runner.py 2x6 pending_mix_64
pending_mix_64 2x6: pass (78 s, 6334 frames)
```

QUEUES read 0 at the end in both. Through pytest, where the case is still a
strict expected failure, both variants pass and so are reported as failures:

```
NPB_TOP_JOBS=1 python3 -m pytest -q -p no:cacheprovider tests/top/test_top_long.py -k pending_mix_64
FAILED tests/top/test_top_long.py::test_long_case[pending_mix_64-4x4] - [XPASS(strict)] ...
FAILED tests/top/test_top_long.py::test_long_case[pending_mix_64-2x6] - [XPASS(strict)] ...
2 failed, 16 deselected in 189.51s (0:03:09)
```
 The longest life was taken from the logs
with the case's own checker, run with every latency limit set below zero.
QUEUES and LOG_USED still rise through the window (4x4: QUEUES 14 at 200 us,
36 at 2,000 us, LOG_USED 1,710 and 9,330 pairs; 2x6: 16 and 33, 1,700 and
8,130 pairs), and RELEASED stays 7 to 8% below ENQUEUED in the window, so
the case passes with a backlog that still grows slowly. A probe of the 4x4
case on the new sources found the release at rest with a staging possible
but the lock held by another machine for 36,678 clocks (11.5 a record), and
with no choice while entries were in use, as when no analyzer has room, for
18,622 clocks. The walk took 3,198 tail steps, nearly one a record, and
advanced the tail in 3,194 of them. Each step waits for the read of the next
header at the tail outside the lock, so the tail walk limits how fast LOG_USED
falls. That limit was read from the RTL and not measured.

### Unit checks

| Check | Result |
|---|---|
| `make pending-lint` | passes, both builds |
| `make pending-test` | 47 runs, none failed (21 cases and four restart seeds small, 22 cases full), reversed expectation caught |
| `make pending-rate` | within 60 clocks (above) |
| `make pending-faults` | 8 of 8 planted faults caught |
| `make lint` | passes |

`rebind` is a new case in both builds. A queue with 40 records is bound, and
bound again after 10 have left, and every record staged after the second
binding is applied must go to the new session's analyzer. The planted fault
`answer_session` drops the session compare of both kept answers and is caught:

```
answer_session rebind           caught: 225 passed, 1 failed (exit 1)
      1 FAIL rebind: 1 records staged after the binding went to the old analyzer
```

`parity_paths` now brings key 80's record to the log tail by releasing a
record of key 79 ahead of it, because the release of key 81's record behind
it no longer asks for the tail walk. The case still checks that the tail walk
drops the record with the bad descriptor (RECORD_DROPS 3 before key 80 is
bound).

### Out of context

`make pending-ooc` and `make pending-ooc-2x6` synthesis, then the target's
nextpnr command for one seed at a time. The before figures are those of run
2026-12-23-pending, whose sources of the manager match 759f953.

| Seed | 4x4 before | 4x4 now | 2x6 before | 2x6 now |
|---|---|---|---|---|
| 1 | 128.34 MHz | 128.72 MHz | 118.86 MHz, fails | 134.30 MHz |
| 2 | 134.08 MHz | 135.04 MHz | 126.84 MHz | 129.08 MHz |
| 3 | 132.42 MHz | 125.64 MHz | 125.87 MHz | 123.35 MHz |
| LUT4, seed 1 | 8,625 | 9,244 | 8,636 | 9,308 |
| DFF, seed 1 | 5,408 | 5,741 | 5,426 | 5,759 |
| DP16KD | 35 | 35 | 35 | 35 |

Every seed passes 120 MHz. The worst paths of 4x4 seed 3 and 2x6 seed 3 are
the same, and the change did not touch them: from a machine's held flag
(`walk_held`, `enqueue_held`) through the sequence channel's offer to
`port.issue`, the replay journal and `sram_request_ready` into the SRAM
request register of `pending_sram_port`, with 6.5 ns of routing.

### Top level

`NPB_TOP_JOBS=2 make test-top-all` on the final sources, with one more core
running `test_top_long.py` beside it:

```
121 passed, 5 xfailed in 1485.91s (0:24:45)
```

The expected failures are `freed_session_reserved` and `full_table_churn` in
both variants and `full_table` in 2x6, matched to the positions of the
collected cases since the quiet output does not name them.

## Not run or not checked

* `make test-top-long` was run for `pending_mix_64` only.
  `make test-top-xcheck`, `make test-top-netlist` and `make boundaries` were
  not run.
* The 1 us limit on the age of a session map answer was not exercised by a
  case: no unit or top-level case changes the session map within 1 us of a
  read ahead, so the rule rests on reading the RTL.
* `rate_mix` uses the unit testbench's egress model, which always has room
  at 1 Gb/s, so it does not show the egress waits that the top-level probe
  found.
* The top-level flush walk still overlaps the traffic of every top-level
  case, because `+fast_flush` shortens the table flush and not the manager's
  walk. The figures above therefore include flush steps that do not occur in
  operation.
* The probe counts come from an instrumented copy of the manager in a scratch
  tree and whole runs of the case, not only the window.
