# Defects of the engine, the pending manager and the scrubber, and the sign-off checks

Five faults were found at the top-level ports of both variants on the RTL of
Release 1.1 (a1d92aa). All five are mended, in 1ea4f0b, 71b472f, 754151a and
7b4d9c7, and each has a top-level case that fails before its mend and passes
after it. The crossing check and one known-miss check were narrower than
reported and are restored in 8c38719.

## Faults and mends

| Fault | Cause | Mend | Case |
|---|---|---|---|
| A binding message after a reset binds none of its F-TEIDs | `fteids_done` had no reset and was cleared only when X_CTL_BIND_FTEID was left | cleared in X_CTL_HEADER and by reset (1ea4f0b) | reset_during_bind |
| A binding lost when the queue's drain end was sent before it | the drain end carries the session of the active entry when it was sent, and the engine writes that session | the engine asks for the queue's session once it finds the drain end done; the manager, starting no binding meanwhile, answers with the newest binding of the queue in its bind FIFO or the active entry's session (7b4d9c7) | binding_at_timeout |
| The release sweep acts on the active set before the clear after reset | the sweep was restarted only by reset and `scan_restart`, and `ahead_load` was not held while clearing | both held until the clear ends (71b472f) | link_loss_after_flush |
| Later frames of a pending key overtake its records during a host flush | the table flush holds SRAM client 0 at full rate for 7.86 ms, so the manager (client 1) gets no turn, and frames of the key go by fallback at once | a flush first drains every queue (the engine opens none, the manager times them out), then clears the table once the manager holds no queue (71b472f); the drain also waits for the manager's clear after reset, and the table flush for the manager's flush walk (754151a) | records_before_flush |
| The scrubber reads buckets before the flush after reset has written them | the scrubber was held by `flushing`, which rises 0.36 ms after the reset | held by `flush_busy`, the flush request or the flush (1ea4f0b) | random_sram_power_up |

An audit of the engine's registers for state carried from one request to the
next found one more fault, mended in 1ea4f0b: a scrub change that met a flush
answered a stale lane and frame and left `scrub_queued` set, so the scrubber
proposed nothing more until a core reset. It has no top-level case; an engine
unit probe on a copy of the RTL showed it and was not kept.

The drain-end fault needs the session of the queue as it stands when the
engine decides the drain end is done. A mend that makes the engine wait until
the manager has applied its bindings can deadlock: the walk's log-full drop
holds the lock while it waits for the report path, which a drain end held in
the engine blocks. The mend of 7b4d9c7 therefore never waits on the lock. The
engine hands every binding over before it takes a drain end and executes
nothing while it serves one, so the manager's bind FIFO only shrinks while
the engine asks. The manager keeps the active entry of each drain end sent in
a FIFO (drain ends are answered in order), starts no binding while asked,
waits until the binding it is applying has been written, and answers with
the newest binding of the queue still in the bind FIFO, or else with the
entry's `session_copy`.

The stall of records_before_flush on 71b472f was not caused by the frames
that arrive during the drain. The queue drain of the flush after power-up
ended while the manager was still clearing its queue states (pending_all_free
did not look at the clear), the testbench's fast flush ended the table flush
at once (its fast queue clear no longer fired, because `+fast_flush_once` had
switched it off first), and the case's first frames 480 us after power-up
opened a queue whose descriptor the walk could not write before the clear
ended. The frames were enqueued ahead of the open, the first record staged
read a zero header (length 0, so the copy waited for 256 words and never
started), and the power-up flush walk, which starts after the clear, timed
the fresh queue out at once. A testbench monitor of the release, the copy and
the reader showed it (not kept). In the device the table flush outlasts the
clear and the walk, so 754151a guards both in the RTL rather than by timing:
the drain waits for the clear, and the table flush does not end before the
walk. The testbench moves the walk to its end at the fast table flush and
stops on a queue opened while the manager clears or walks; with both guards
removed, records_before_flush stops on that error at 510,947 ns.

## Cases

Each case is in the top-level testbench and run in both variants. The result
on a1d92aa is that of the case as written then.

| Case | a1d92aa | 71b472f | 7b4d9c7 |
|---|---|---|---|
| reset_during_bind | fail in both variants: INSERTS 1, LOOKUPS 3, SESSIONS_ALLOCATED 2, the response on another analyzer | pass in both variants | pass in both variants |
| link_loss_after_flush | fail in both variants: REBIND_MOVES 1 | pass in both variants | pass in both variants |
| random_sram_power_up | fail in both variants: PARITY_ERRORS 7 (4x4) and 1 (2x6), IRQ_STATUS[2] set, status_led_n[3] lit | pass in both variants | pass in both variants |
| binding_at_timeout | fail in both variants for 8 of 41 keys: later frames of the key on the reserved session's analyzer | fail in both variants for the same 8 of 41 keys (responses ending 2.2 to 2.9 us after the timeout tick) | pass in both variants |
| records_before_flush | fail in both variants: the two later frames leave before the three records | fail in both variants: the flush walk times the queue out (TIMEOUTS 1, ENQUEUED 5) but no record is released, and QUEUES and CONTROL[0] still read 1 after 12 ms | pass in both variants: the records leave 2 us after the write, the drain ends at 515.8 us, the two later frames follow by fallback |

