# Allocation point of the pending queue manager

In the 4x4 variant the release cases control_rate_with_user and
control_above_rate dropped 399 and 701 frames at ingress (lane FULL) on the
three lanes of 64-byte frames. The table engine starts no user frame while
the allocation point is not published, and after every new pending queue it
waited 220 to 570 clocks for it. This record gives the cause in
`pending_manager`, the change, and the runs before and after it.

## Cause

The walk applied an open under the lock that the walk, enqueue and release
machines share, and published the next allocation point only after the
descriptor write of the open had been taken by the SRAM port. A probe bound
into `pending_manager` of a scratch build timed every open in the first
400 us of control_rate_with_user (4x4). Of 41 opens, 24 found the lock free
and the point came back after 6 to 12 clocks. The other 17 waited 297 to 538
clocks (median 432):

```
MPROBE 65714 total=437 grant=432 write=2 rdata=430 rother=1 enq=0 walk=0 stream=0 sram=0
MPROBE 67918 total=538 grant=533 write=2 rdata=531 rother=1 enq=0 walk=0 stream=0 sram=0
MPROBE 75763 total=297 grant=18 write=278 rdata=0 rother=0 enq=0 walk=16 stream=276 sram=0
```

In 16 of them the release machine held the lock while it issued the 190
data reads of a 1518-byte record (`rdata`, clocks in R_STAGE_DATA). Those
reads share the port with the lanes' record stream, which goes first, so the
staging of one record took 330 to 530 clocks. In the other one the walk held
the lock and waited 276 clocks for its descriptor write behind the stream.

## Change

* The data reads of a staged record come from a reader of their own, outside
  the lock. It takes the sequence channel in clocks when the lock owner has
  no request on it. The release loads the reader and pops the record at once.
  A record popped at the log tail frees its space before it has been read,
  so while the reader is busy an enqueue starts only with 258 pairs (the
  longest record) to spare, and the tail walk waits.
* The walk counts up to three queues after the allocation point that it has
  read as free. A free queue changes state only when it is opened, so the
  count needs no watch on the state writes. An open moves the allocation
  point at once and is queued (up to four) for the walk, which
  writes the state, the cache entry and the descriptor in its next turn and
  then reads ahead again. The walk keeps its priority at the lock, and an
  open queued for it still holds the enqueue and the release off until it is
  applied. An early timeout is applied by the walk before the point is
  published, as before.
* `ring` in `tb_pending.sv` opens a new key every 60 clocks while 1518-byte
  records of 16 other keys are logged and released, and fails when any take
  is not followed by the next allocation point in the next clock.
* A simulation check in `pending_manager` keeps a copy of every queue state
  and stops the run when a queue is opened that is not free, when the
  published state differs from the stored one, or when a queue counted free
  is not. With the count taken for a queue whatever its state, `pool_full`
  stops at once (`queue 1 counted free in state 1`). The check stops no
  test on the final sources. One fault of the first version was found by
  reading the same-clock cases, not by a test: a read of the queue after the
  allocation point, started in the clock of an open that moved the
  allocation point onto that queue, was counted as a free queue ahead. It is
  now taken as the allocation point's state.

