# Key-state protocol models, first runs

`make model` was run from the working tree with rumur v2025.02.02-1 and gcc 12.4.0
(`cc -std=c11 -O2 -mcx16`), three verifier threads and a 300 s limit a run. The
machine was shared, with a load average between 11 and 18 on 15 cores, so the
seconds below are wall times under load. The final run passed every model, caught
every fault variant and checked the ten directed cases (exit status 0).

## Cause and fix

The first message model had 3 frames a key and three session map entries. It was
cut off at 300 s with 34 million states explored and 5.5 million still queued:

    thread 2: 34320000 states explored in 297s, with 50230641 rules fired and 4444622 states in the queue

It was cut down to 2 frames a key and one session beside the reserved one, and then
finished in 38 s.

The first pipeline model reported a frame steered to an analyzer out of service. The
link loss fell between the decision and the write-back of a lookup, so the frame was
pushed after the epoch advance although it was decided before it. The check was
moved to the decision, and the bound on such frames went to the specification.

The pipeline model was then rewritten to follow the specification's ordered path for
logged reports and drain ends. Its first run found a deadlock: a busy answer that
returned after the record it waited for left the queue draining for good. The
manager now counts records logged while the drain end was on its way. A variant that
reads the in-flight count at the decision rather than when the drain end leaves the
path loses a record, so the count is taken at the path.

The pipeline model with a liveness property explored 7.3 million states in 87 s, and
the liveness pass was still running at 300 s. The property was replaced by rumur's
stuck deadlock check, with the idle clock enabled only while something is in flight.

| Run | Before | After |
|---|---|---|
| key_state | cut at 300 s, 34.3M states | 1,628,747 states, 7,659,670 rules, 38 s |
| engine_pipeline, one bucket | liveness unfinished at 300 s | 5,986,580 states, 19,517,461 rules, 72 s |
| engine_pipeline, a bucket per key | not run | 13,110,824 states, 41,583,255 rules, 163 s |

## Fault variants

Each switch was turned off in a copy of its model. Figures are from the final run.
With three threads the first error found, and so the figures, vary from run to run
(the BUSY_SEES_LATE_RECORDS variant has stopped after 6,665 and after 1,444,845
states). The last three key_state switches were added after the first runs, so that
the order, out-of-service and own-analyzer checks are each seen to fail once.

| Model | Switch off | First error | States |
|---|---|---|---|
| key_state | COUNT_IN_FLIGHT | log write for a closed queue | 278 |
| key_state | HOLD_OUTLASTS_PASS | invariant "a session in use names an analyzer in service or is stale" | 728 |
| key_state | EPOCH_ON_SERVICE_LOSS | same invariant | 178 |
| key_state | DRAINING_JOINS_TAIL | frames of one key and tap out of order | 3,172 |
| key_state | STALE_LOOKUP_MOVES | frame sent to an analyzer out of service | 136 |
| key_state | SURVIVOR_IN_SERVICE | stale session returned to its own analyzer | 1,290 |
| engine_pipeline | BUCKET_INTERLOCK | insert overwrites a slot in use | 9,375 |
| engine_pipeline | SESSION_INTERLOCK | session count underflow | 789 |
| engine_pipeline | COUNT_IN_FLIGHT | drain finished with frames still on their way to the log | 11,550 |
| engine_pipeline | DRAIN_END_SNAPSHOT | drain finished with records still in the log | 13,296 |
| engine_pipeline | BUSY_SEES_LATE_RECORDS | deadlock | 1,444,845 |
| engine_pipeline | COUNT_SINGLE_CYCLE | invariant "in-flight count equals frames answered pending and not yet reported logged" | 2,736 |

In an earlier run the SESSION_INTERLOCK variant stopped first on "session count
underflow", which the fault table did not accept, and `make model` failed. The table
now lists every message that the double move can raise. The case checker failed once on a
case file whose events went back in time, which was then corrected, and it fails on
the broken case that `make model` writes for itself.

## Not checked

The ten directed cases have been checked for structure only. No testbench or model
replays them yet. The two-bucket pipeline run took 150 s to 171 s over four runs, so a much heavier
load on the machine could take it past the limit. The parts of the design left out
of both models are listed in the models' README.

Some checks have not yet been seen to fail, because no fault variant reaches them
before another check stops the run: "frame delivered twice", the ownership
invariants of both models, "a key is in at most one slot", "an open queue is named
by its key", and the message model's end-of-traffic delivery invariant, liveness
property and deadlock check. The pipeline model's end-of-traffic invariant failed once,
on the DRAIN_END_SNAPSHOT variant before the drain-end checks were added.