In the last column, reset_during_bind, link_loss_after_flush,
random_sram_power_up and records_before_flush were run on the RTL of 754151a
(the full top-level testbench, 68 cases a variant, in which only
freed_session_reserved and binding_at_timeout failed), and binding_at_timeout
on 7b4d9c7 with eight other pending cases a variant. CI from fresh clones of
7b4d9c7 and 480d067 ran all five in both variants and passed them (134 of 136
top-level runs, the other two the expected failure freed_session_reserved).
On 480d067 reset_during_bind, link_loss_after_flush, random_sram_power_up,
records_before_flush, reset_core, reset_board, register_flush and
flushed_queue also passed in a run of their own in both variants.

The netlist smoke test of 7b4d9c7 (2x6) failed flow_hash: in 754151a the
queue drain of the flush after reset waited for the manager's 0.5 ms clear,
during which the engine looked keys up in the table that reset leaves
unknown and recorded first fragments, so both later fragments went by their
first fragment's decision where the model, treating the whole reset flush
as a flush, sends them by their own flow hash. 480d067 lets the drain end at
once again and holds the end of the table flush on the manager's clear and
walk instead. The netlist run of flow_hash (2x6) passes on 480d067.

The window of reset_during_bind is eight core clocks wide. Of its 30 ns
steps, two core resets and two to four board resets fall in it on the seeds
run, so a mend that moves the engine's timing by a few clocks can leave the
case without a hit.

## Sign-off checks

| Check | Before | Now |
|---|---|---|
| Routed delay of the clock crossings | Gray pointers and presence dividers only, all within 8.0 ns | eleven crossings, each bounded by its capture latency: port FIFO pointers 8.0 ns, SRAM queue pointers 7.5 ns, presence 8.0 ns, receive FIFO and SRAM reply queue RAM data 22.2 ns, SRAM command queue RAM data 15.0 ns, SPI word 22.2 ns and toggle 11.1 ns, SPI read data 40 ns, SRAM reset handshake 7.5 and 11.1 ns; each must be found with its least number of nets |
| Known miss table-control | passed while `make table-control` failed for any reason | passes only while every FAIL line is the lane wait above 60 clocks, the testbench closes with one failure and all 64 messages were taken |

The crossing patterns were tried on the placed 2x6 netlist of a1d92aa
(`nextpnr-ecp5 --no-route`), which has 336 port pointer nets, 19 SRAM queue
pointer nets, 1,152 receive FIFO RAM outputs, 99 and 80 SRAM queue RAM
outputs, 49 word bits, 32 read data bits and two handshake nets each way.
`tests/impl/test_check_report.py` fails the check on a net 0.01 ns above each
limit, on an SRAM pointer at 7.9 ns and on a missing crossing. The
known-miss check failed on a table-control log with a second FAIL line and on
one with 60 messages, and passed on the logs of both variants (495 and 249
clocks).

## Not done

No route of the RTL of this run has finished. `make -j10 implement` from a
fresh clone of 7b4d9c7 (17:10 UTC) had its four 2x6 routes still in router1
after about 10,300 s, with 21,582 to 54,480 arcs queued, and its 4x4 routes
were stopped at 19:00 UTC while routing; placement estimates of core_clk were 67.29 to
71.15 MHz (2x6). `make -j6 implement VARIANTS=2x6` from a fresh clone of
480d067 (19:00 UTC) was routing (at 20:45 UTC, 80,656 to 215,623 arcs queued
after 2,750 to 3,264 s of router1). Both ran beside CI and other checks on a
loaded machine. The widened crossing check has therefore not met a routed
report. A 4x4 route of a1d92aa on seed 1 (placement estimate core_clk 68.12
MHz) still had 89,693 arcs in router1's queue after 10,171 s and was stopped.

One route finished just before this record was closed: 2x6 seed 2 of
7b4d9c7, after about 12,000 s of router1 beside the other runs. It misses
core_clk: 88.96 MHz against 90 (nextpnr exits 1). sram_core_clk 175.32,
tx_clk 152.70, rx_clk 153.99 to 188.71 and spi_sclk 165.62 MHz pass.
`flow/check_routed.py` passes (every cell in its region, 88 of 88 RGMII
pins with their DDR register in the I/O cell). `flow/check_report.py` fails
before its timing checks: it finds 15 nets of SRAM queue pointers against
its least count of 16, because the reply queue's `read_gray` nets carry
other names in this routed netlist, so the routed delay of that pointer is
not bounded and no other crossing or hold figure was printed. The worst
core_clk path, 11.24 ns with 9.23 ns of routing, runs from the SRAM
controller's `sram.restart` register across the device into the scrubber's
SRAM request logic (`core.engine.scrub.sram_request_valid`).

```
ERROR: Max frequency for clock '$glbnet$core_clk': 88.96 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock '$glbnet$sram_core_clk': 175.32 MHz (PASS at 133.33 MHz)
check_routed: pass
check_report: found 15 nets of SRAM queue pointers, expected at least 16
```

placement-2x6-seed2-7b4d9c7.png is its placement. The RTL of 480d067
differs from 7b4d9c7 by two terms of the reset flush guard.

Other checks of the new RTL: `make boundaries` (23 units, none waived) and
`make test-top-xcheck` pass in both variants on 7b4d9c7; `make pending-ooc`
gives 122.26, 122.74 and 126.58 MHz on seeds 1 to 3 of 7b4d9c7 against 120;
`make test-top-long` on 7b4d9c7 passed 16 of 18, pending_store_full running
past its 900 s wall limit in both variants beside the routes and passing
alone with a 5,000 s limit (1,093 s and 1,439 s). Line coverage and the
netlist run of release_after_flush were not run.
