# Pending queue drains: LOG_USED, release order, drain-end answers

Three top-level cases failed on the pending queue manager: drain_race and
many_long_releases on counters in both variants, and pending_store_full
(outside CI) on ingress drops. This record gives the causes, the changes to
`pending_manager`, the model, the checker and the case, and the runs that
show them.

## LOG_USED left above zero, and a lost flush start

`pending_manager` logged the tail pointer and the fill level of every step
(scratch build with `$display` lines, many_long_releases in 4x4). After the
last release the tail stood at unit 275, `tail_dirty` was set, and the walk
was granted every 7 clocks without ever taking the tail step:

```
PMDBG 165416 walkgrant dirty=1 empty=0 room=0
PMDBG 89969 walkgrant dirty=1 empty=0 room=0 open=0 early=0 nv=1 fl=1 due=0 ...
```

`flushing` was set. The engine's flush start after the core reset starts the
manager's flush, which visits all 45,056 queues at about 7 clocks a turn
(3.5 ms), and a flush step gave its next turn only to a due timeout. The tail
walk waited for the end of the flush, so LOG_USED kept the released records.
In the top-level testbench the table flush is shortened to about 40 clocks,
so every pending case runs inside the manager's flush. In hardware the same
happens for 3.5 ms after a host flush. The specification keeps LOG_USED exact,
so the RTL was at fault. A flush step now gives the next turn to a dirty tail
as well.

The unit testbench's 2x6 build now has the full queue pool and log, so its
flush takes as long as in the device. Its new test `flush_tail` releases two
keys' records away from the log tail during a flush and reads LOG_USED before
the flush ends.

A flush that started during a flush step was lost. The step's own pointer
update (`flush_pointer + 1`) came later in the same process and overwrote the
restart, so the queues behind the pointer were never timed out. The coverage
case register_flush showed it: its CONTROL[0] write came during the manager's
flush after the core reset, at pointer 2,064, and its four pending queues
stayed. The restart is now applied last, and the step under way leaves the
pointer alone. The unit test `flush_restart` starts a second flush in the
clock before a flush step moves its pointer; the earlier manager times out 2
of its 3 queues.

```
PMDBG 14624 pending_flush flushing=1 pointer=2064
PMDBG 14627 walkgrant fl=1 fp=2065 yield=1 due=0 dirty=0 ...
```

Records given up after a damaged read also stayed in LOG_USED until some other
release moved the tail, because only a release at the tail and the walk
asked for the tail step. A descriptor read bad at activation or at a binding,
and a bad tail header at an enqueue, now ask for the walk as well
(`parity_paths`, below).

## Records of different keys against arrival order

With LOG_USED fixed, the same case showed records of one analyzer released
ahead of older records of other active queues. Two faults were found in the
release sweep, both against the rule that the record that arrived first goes
first:

* The sweep read the egress room of each entry's analyzer in the clock it
  measured that entry. Room that came and went during a round made an older
  entry ineligible and a later one eligible. The room is now sampled once a
  round.
* The choice was an entry index from the round before. Once the release had
  staged that entry's head record, the next stage used the same index, now
  pointing at the entry's next record, although other entries held older
  ones. A sweep now starts again after every walk or release write that moves
  a head, adds an entry or changes what is known of its analyzer. Copy starts
  and drain answers do not restart it, which keeps the cost small.

```
PMDBG 97928 pop q=2 head=694 tailunit=694 at_tail=1 single=0 next=1924
PMDBG 97934 choice idx=2 tail=790 ... [2 ne1 h962 k1 a0] ... [5 ne1 h790 k1 a0]
```

The unit test `release_order` blocks one analyzer while six keys of
interleaved records become active, then lets it drain, and requires log
order.

## Drain end and frames of the key

