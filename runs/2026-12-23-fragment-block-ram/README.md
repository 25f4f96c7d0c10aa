# Fragment table in block RAM

The 64 entries of the fragment table are now held in five DP16KD instead of
184 TRELLIS_DPR16X4, and the table answers in the third clock after a lookup
instead of the second. The engine waits that clock in `X_FRAGMENT_READ`. All
figures are from an uncommitted working tree on 717d35a.

## Cause

The fragment table was the largest distributed RAM of the engine after the
control queue, 1,901 LUT4-equivalents of the 4x4 engine's 26,948. Run
2026-12-23-engine-logic moved it to block RAM with the compare in the clock of
the block RAM output, and the engine fell to 89.72 MHz out of context on that
path (4.26 ns clock to output of the DP16KD, then the pass-through select and
the 80-bit compare).

## Fix

| Clock | Table | Engine |
|---|---|---|
| lookup | folded index to the block RAM address | `X_START` |
| lookup + 1 | DP16KD output, valid bit of the index read | `X_FRAGMENT_READ` |
| lookup + 2 | entry register, identifier compare | `X_FRAGMENT_READ` |
| lookup + 3 | `hit` and the entry's fields | `X_FRAGMENT` |

The block RAM output goes into a fabric register (`read_entry`) with no logic
between, and the compare follows in the next clock. The valid bits stay in
registers, are read in the clock after the lookup as before, and are cleared
by a flush as before, so a clear in that clock does not change the answer.

An entry keeps the identifier without its lowest 6-bit group, which is the fold
of the index and the other groups, so an entry is 175 bits and fills five
DP16KD. The compare of bits 79 to 6 is exact because a lookup reads only the
entry of its own index.

The block RAM has no pass-through and is marked `no_rw_check`. A record in the
clock of a lookup would not be seen by it. The engine records a first
fragment only in the clock after `X_RESPOND`, when the state is `X_IDLE`, and
looks up only in `X_START`, so the two never meet. An assertion in the table
stops every simulation in which they do.

A first attempt issued the lookup in `X_LOAD` from `q_head_data`, which needs
no extra clock. Its seed 1 reached 97.88 MHz, on the path from `q_head` through
the `q_data` read and the fold to the block RAM address, 8.93 ns of it routing:

```
Info:    routing  2.07  5.04 Net q_head_data[10] (64,40) -> (98,40)
Info:    routing  2.93  10.04 Net fragments.entries.0.4_ADB6[4] (106,38) -> (55,46)
Info:      setup  0.17  10.22 Source fragments.entries.0.1.ADB9
ERROR: Max frequency for clock 'clk': 97.88 MHz (FAIL at 120.00 MHz)
```

## Logic

Synthesized alone with `runs/2026-12-23-engine-logic/synth_unit.tcl` (yosys
0.69, `synth_ecp5 -nowidelut -noflatten`), before on 717d35a and after on the
working tree. LUT4 total is LUT4 + 2 CCU2C + 6 DPR16X4.

| Fragment table | 4x4 before | 4x4 after | 2x6 before | 2x6 after |
|---|---:|---:|---:|---:|
| LUT4 | 797 | 292 | 805 | 294 |
| CCU2C | 0 | 0 | 0 | 0 |
| DPR16X4 | 184 | 0 | 184 | 0 |
| LUT4 total | 1,901 | 292 | 1,909 | 294 |
| FF | 258 | 496 | 258 | 496 |
| DP16KD | 0 | 5 | 0 | 5 |

| Engine with submodules | 4x4 before | 4x4 after | 2x6 before | 2x6 after |
|---|---:|---:|---:|---:|
| LUT4 | 20,064 | 19,531 | 19,748 | 19,324 |
| CCU2C | 1,006 | 1,025 | 1,459 | 1,459 |
| DPR16X4 | 812 | 628 | 812 | 628 |
| LUT4 total | 26,948 | 25,349 | 27,538 | 26,010 |
| FF | 12,354 | 12,593 | 11,578 | 11,817 |
| DP16KD | 64 | 69 | 64 | 69 |

The table saves 1,609 (4x4) and 1,615 (2x6). The engine saves 1,599 and
1,528, because the other modules, whose sources did not change, come out of
synthesis up to 97 LUT4-equivalents apart (the engine's own module in the 2x6
rose from 15,213 to 15,310, the session map in the 4x4 fell from 2,967 to
2,955). A second synthesis of 717d35a gave the same 4x4 figures, so the
difference follows the changed netlist, not the run. Of the 496 flip-flops,
175 hold the block RAM output and 148 the identifier of two lookups in flight.

## Timing

`make table-ooc` (120 MHz, seeds one after another on two cores):

| Seed | Before (run 2026-12-23-engine-reads) | After |
|---|---:|---:|
| 1 | 103.82 MHz | 110.07 MHz |
| 2 | 102.21 MHz | 114.25 MHz |
| 3 | 105.08 MHz | 105.97 MHz |

No seed ends in the fragment table; only the worst path of each seed was
read. Seed 1 ends in a path from the engine's `sop_request` through the session
map's item select into the clock enable of `map.spare_op`, and seed 2 in one
from `pf_live` into the clock enable of `port.spare`. Seed 3 ends in the
prefetch take of `X_KEY_MIX` (`key_round`) into the clock enable of
`primary_slots`, the worst path of run 2026-12-23-engine-reads. Seed 1:

```
Info:    routing  1.68  9.09 Net side_go_LUT4_C_Z_LUT4_B_Z (83,27) -> (60,23)
Info:      setup  0.00  9.09 Source map.spare_op_TRELLIS_FF_Q_21.CE
Info: 1.78 ns logic, 7.30 ns routing
ERROR: Max frequency for clock 'clk': 110.07 MHz (FAIL at 120.00 MHz)
```

## Checks

| Check | Result |
|---|---|
| `make table-fragment` (new) | the table against the 717d35a table, whose answer is taken a clock later, 200,000 clocks of random records, lookups and clears on seeds 1 and 2: pass (66,597 and 66,473 lookups, 20,914 and 20,041 hits, 22,185 and 22,219 records in the clock after a lookup). Copies comparing bits 79 to 12 only, reading the valid bit a clock late, or ignoring the clear each fail on both seeds, and a record in the clock of a lookup stops the run with the assertion |
| `make table-test` | 66 of 66 runs pass, `fragments` seeds 1 and 2 in both variants among them, both planted faults caught |
| `make rebind-test` | pass, planted faults caught |
| `make known-misses` | table-control and pending-lock-wait-full fail as before |
| `make table-lint`, `make table-icarus`, `make lint` | pass |
| `NPB_TOP_JOBS=1 make test-top VARIANT=4x4` | 62 passed, 1 expected failure (`freed_session_reserved`, strict), 1,416 s; `flow_hash`, `gpdu_fragments` and `bearer_idle` among the passes |
| `NPB_TOP_JOBS=1 make test-top VARIANT=2x6` | 62 passed, 1 expected failure (`freed_session_reserved`, strict), 1,441 s; `flow_hash`, `gpdu_fragments` and `bearer_idle` among the passes |

## Not run or not met

- 120 MHz out of context is not met, as before.
- The full device was not placed or routed, so the core fill after the change
  is not known.
- Block RAM use was taken from synthesis of the engine alone. With five more,
  the budgets chapter's 171 and 187 EBRs become 176 and 192 of 208, and the
  2x6 core's 179 become 184 of the 187 in its region.
- The DP16KD output register was not used. The fabric register was kept so
  that the entry's 175 bits can be placed near the compare.
