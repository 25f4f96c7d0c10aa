# Full-length rate runs

The five release cases of `tests/top/cases_release.py` were run on `npb_top`
under Verilator 5.046 in both variants, each against the reference model
frame by frame as in CI, with its own rate figures read over SPI. The tree was
commit 9c225c3 with the table engine, session map, health monitor and pending
queue manager still being edited, so each run used the binary that its
session built from the sources of that moment. The rate cases below ran from
02:52 UTC on the build of 02:53, and rebind_full_length from 03:03 on the
build of 03:04. Every window is 2 ms of traffic after 100 us of warm-up, and
the counters at its end are read while the traffic still runs. The same ten
runs through pytest, as `make test-top-long` runs them without
pending_store_full, started at 03:17 on the build of 03:12 and gave the same
figures and drop counts:

```
8 passed, 2 deselected, 2 xfailed in 558.01s (0:09:18)
```

| Case | Variant | Simulated | Wall | Figure | Target | Result |
|---|---|---|---|---|---|---|
| line_rate_64 | 4x4 | 3.09 ms | 64 s | 2,976 frames a tap in the window (1.488 Mpps), 2,971 to 2,972 an analyzer, no drop | no drop | pass |
| line_rate_64 | 2x6 | 3.24 ms | 66 s | 2,976 frames a tap, 992 an analyzer, no drop | no drop | pass |
| line_rate_1518 | 4x4 | 3.55 ms | 70 s | 162 to 163 frames a tap (81.3K a second), no drop, probes out 26.04 to 26.05 us after arrival | no drop, 40 us | pass |
| line_rate_1518 | 2x6 | 3.70 ms | 71 s | 162 frames a tap, no drop, probes 26.03 to 26.05 us | no drop, 40 us | pass |
| control_rate_with_user | 4x4 | 3.46 ms | 91 s | 399 frames dropped at ingress (FULL), CONTROL_DROPS 0 | no drop | fail |
| control_rate_with_user | 2x6 | 3.53 ms | 85 s | 300 messages in the window (150K a second), 163 pending frames in and out, no drop | no drop | pass |
| control_above_rate | 4x4 | 3.85 ms | 109 s | 565 messages taken and 219 of them discarded (CONTROL_DROPS) in the window, 701 frames dropped for FULL | CONTROL_DROPS only | fail |
| control_above_rate | 2x6 | 3.93 ms | 94 s | 600 messages in the window (300K a second), 256 discarded (CONTROL_DROPS), 72 queues timed out, no other drop | CONTROL_DROPS only | pass |
| rebind_full_length | 4x4 | 6.79 ms | 134 s | 158 sessions moved, SESSIONS of the lost analyzer 0 at the poll read 18.2 us after the loss | 1 ms | pass |
| rebind_full_length | 2x6 | 7.10 ms | 124 s | 108 sessions moved, 0 at 18.2 us | 1 ms | pass |

"No drop" means lane FULL, RX_OVERRUNS, analyzer DROPS, RECORD_DROPS,
EARLY_TIMEOUTS and CONTROL_DROPS all read zero, and DROPS, RECORD_DROPS and
EARLY_TIMEOUTS also equal the model's. The taps send to the analyzers in
turn, so in the 4x4 line-rate cases every analyzer is offered its full line.
From the T lines every analyzer port is busy 98.8% (64 bytes) and 99.7%
(1518 bytes) of the window with the 12-byte gap counted, and 33.3% in 2x6.
In the 4x4 control mix tap 0 carries 1 Gb/s of 1518-byte pending frames and
the three other taps 4.27M 64-byte bound frames a second between the messages,
which is the first worst mix of the Budgets chapter. The messages follow an
attach (create session request and response, modify bearer request and
response), so their average SRAM cost is below the 48 words that the budget
takes for every message.

## Ingress drops beside pending traffic in the 4x4 variant

Both control cases fail in the 4x4 variant on the same cause, and are marked
as strict expected failures there. The first drops are:

