# Engine time of the worst binding message

The budgets chapter derived 19.64 us (1,768 clocks) for the worst binding
message from 17 bucket reads a key, one at a time, before the insert steps
issued their reads together (run 2026-12-23-engine-reads). This run derives
the figure again from the engine of the present tree and measures it in the
unit testbench. No RTL file was changed. The figures are from an uncommitted
working tree on ac46915.

## Cause

The old derivation counted only bucket reads. It missed the session map
reads of the free slot checks and the stash search, which the engine makes
one at a time for every slot and stash entry bound to a full session. At a
table and stash full of live keys of full sessions a key that fails after
step 5 makes 44 of them, about 9.4 clocks each, and they are 70% of the
message. It also took 17 buckets a key, where 14 is the most: each slot of
the primary bucket holds either a guest (one read in step 2) or a candidate
(a target and two step 5 buckets), and step 3 reads the alternate bucket
only when the lookup did not.

The worst message is a create session request with an unknown header key, an
IMSI and four F-TEIDs. The header, the IMSI and the sender are looked up to
find the session, and all six keys are bound. The prefetch reads the six
primaries ahead, so a key waits for three round trips in the worst case (its
alternate in the lookup, step 4, step 5), and the lookups of the header, the
IMSI and the sender wait for one each. The keys do not overlap. Failing after
step 5 at a stash of live entries is longer than being placed by the last
choice of step 5, because the failing key also reads the map for all 16
stash entries and for the slots of the last step 5 bucket.

## Test

`binding_clocks` is new in `sim/table/tb_table.cpp` and in `TABLE_TESTS`. It
writes the slots straight into the SRAM, as `insert_clocks` does, with every
count at 3, and measures a six-key message three times. In the first two the
keys share a primary P and an alternate A. The residents of P and A all have
their target in T, and those of T their alternate in F. The first has
fallback slots and a stash of fallback entries (no map reads), the second
slots and stash entries bound to a live session. In the third each key has
14 buckets of its own, bound to the live session, and only its last step 5
bucket has a free slot. The second is checked against the bound of 4,106 clocks
derived in the test's comment for the testbench SRAM's 20 to 30 clocks. A
new option `+latency=min:max` sets the testbench SRAM's answer time, and
13:14 gives a bucket in 14 to 15 clocks, the idle controller's round trip.
The testbench SRAM answers a pair a clock behind the first, faster than the
pins' 2.7 clocks a bucket, but the engine takes each bucket more slowly than
that, so a step waits only for its first bucket.

Both variants give the same figures, listed for seeds 1, 2 and 3:

| Message | SRAM 20 to 30 clocks | SRAM 13 to 14 clocks | 9d8be9a, 20 to 30 | 9d8be9a, 13 to 14 |
|---|---|---|---|---|
| six keys fail, live keys of full sessions | 3,844, 3,807, 3,828 | 3,537, 3,536, 3,543 | 5,604, 5,645, 5,643 | 4,580, 4,574, 4,572 |
| six keys fail, fallback slots | 1,375, 1,357, 1,344 | 1,060, 1,063, 1,065 | 3,139, 3,167, 3,179 | 2,105, 2,111, 2,110 |
| six keys placed by the last choice of step 5 | 2,817, 2,818, 2,844 | 2,540, 2,536, 2,530 | 4,643, 4,659, 4,613 | 3,569, 3,578, 3,573 |

The 9d8be9a columns are the same testbench built with the engine and stash
of 9d8be9a, in which the test fails:

```
FAIL ../../../../npb-s6/sim/table/tb_table.cpp:1183: binding message took 5604 clocks, bound 4106
binding_clocks: failed with fallback slots 3139 clocks, failed 5604 clocks, placed at step 5 4643 clocks
binding_clocks FAILED: 1 failures
```

On the present engine:

```
binding_clocks: failed with fallback slots 1375 clocks, failed 3844 clocks, placed at step 5 2817 clocks
binding_clocks passed: 0 failures
```

## Where the clocks go

A copy of the testbench that counted the execute's state in every clock of
the message was built in the build directory and is not committed. Seed 1,
4x4, testbench SRAM at 13 to 14 clocks, six keys failing at live keys:

| States | Clocks |
|---|---|
| map reads, 265 operations (`X_SOP`, `X_SOP_WAIT`, `X_FREE_WAIT`, `X_INS_STASH_READ`, `X_INS_STASH_LIVE` and 16 clocks a key of `X_INS_STASH`) | 2,479 |
| single reads of the alternate bucket, 9 (`X_READ0`, `X_READ1`, `X_READ_WAIT`) | 171 |
| waits for the steps' reads (`X_BURST_WAIT`, `X_PLAN`) | 209 |
| `X_IDLE` (message taken, header's primary through the lookup queue) | 29 |
| every other state | 649 |
| total | 3,537 |

The 265 map operations are the allocation and 6 x 44 checks. A free slot
check takes 9 clocks and a stash check 10. The message with fallback slots
has the same 649 clocks of other states and one map operation. The budgets
chapter's table uses these counts with 17 clocks a round trip and gives
3,550 clocks, 39.44 us at 90 MHz, 36.44 us over the 3.00 us allowance.

## Commands

```
make -j2 TABLE_JOBS=1 build/table/sim4x4/Vtable_engine build/table/sim2x6/Vtable_engine
build/table/sim<variant>/Vtable_engine +test=binding_clocks +seed=<1..3> [+latency=13:14]
git show 9d8be9a:rtl/core/table_engine.sv > build/table/before/rtl/table_engine.sv
git show 9d8be9a:rtl/core/table_stash.sv > build/table/before/rtl/table_stash.sv
```

The 9d8be9a builds used the Makefile's verilator command line with those two
files in place of the present ones, one build job each.

| Check | Result |
|---|---|
| `make table-test TABLE_JOBS=2` | 66 of 66 runs pass (15 tests on seeds 1 and 2, and `scrub`, `control` and `pending` on seed 1, in both variants), both planted faults caught, 5 min 45 s with the two builds |
| `binding_clocks`, seeds 1 to 3, both variants | pass, figures above |
| `binding_clocks` on the engine of 9d8be9a | fails on every seed and variant |
| `+latency=5:2` | refused, exit 2 |

## Not run or not checked

- The real SRAM controller is not in the loop. The testbench SRAM at 13 to
  14 clocks stands in for the idle controller. Round trips at a loaded
  controller, with the pending queue manager's traffic, were not measured.
- The map was idle. A rebind pass or an age sweep holding the map was not
  measured.
- A key placed by step 6 in the last stash entry, found stale, and a primary
  bucket with guests were not measured. The chapter argues both from the
  engine's states.
- Count writes of a step 5 placement at counts below 3 (up to seven pairs a
  key) were not measured. The measured placement writes three pairs a key.
- `make table-lint`, the top-level testbench and out-of-context timing were
  not run, because no RTL file changed.
- The lane waits behind the message were not measured. The message holds
  the engine for about 3,500 clocks against the 60 clocks within which every
  lane must be served.
