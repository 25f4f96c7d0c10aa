# Defects of the engine, the pending manager and the scrubber, and the sign-off checks

Five faults were found at the top-level ports of both variants on the RTL of
Release 1.1 (a1d92aa). Three are mended in 1ea4f0b and 71b472f. The mend of
the flush order stalls the flush when frames of the key arrive during its
queue drain, and the drain-end binding loss is open. Each fault has a
top-level case. The crossing check and one known-miss check
were narrower than reported and are restored in 8c38719. Nothing of this run
has been placed and routed.

## Faults and mends

| Fault | Cause | Mend | Case |
|---|---|---|---|
| A binding message after a reset binds none of its F-TEIDs | `fteids_done` had no reset and was cleared only when X_CTL_BIND_FTEID was left | cleared in X_CTL_HEADER and by reset (1ea4f0b) | reset_during_bind |
| A binding lost when the queue's drain end was sent before it | the drain end carries the session of the active entry when it was sent, and the engine writes that session | open (known issue 28) | binding_at_timeout |
| The release sweep acts on the active set before the clear after reset | the sweep was restarted only by reset and `scan_restart`, and `ahead_load` was not held while clearing | both held until the clear ends (71b472f) | link_loss_after_flush |
| Later frames of a pending key overtake its records during a host flush | the table flush holds SRAM client 0 at full rate for 7.86 ms, so the manager (client 1) gets no turn, and frames of the key go by fallback at once | a flush first drains every queue (the engine opens none, the manager times them out), then clears the table once the manager holds no queue (71b472f); the drain stalls when frames of the key arrive during it, cause not found | records_before_flush |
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
the engine blocks. The design recorded for the mend has the manager keep each
unanswered drain end's active entry in a FIFO and a count of bindings taken
but not settled, and the engine ask, after it has decided done, for the entry's
`session_copy` overridden by the newest unsettled binding of the queue
(3 to 11 clocks more a drain end).

## Cases

Each case is in the top-level testbench and run in both variants. The result
on a1d92aa is that of the case as written then.

| Case | a1d92aa | 71b472f |
|---|---|---|
| reset_during_bind | fail in both variants: INSERTS 1, LOOKUPS 3, SESSIONS_ALLOCATED 2, the response on another analyzer | pass in both variants |
| link_loss_after_flush | fail in both variants: REBIND_MOVES 1 | pass in both variants |
| random_sram_power_up | fail in both variants: PARITY_ERRORS 7 (4x4) and 1 (2x6), IRQ_STATUS[2] set, status_led_n[3] lit | pass in both variants |
| binding_at_timeout | fail in both variants for 8 of 41 keys: later frames of the key on the reserved session's analyzer | fail in both variants for the same 8 of 41 keys (responses ending 2.2 to 2.9 us after the timeout tick), a strict expected failure |
| records_before_flush | fail in both variants: the two later frames leave before the three records | fail in both variants: the flush walk times the queue out (TIMEOUTS 1, ENQUEUED 5) but no record is released, and QUEUES and CONTROL[0] still read 1 after 12 ms; a strict expected failure |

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

A `make -j10 implement` from a fresh clone of 71b472f was started and stopped
during synthesis, so neither variant of this RTL has been placed or routed,
and the widened crossing check has not met a routed report. A 4x4 route of
a1d92aa on seed 1 (placement estimate core_clk 68.12 MHz) still had 89,693
arcs in router1's queue after 10,171 s and was stopped.