The specification's Storage section now states the rule and the figures
(publication in the clock after an open, three free queues and four opens,
180 clocks for the walk's turn at one new queue every 60 clocks). The
Timeout section says that the creation time is taken when the walk applies
the open.

## Results

| Item | Before | After |
|---|---|---|
| clocks from an open to the next allocation point, 400 us of control_rate_with_user (4x4), 41 opens | 6 to 538, 17 over 200 | 1 for every open |
| control_rate_with_user 4x4, full length | 399 FULL drops, fail | no drop, pass (88 s) |
| control_above_rate 4x4, full length | 701 FULL drops, fail | no drop, pass (93 s) |
| unit `ring`, full build, 80 takes | 78.8 clocks on average, 446 at most, fails | 1 clock each, passes |
| unit `ring`, small build, 40 takes | 35.4 on average, 94 at most, fails | 1 clock each, passes |
| `make pending-rate`, 64-byte enqueue | 87.2 clocks | 87.5 clocks |
| `make pending-rate`, record released | 115.8 clocks | 110.9 clocks |
| out of context 4x4, seeds 1 to 3 | 146.07, 141.04, 146.41 MHz | 142.67, 144.89, 151.49 MHz |
| LUT4 after place (4x4) | 6,358 | 6,591 |

```
ring: 80 takes, next allocation point after 78.8 clocks on average, 446 at most, 80 over 1
ring: 80 takes, next allocation point after 1.0 clocks on average, 1 at most, 0 over 1
control_rate_with_user 4x4: pass (88 s, 9898 frames)
control_above_rate 4x4: pass (93 s, 9486 frames)
seed 1: Info: Max frequency for clock 'clk': 142.67 MHz (PASS at 120.00 MHz)
rate: 432 records of 64 bytes released in 47926 clocks, 110.9 clocks each
```

The "before" figures of `ring` come from the earlier `pending_manager` and
`pending_copy` compiled with the new testbench. The long cases ran through
`tests/top/runner.py` on the working tree of 05:45 UTC, one seed each, and
read every lane FULL, RX_OVERRUNS, analyzer DROPS, RECORD_DROPS and
EARLY_TIMEOUTS as zero. Their 4x4 expected-failure marks are removed. `make
pending-lint pending-test` passes with `ring` in both builds (33 runs, none
failed), and the pending files still compile under Icarus 13 (`iverilog
-g2012`, with four warnings more than before, all for the `$error` calls of
the new check).

`make test-top-all` with two jobs, on the working tree of 05:50 UTC, gave
101 passed, 2 expected failures and 1 failure:

```
FAILED tests/top/test_top.py::test_case[control_rate_full_length-4x4] - Asser...
1 failed, 101 passed, 2 xfailed in 1174.47s (0:19:34)
```

control_rate_full_length sends no pending frame (the model answers 1,753
frames direct and 4,049 discarded), and its lanes dropped frames for FULL from
687 us on. Its expected-failure mark for the engine's message intake had been
taken out of the working tree by the table engine work, and `table_engine.sv`
changed again at 06:04. On the tree of 06:18 the case passes in 4x4 with the
earlier manager (58 s) and with this one (57 s). The whole set, run again on
the tree of 06:23 with the same manager, passes:

```
102 passed, 2 xfailed in 1019.57s (0:16:59)
```

The two release cases also pass through pytest, without marks, in both
variants on the tree of 06:13:

```
4 passed, 8 deselected in 246.91s (0:04:06)
```

## Rate of 64-byte pending frames

C14 is not closed. In `rate` the enqueue of a key whose descriptor is not in
the cache waits for two SRAM reads in turn under the lock (descriptor, then
the tail header), about 25 and 30 clocks with the testbench's SRAM. A
release waits for the head header read (28 clocks, since the records of 48
interleaved keys are never prefetched) and for the sweep of the active set,
which starts again after every record and takes a clock for each of the 48
entries. The tail walk checks the new log tail after nearly every record,
but beside the sweep. Reading the descriptor while the frame streams in, and
a sweep that keeps running across a record with the staged entry merged at
its pop, are the next steps. Neither was tried here.

## Not run or not checked

The wait of the walk for its turn is bounded only by the longest lock hold,
and a hold can include an SRAM request behind a whole 1518-byte record
stream (the probe saw the walk's own write wait 276 clocks behind one). Lock
holds after the change were not measured at the top level. New keys more
often than one every 60 clocks, as in the 64-byte pending mix that the
budgets already show over the SRAM rate (C6), were not run at the top level.
When the ring has lapped and the queue after the allocation point is live,
every open waits for the walk again. The enqueue's wait for 258 spare pairs
while a record is read has no test of its own. The 2x6 out-of-context build
was not placed, the four-state run (`make test-top-xcheck`) was not run on
the new manager, and the two long cases passed through pytest only once.