```
lane 1 dropped frame control_rate_with_user.1.151 at ingress at 734729 ns (FULL)
lane 3 dropped frame control_rate_with_user.5.151 at ingress at 735129 ns (FULL)
read 'full_lane1' of 0x0312 at 2989520 ns gave 0x00000086, expected 0x00000000 under mask 0xffffffff
```

A probe bound into the table engine of a scratch build shows the cause.
After every new pending queue the engine stays in its idle state, with a
ready user frame at the head and the allocation point not known, until the
pending queue manager gives the next allocation point 220 to 570 clocks later
(median about 460, 79 such waits in control_above_rate). The engine still
takes about 14 requests into its queue during each wait and then takes none
for up to 2.9 us. A lane holds one request and one finished parse, so with
one 64-byte frame every 0.67 us the next frame to complete is dropped. The
2x6 variant has one lane of 64-byte frames and drops none. The first drop was
at the same time on every build, and the count moved a little as the other
units changed:

| Build | control_rate_with_user 4x4 FULL | control_above_rate 4x4 FULL |
|---|---|---|
| runs of 02:21 | 371 | 633 |
| 02:29 | 388 | 675 |
| 02:53 | 399 | 701 |
| 03:11 (pytest) | 399 | 701 |

Above the control rate the bucket of 64 tokens lasts some 430 us, after
which the engine discards about every second message (CONTROL_DROPS). The
queues whose binding message was discarded time out after the 400 us set in
PENDING_TIMEOUT and leave by fallback, and the model agrees on every one.

## Rebind at line rate

The rebind case failed on the builds of 02:29 and 02:38, in both variants.
Within about 5 us of the filtered loss a few frames of sessions that were not
stale left on another survivor and then returned to their own analyzer. In
4x4 on the build of 02:38, for example, the key of subscriber 3000 (on
analyzer 0) had, after the loss (sent/model):

```
00030bb8  13.6 us: 0/0  14.3 us: 2/0  15.0 us: 3/0  15.6 us: 0/0
segment 0 analyzer 0: frame rebind_full_length.4.372 expected and not sent
register 0x0104: model 1944, read 1945
```

That was 11 and 12 frames in 4x4 and 5 and 8 in 2x6. Every frame agrees with
the model on the builds of 02:49 (a scratch build with a probe), 02:53
(judged offline, because its session was ended from outside during the
simulation) and 03:04. The fault therefore belonged to intermediate sources
of the session map and health monitor, which changed between those builds,
and it was not traced further.

The figure is bounded by the SPI poll, one read every 2.84 us. A probe on the
session map of the 02:49 build saw the pass move all 158 sessions between
10.5 and 16.0 us after the loss, 10 us of which is the link filter. The case
has 632 sessions in 4x4 and 648 in 2x6, all at the bottom of the map, so the
figure does not show the 800 us full turn of the Budgets chapter. Four taps at
line rate cannot be lossless on three survivors, so the 4x4 variant runs each
tap at 70% (2.8 Gb/s in all) and the 2x6 variant at line rate.

## Checks against a wrong expectation

The logs of the 4x4 runs were judged again with changed expectations. With
the latency limit of line_rate_1518 at 20 us every probe fails
(`frame line_rate_1518.5.175 left 26050 ns after it arrived, limit 20000 ns`).
Expecting 1 for SESSIONS 1 ms after the loss fails the labelled read, and a
SESSIONS poll marked as timed out fails the run. The zero-drop reads failed
on the real drops of the 4x4 control cases, as quoted above.

## Not checked

The runs are one seed each, with the seeded clock offsets of the case names.
The 64-byte pending mixes of the Budgets chapter (design review C6) were not
run, nor a full table during any rate case. Latency was measured only in
line_rate_1518. The analyzers of the line-rate cases are offered their line
within the clock offsets, which over 2 ms is under 30 bytes. Why the pending
queue manager takes some 460 clocks to give the next allocation point at this
load was not traced into the manager.
