# Pending queue manager: reads ahead, restart sweep, registered outputs, new queues

Work on the pending queue manager on top of 7574154 (design review rows S1
and S2, known issues 4, 12 and 19). The RTL of the manager was unchanged
between 681b036 (run 2026-12-22-pending-reads-ahead) and 7574154, so the
before figures below are of the same sources as that run.

## Reads ahead of the lock (S1)

The specification did not say which tail an enqueue links from after its
reads ahead were overtaken. Its Enqueue section now gives the rule: the
queue's state is taken under the lock, an active queue's tail comes from its
active entry and moves there, a descriptor written after its read ahead is
read again, and the header read ahead is used only when it is the header of
that tail and was not written since. The RTL already followed it (E_LOOK,
E_DESCRIPTOR, E_CHECK and E_EARLY in `pending_manager`), so no RTL change was
needed for S1.

Two unit testbench cases build the two timelines of the row. Neither relies on
chance: the testbench waits for the manager's own steps before it sends the
next event.

* `ahead_stale`: A0 opens the queue, a frame of another queue with the same
  cache index evicts it, then F1 and F2 are read ahead. The binding is sent
  when F1's enqueue is at E_LOOK, so it clears the cache entry and rewrites
  the descriptor before F2 takes the lock.
* `ahead_activated`: R1 to R5 are logged, the egress queue is held, the
  binding is sent, and F6 and F7 are sent when the binding writes the
  descriptor, so F6 is read ahead while the queue waits and takes the lock
  after the queue entered the active set. When F6's enqueue is at E_LOOK, a
  new key opens the queue sixteen places on, whose open takes the cache entry,
  so F7 must read F6's record under the lock. Keys are opened in blocks of
  sixteen so that those opens land on the right cache entries.

The testbench counts the enqueues at E_CHECK that match each timeline:

```
ahead_stale: 40 of 40 trials with both reads ahead written before the lock and a new tail
ahead_activated: 45 of 48 trials read ahead while waiting and active at the lock, 45 followed by an enqueue that read ahead a tail that had moved (48 opens on the cache entry)
```

Both cases check delivery of every record, per-key order, QUEUES, LOG_USED
and RECORD_DROPS. `make pending-faults` builds the small testbench with a
planted fault and runs the case that must catch it
(`sim/pending/plant_fault.py`):

| Fault | What it does | Case | Result |
|---|---|---|---|
| `ahead_header` | links from the tail header read ahead even when it was written since or is of another tail | `ahead_stale` | caught, 68 failed checks (released length, last word position) |
| `ahead_header` | same | `ahead_activated` | caught, 144 failed checks (released length and source tap) |
| `ahead_link` | the same, and writes the link to the header read ahead, as row S1 describes | `ahead_stale` | caught, 40 frames never delivered |
| `ahead_link` | same | `ahead_activated` | caught, 48 frames never delivered |

## Restart of an active queue (known issue 12)

An enqueue that finds the tail header of an active queue damaged restarts the
queue at its new record, which moves the entry's head to the newest record in
the log. That write did not restart the release sweep, so a round that had
read the old head could still choose the queue, and the staging then sent
the new record ahead of older records of other queues of the same analyzer.
The write now starts the sweep again (`enqueue_head_moved` in
`scan_restart`), and the specification's Release and Damaged records sections
say so.

`restart_sweep` builds it 24 times (40 in the full build): X holds C0 to C2
with a bad header on C2, Y on the same analyzer holds Y0 to Y2, both are
active behind a held egress queue, X's next frame N restarts X, and the
egress queue gets room at a swept moment around the restart. Every Y record
must leave before N.

```
before: restart_sweep: 24 restarts of an active queue in 24 trials, 54 records of Y left after N
after:  restart_sweep: 24 restarts of an active queue in 24 trials, 0 records of Y left after N
```

The planted fault `restart_sweep` removes the term again and is caught (57
records of Y after N on the last run).

## Registered outputs toward the crossbar and the engine

`pending_fallback_valid` followed the crossbar's `release_ready` through the
copy's start. Every output of the manager that run 2026-12-22-boundaries
lists now comes from a register, except `sram_request` and
`sram_request_valid`, which come from `pending_sram_port` and were left to
that unit's own change.