The specification fixes the rule (a frame taken before the drain end is
queued and makes the drain end busy) but not the moment, which follows the
copy start of the queue's last record and so depends on egress room, staging
and older records of other queues. The model ends a drain when its last record
is released. In many_long_releases (4x4) the copy of queue 0's last record
began 165 us after the model's drain end, because it waited behind seven
queues bound just after it, and the frames of the key answered pending
meanwhile put the design's drain end 299 us after the model's. In drain_race
the design's drain ends came 5 to 6 us after the model's for the short
drains and up to 25 us before them for the long ones. ENQUEUED and RELEASED
therefore cannot be exact. The specification says so under Drain end, and the
contention table of the interface chapter states what the testbench accepts:
either answer for a frame of the key taken after the binding or timeout and
within 200 us of the model's drain end or of an earlier such frame, with
ENQUEUED, RELEASED, TIMEOUT_FRAMES and the analyzer RELEASED in the range those
frames allow. The per-key order stays exact, and such frames are left out of
the order check of one tap's direct frames, since a release has no order
against direct frames of other keys.

The model also released several records in the same instant. It now copies
one record at a time, a word a clock, as the egress queue section requires
(`model/npbmodel/core.py`, release only). The 117 model tests pass unchanged.

Releasing records of different keys out of arrival order is not allowed among
active queues of one analyzer (Release section), and both faults above are
fixed. Across analyzers, and between a queue and one activated later, the
order is free.

## pending_store_full

The case as it was could not pass. It sent 8 ms (4x4) of 1518-byte pending
frames at line rate on every tap with a 30 ms timeout and then ended at
8.5 ms, before any timeout, while the model ran every queue out, so no frame
of the 2,405 expected was sent. Its lane drops had a cause of their own. Four
taps of pending line rate need 4 x 81,274 frames x 390 words = 126.8M SRAM
words a second, beyond the 93.33M of the budgets and close to the raw 133.33M.
The engine took about 150 frames every 500 us, about 117M words a second, and
the lanes dropped from 715 us on (199 frames by 8.5 ms). That is 88% of the
raw SRAM rate, and the manager's stream could take a pair every clock, so the
SRAM, not the manager's machines, set the rate.

The case now uses two taps for 16 ms in both variants, twice the pending rate
of the budgets. The lanes may drop frames at ingress once the early timeouts
drain beside the writes, as the Log full section allows, so the case accepts
FULL drops. It polls QUEUES for zero before it ends. In both variants every
frame and every counter now matches the model: 2,522 frames sent, ENQUEUED
2,586, TIMEOUT_FRAMES 2,522, RECORD_DROPS and EARLY_TIMEOUTS exact at 64 each,
LOG_USED 0, and 16 frames dropped at ingress. Every queue was timed out early,
and QUEUES read zero at 25.6 ms. On the final sources the runs took 549 s (4x4)
and 523 s (2x6) of wall time with the same counts, and the case no longer
carries an expected-failure mark.

## Rate of 64-byte pending frames (C14)

`make pending-rate` runs the unit test `rate` on the full build: 48 keys
opened, 384 frames of 64 bytes spread over them one a clock, then all 48
bound at once. The unit testbench's SRAM answers a read in 20 to 30 clocks
and refuses one request in ten.

```
rate: 384 enqueues of 64 bytes in 33493 clocks, 87.2 clocks each
rate: 432 records of 64 bytes released in 50016 clocks, 115.8 clocks each
```

Before the sweep changes the release took 107.2 clocks a record; the sweep
restarts cost 8%. Both are well above the 60 clocks that 1 Gb/s of 64-byte
pending frames needs, so C14 stays open. With 48 keys the descriptor cache
of 16 entries misses on nearly every frame.

The first run of `rate` lost the binding of one key: the unit testbench's
stand-in engine put the second binding of a back-to-back series on the port
instead of the first still waiting. It now keeps the binding on the port at
the front of its backlog until the manager takes it; no earlier test had
bindings one clock apart.

## Parity paths

`parity_paths` covers the four damaged reads that had no test: a tail header
read bad at an enqueue (the queue starts again at the new record, one
RECORD_DROPS), a descriptor written bad by a binding and read at activation
(the queue is emptied, one RECORD_DROPS), a descriptor read bad by the tail
walk (one RECORD_DROPS, none more at the later binding), and a prefetched
header that reads bad once (read again, every record released, no drop). The
testbench marks the prefetch fault only on a read with the prefetch tag.

## Four-state run

The named assignment patterns of `pending_manager` (22) and `pending_copy` (1)
are now positional, in declaration order, or field by field. The `drain_check`
function lost its output argument (`drain_due` gives the condition), three
enum assignments have casts, and the copy builds its record in a continuous
assignment. `make test-top-xcheck` now compiles and passes on the whole tree
in both variants, on the final sources. yosys gives 4,721 LUT4 against 4,732
for the same logic before the rewrite; the copy unit alone moves the count by
15 either way, so the difference is taken as mapping noise. An equivalence
check of the copy unit by `equiv_induct` did not finish in 600 s. Both
four-state runs also print one line "ERROR: sram model at 103000000: unknown CEN#"
from the SRAM model and still pass; it was not looked into.

## Results

`make test-top-all` with two jobs on the final sources: 90 passed, 12
expected failures and 2 failed. The two failures are register_flush in both
variants, which now passes and still carries its strict expected-failure
mark in the coverage cases, which this work did not edit. drain_race and
many_long_releases pass in both variants without a mark.

```
FAILED tests/top/test_top.py::test_case[register_flush-4x4] - [XPASS(strict)]...
FAILED tests/top/test_top.py::test_case[register_flush-2x6] - [XPASS(strict)]...
2 failed, 90 passed, 12 xfailed in 1155.15s (0:19:15)
```

| Item | Before | After |
|---|---|---|
| many_long_releases, LOG_USED at the end | 3,244 (4x4), 4,202 (2x6) | 0, passes in both |
| many_long_releases, ENQUEUED (4x4) | model 38, read 40, failed | within the range of the window, passes |
| drain_race, ENQUEUED (4x4) | model 76, read 71, failed | passes in both |
| unit `release_order`, records ahead of an older one | 9 to 11 (seeds 1 to 5) | 0 |
| unit `release_order`, room sampled once a round, no sweep restart | | 6 to 7 (seeds 1 to 3) |
| unit `flush_tail`, LOG_USED | 272 | 0 |
| unit `flush_restart`, TIMEOUTS of 3 queues | 2 | 3 |
| unit `parity_paths`, LOG_USED after the activation drop | 192 | 0 |
| 64-byte enqueue, clocks each (unit) | 86.9 | 87.2 |
| 64-byte release, clocks a record (unit) | 107.2 | 115.8 |
| out of context 4x4, seeds 1 to 3 | 140.08 MHz worst, 6,304 LUT4 | 146.07, 141.04, 146.41 MHz, 6,358 LUT4 |
| out of context 2x6, seeds 1 to 3 | 137.48 MHz worst | 141.78, 138.12, 142.43 MHz, 6,525 LUT4 |
| pending_store_full | 4x4: 0 of 2,405 frames sent, 199 FULL drops | passes in both, 2,522 frames, 16 FULL drops |

```
ooc/pnr-2.log: Info: Max frequency for clock 'clk': 141.04 MHz (PASS at 120.00 MHz)
ooc/pnr-2.log: Info:     Total LUT4s:      6358/83640     7%
ooc-2x6/pnr-2.log: Info: Max frequency for clock 'clk': 138.12 MHz (PASS at 120.00 MHz)
ooc-2x6/pnr-2.log: Info:     Total LUT4s:      6525/83640     7%
```

The out-of-context runs used `make pending-ooc` and `make pending-ooc-2x6`
with one seed at a time, on the final sources.

## Not run or not checked

The checker's window accepts either answer for 108 of the 152 frames of
drain_race, so ENQUEUED and RELEASED are checked only loosely there. An exact
check needs the design's drain-end moments in the testbench log, which the
testbench does not write. The manager's own flush in the top-level testbench
still lasts 3.5 ms after every core reset. An enqueue that restarts an active
queue after a damaged tail header does not restart the release sweep, so the
round then under way may release that queue's new record ahead of an older
one; no test covers it. The top-level runs used the working tree of their
time, in which other units were being edited.