| Output | Before | Now |
|---|---|---|
| `pending_fallback_valid`, `_analyzer` | copy start and `release_ready` | registered a clock after the start |
| `release_data`, `release_valid` | head of the copy's read-ahead FIFO, first and last from compares | an offer register loaded from the FIFO, first and last decided at the load |
| `pending_report_valid` and data | head of the report FIFO in distributed RAM | an output register behind the FIFO, one report more of room |
| `pending_resolve_valid`, `_session` | OR and choice of the two machines' flags | a request register loaded from the asking machine's flag |
| `pending_next_valid`, `_state`, `_queue` | compares, and withdrawn in the clock of an open | registers, with the open applied in its own clock |
| `pending_bind_ready` | `!reset && count != 8` | registered from the next count |
| `pending_ready` | `!reset && intake_room` | `intake_room`, cleared in reset |

The allocation point still appears in the clock after each open (`ring`
passes with its bound of one clock). In the clock of an open or early
timeout it still shows the queue just taken. The table engine never looks at
it in that clock (it is in X_RESPOND or X_HASH), the specification's Storage
section now states the rule, the unit testbench's stand-in engine keeps it,
and the manager stops a simulation in which the point is taken in the clock
after an open or early timeout. With the stand-in engine's hold-off removed
and the first frames of `basic` one clock apart, that check stops the run:

```
[1005] %Error: pending_manager.sv:3340: Assertion failed in tb_pending.dut: pending_manager: allocation point taken in the clock after an open or early timeout
```

With the hold-off kept, the same stimulus passes (255 checks). Other changes of the published point reach
it a clock late, and each of them only refuses the point for a clock or
offers an early timeout that the walk then finds needless.

`make boundaries` was not run again. The list above comes from reading the
RTL against the findings of run 2026-12-22-boundaries.

## New queues (S2)

A frame of a new queue was read ahead like any other when its cache entry
was missing. Its tail header does not exist, and its descriptor is written by
the walk's open, so when the frame reached the intake before the walk applied
the open both reads were lost. Now a frame whose queue's open still waits for
the walk, or was taken by the walk in the last two clocks, is not read ahead,
since the walk fills the cache entry before the enqueue can take the lock. A
table of 64 marks keeps the last queue opened at each value of the low six
bits until its first record is logged, and a frame of a marked queue has only
its descriptor read ahead. The marks are hints: a wrong one costs a read,
never a wrong link.

`fresh_queue` checks both: 24 new keys one 64-byte frame time apart, and 24
new queues pushed out of the cache by a frame of another queue.

```
fresh_queue: 24 new queues at one a 64-byte frame time, 0 read ahead, 0 tail headers, 0 descriptors lost
fresh_queue: 24 new queues out of the cache, 24 read ahead, 0 tail headers, 0 descriptors lost
```

It fails on the planted faults `fresh_mark` (24 tail headers of empty queues
read ahead) and `opening_mark` (24 new queues read ahead before their open
was applied). On its first full-build run `fresh_queue` found one frame read
ahead in the clocks between the walk's open and its cache write, which led to
the two-clock extension above.

`new_keys` (full build) offers the row's 2x6 mix: 96 keys, one 64-byte frame
each, one every 60 clocks from alternating taps, bound in a shuffled order.
It prints the manager's SRAM words a frame. The before figure is the same
testbench built on the sources of 7574154.

| Sources | Logged | Bound and released | Total | Frames read ahead |
|---|---|---|---|---|
| 7574154 | 22.40 | 25.31 | 47.71 | 13 of 96, 4 with the tail header |
| this run | 22.00 | 24.96 | 46.96 | 0 of 96 |

The budgets chapter now carries the row's mix by its operation costs, 46
words a frame (the out-of-order tail header read is charged, the lost read
ahead no longer is), 1,488,095 x 46 = 68.45M, 94.50M in all, 101.3% of
93.33M. The measurement adds the descriptor written by a queue's first
enqueue (2 words) and the descriptor read and written by its binding (4),
which the operation table leaves out: 46.96 + 4 for the engine's pending slot
= 50.96 words, 75.83M, 101.88M in all (109.2%). Both fit at 89.79% (119.7M),
neither at 70%. The 4x4 mixes leave out the same accesses and were not
changed.

## Flush time in the model

The model ended a flush 524,288 core clocks after it started (one table pair
a clock). It now takes 2 x 524,288 SRAM clocks at 133.33 MHz, 707,789 core
clocks, and after a core reset, which the model's own start is, the session
map's clear of 32,768 words comes first, so the flush ends 740,557 clocks
after the core leaves reset, as the specification gives. The model's self
test (`make model-selftest`) used the old constant for the reset cases, and
its control frames at cycle 600,000 fell inside the longer flush. They now
use `RESET_FLUSH_TIME` and start at 800,000.

No top-level case depends on the flush time. The checker replays each segment
between core resets with a fresh model, and with the testbench's fast flush
(every CI case) the model's flush ends where it starts. Only
`test-top-netlist` runs without the fast flush, and its case, flow_hash, has
no GTP traffic, which alone the flush changes.

## Results

| Check | Result |
|---|---|
| `make pending-lint` | passes, both builds |
| `make pending-test` | 45 runs, none failed (20 cases and four restart seeds small, 21 cases full), reversed expectation caught |
| `make pending-rate` | 43.6 clocks an enqueue and 46.2 a record released (43.6 and 45.3 before), within 60 |
| `make pending-faults` | 7 of 7 planted faults caught |
| `make lint` | passes, including the Icarus compile of the four-state run |
| `make test-model` | 117 passed |
| `make model-selftest` | 24 of 24 |
| `make test-top-checker` | 26 passed |

```
rate: 384 enqueues of 64 bytes in 16748 clocks, 43.6 clocks each
rate: 432 records of 64 bytes released in 19969 clocks, 46.2 clocks each
rate: SRAM words a 64-byte enqueue 25.96 (reads 3.96, writes 22.00)
rate: SRAM words a record released 18.67 (reads 18.44, writes 0.22)
pending-rate: within 60 clocks
```

A record released takes about a clock more, from the session map request
register.

### Out of context

`make pending-ooc` and `make pending-ooc-2x6` at 120 MHz, seeds 1 to 3, two
seeds at a time. Before is the sources of 7574154, synthesized from a copy.

| Seed | 4x4 before | 4x4 after | 2x6 before | 2x6 after |
|---|---|---|---|---|
| 1 | 141.14 MHz | 128.34 MHz | 121.62 MHz | 118.86 MHz, fails |
| 2 | 137.42 MHz | 134.08 MHz | 130.57 MHz | 126.84 MHz |
| 3 | 136.02 MHz | 132.42 MHz | 136.17 MHz | 125.87 MHz |
| LUT4, seed 1 | 8,184 | 8,625 | 8,234 | 8,636 |
| DFF, seed 1 | 5,106 | 5,408 | 5,124 | 5,426 |

The 2x6 build misses 120 MHz on seed 1 by 1.14 MHz. Its worst path runs from
the active-set read (`entry_bypass`) through the release machine's decisions
to the reset input of `release_resolve_session`, 8.41 ns with 6.0 ns of
routing. A build before the enqueue machine was made one-hot gave 4x4 130.98,
131.54 and 129.45 MHz and 2x6 132.84, 134.77 and 119.75 MHz, the miss then on
seed 3 from the enqueue state decode to the enqueue's SRAM request. The
enqueue machine is now one-hot like the walk and the release, which moved the
miss rather than removing it. The added registers and compares cost about 440
LUT4 and 300 flip-flops. Block RAM is unchanged at 35.

### Top level

`NPB_TOP_JOBS=2 make test-top-all` on the final sources, pinned to two cores:

```
114 passed, 2 xfailed in 3569.45s (0:59:29)
```

The two expected failures are `freed_session_reserved` in both variants
(known issue 7), so 114 of 116 runs pass, as at 0c663f8. The run took an hour,
against 26 minutes for 104 runs in run 2026-12-22-pending-reads-ahead, partly
because planted-fault builds and `make lint` shared its two cores.

## Not run or not checked

* `make boundaries` was not run. The pending outputs are registered by
  reading of the RTL only.
* The 2x6 out-of-context build misses 120 MHz on seed 1 (118.86 MHz).
* The pipeline Murphi model does not cover the reads ahead, and was not
  extended (S1 leaves it planned).
* The registered allocation point relies on the table engine never looking at
  it in the clock of its own open or early timeout. That was read from the
  engine's states, and the simulation check in the manager sees only an open
  in the clock after another.
* `new_keys` is a measurement without a limit. The 2x6 mix was not run at
  the top level or in `make sram-rate`.
* `make test-top-long`, `make test-top-xcheck` and `make test-top-netlist`
  were not run after these changes.
