# Session table engine: insert steps 5 and 6, stash search, damaged buckets

The table engine and the scrubber now follow all six insert steps of the
chosen session table (specification, Session table engine and Scrubber). The
stash search goes on past an entry that is not live, and a lookup reads the
alternate bucket when a slot of the primary failed parity (design review row
S9). The top-level checker replays the model with `CHURN_OPTIONS`, and
`TABLE_OPTIONS`, which named the four steps the RTL had before, is removed.

All figures are from an uncommitted working tree on 7574154. The before figures of the out-of-context runs are those of run
2026-12-22-table-rtl (0c663f8). The table RTL did not change between
0c663f8 and 7574154, and those runs were not repeated.

## Changes

| Item | Change |
|---|---|
| Insert step 5 | When step 4 finds no free target, each candidate is taken again in the order of step 4 with the target that step 4 read, which `X_INS_FREE_T` keeps in three 4-entry distributed RAMs (`deep_even`, `deep_odd`, `deep_buckets`) with a valid bit per candidate. For each target the residents that live there and are not pending are taken in slot order (`X_DEEP_NEXT`, `X_DEEP_RESIDENT`, `X_DEEP_CHECK`), and the alternate bucket of each is read and searched for a free slot (`X_DEEP_FREE`). On success the resident is written there with `alternate` set (`X_DEEP_PLACE`), the candidate takes its slot with the target's raised count (`X_DEEP_TARGET`, then `X_COUNT`), and the existing tail of step 4 raises the counts of the candidate's bucket and of the new key's primary and places the key. RELOCATIONS counts two. No target is read again, so an insert reads at most 15 buckets beyond its lookup. |
| Aliasing | A target can be the new key's primary or alternate bucket. `X_DEEP_SYNC` then copies the target's new contents into `primary_slots` or `alternate_slots`, which the later count steps read. A step 5 move into such a target can only succeed if a session was freed between step 4's read of the resident's alternate and step 5's read of the same bucket, so no test reaches this path. |
| Stash return (step 6) | After every bucket whose number ends in 12 one bits (4,095, 8,191 and so on), the scrubber walks the stash (`stash_check`) and proposes a return (`T_STASH_RETURN`) for each live entry that is not pending, lowest entry first. Within a pass it clears and ages nothing. After bucket 262,143 each entry's return follows its examination, so an aged fallback entry returns with its new idle count. The proposal names the entry's primary bucket, which the in-flight queue reads like a lane lookup. The engine compares the entry with the expected contents (`X_SCRUB`, decided in `X_SCRUB_DECIDE`), runs insert steps 1 to 5 with the entry's handle, generation and state (`X_RETURN_START`, `returning`), and empties the entry in `X_SCRUB_APPLY` when a step placed it. INSERTS and INSERT_FAILS do not count returns, and a return that fails at step 5 leaves the entry. |
| Stash search | `table_stash` takes a skip mask. A stash entry found not live is added to it in `X_KEY_NEXT`, and the probe searches again from `X_KEY_SETTLE`, so a stale entry no longer hides a later live entry of the same key. A scrubber proposal masks every entry but its own, which replaces the compare of the match index. The reference model and the proof pair of `make table-stash-proof` take the same input. |
| S9 | A lookup whose primary read had a parity error in either slot (`primary_bad`, from the queue read, the prefetch or the engine's own read) reads the alternate bucket, as if the count were 3. The damaged slot is still taken as empty, so a guest found this way moves home into it. The model's `Table.lookup` does the same (`Probe.damaged`). |
| Specification | Lookup: the parity rule and the stash order. Return: each entry's return follows its examination at the end of a pass, the checks within a pass change nothing, and the engine applies a return only to an unchanged entry. |

Files: `rtl/core/table_engine.sv`, `rtl/core/scrubber.sv`,
`rtl/core/table_stash.sv`, `sim/table/table_stash_ref.sv`,
`sim/table/stash_pair.sv`, `sim/table/tb_table.cpp`, `mk/table.mk`,
`model/npbmodel/table.py`, `tests/top/checker.py`, `doc/specification.rst`.

## Unit tests

Four tests were added to the table unit testbench and to `TABLE_TESTS`:

| Test | What it shows |
|---|---|
| `relocate_two` | A key whose primary, alternate and every step 4 target are full. The first target's second resident finds its alternate empty, after its first resident found its own full. The exact slot contents, counts and RELOCATIONS (two) are checked, then every key is looked up. |
| `stash_search` | Stash entry 0 holds a key of a freed session and a later entry holds the same key bound again. A repeated binding inserts nothing, and a G-PDU of the key hits. |
| `stash_return` | 16 stash entries of a crowd whose primary holds two slots of a freed session. With the scrubber on, the first check within the pass returns entries 0 and 1 into those slots, and later checks find no room (STASH 14, INSERTS and RELOCATIONS unchanged). |
| `parity_guest` | Design review S9. The primary's slot 0, which holds its count bit for one guest, fails parity. A binding of the guest reads the alternate, finds the guest and moves it into the damaged slot, and inserts nothing. |

Each was run against the RTL of 7574154 with the new testbench (4x4 build,
seed 1) and failed there:

```
FAIL tb_table.cpp:809: relocations 0, expected 2                        relocate_two, 7 failures
FAIL tb_table.cpp:867: key inserted again (inserts 23, expected 22)     stash_search, 7 failures
FAIL tb_table.cpp:904: stash 16 after the checks, expected 14           stash_return, 3 failures
FAIL tb_table.cpp:943: g inserted again (inserts 7, expected 6)         parity_guest, 5 failures
```

A copy of `table_stash.sv` that ignores the skip mask failed the induction
proof of `make table-stash-proof` ("proof did fail"). A one-off script run
outside the tree showed the S9 rule in the model: with a parity error in the
primary's slot 0, the model of 7574154 misses the guest and this one finds
it with one alternate read.

| Check | Result |
|---|---|
| `make table-test` | 58 of 58 runs pass (13 tests on seeds 1 and 2, and `scrub`, `control` and `pending` on seed 1, in both variants), both planted faults caught, 7 min 18 s with one build job |
| `make table-lint` | pass |
| `make table-stash-proof` | pass, planted fault caught |
| `make rebind-test`, `make table-icarus`, `make lint` | pass |
| `make model-selftest`, `make test-top-checker`, `make test-model` | 24 of 24, 26 of 26, 117 passed |
| `make test-top-all` (`NPB_TOP_JOBS=2`) | 109 passed, 5 failed, 2 expected failures (`freed_session_reserved` in both variants), 1,419 s |

The bucket test of the unit testbench keeps its fixed figures (one
relocation, three alternate reads, 16 stash entries, one insert failure),
because the second relocation step finds every resident of its targets a
guest there.

## Top-level failures

The five failures are all cases whose expectations rest on the table of four
steps. In each, every frame and every counter of the register dump equals
the model replayed with `CHURN_OPTIONS`.

`bucket_overflow` (both variants) expects RELOCATIONS 2 and STASH 1. In the
chosen table the key meant for the stash is placed by step 5, so both the
design and the model read RELOCATIONS 4 and STASH 0, and the case's own
requirement that the model leaves STASH non-zero fails as a case defect:

```
read 'relocations' of 0x0404 at 280680 ns gave 0x00000004, expected 0x00000002 under mask 0xffffffff
read 'stash_used' of 0x0405 at 283520 ns gave 0x00000000, expected 0x00000001 under mask 0xffffffff
case defect: the model leaves table STASH at zero
```

`full_table` (2x6) and `full_table_churn` (both variants) fail on ingress
drops (17, 70 and 65 frames marked FULL). In a full table of live fallback
slots every insert now goes through step 5, and a failed insert reads 13
buckets beyond its lookup (the alternate, four targets and eight alternates
of their residents) one after another, where it read five before. The cases
space their misses for the six buckets a failed insert used to read
(`full_table` says so in a comment), and the lanes fill behind the engine:

```
lane 1 dropped frame full_table.4.9 at ingress at 180637 ns (FULL)
lane 0 dropped frame full_table_churn.0.34 at ingress at 307683 ns (FULL)
```

In the unit testbench, whose SRAM answers in 20 to 30 clocks, a modify
bearer request with one F-TEID that takes step 5 after seven bucket reads
beyond its lookup was answered in 460 to 474 clocks on seeds 1 to 3,
against 60 to 67 clocks for one that takes step 1 (a probe build of the
`relocate_two` test, not part of the tree).

## Timing out of context

`make build/table/ooc/table_engine.json` synthesized the final files, and
the seeds were placed and routed with the command line of `make table-ooc`,
seed 1 alone and seeds 2 and 3 together, to stay within two cores.

| | Before (2026-12-22-table-rtl) | After |
|---|---|---|
| Fmax, seed 1 | 102.24 MHz | 104.85 MHz |
| Fmax, seed 2 | 102.44 MHz | 93.96 MHz |
| Fmax, seed 3 | 100.35 MHz | 103.18 MHz |
| TRELLIS_COMB | 25,340 | 26,901 |
| TRELLIS_FF | 11,801 | 12,068 |
| TRELLIS_RAMW | 710 | 751 |
| DP16KD | 64 | 64 |

120 MHz is not met before or after. Seeds 1 and 3 gained 2.6 and 2.8 MHz
and seed 2 lost 8.5 MHz, so the worst seed fell from 100.35 to 93.96 MHz.
The three worst paths are 79 to 82 % routing in logic that was there before.

A first synthesis, in which `X_SCRUB` decided a stash return straight from
the 70-bit compare of the entry with its expected contents, gave 99.22 MHz
on seed 1 with that compare as the worst path (`scrub_expected` to
`read_return`, 2.02 ns logic, 8.06 ns routing). The compare now goes into
`scrub_unchanged` only, and `X_SCRUB_DECIDE` takes the decision a clock
later. The worst paths of the final files:

```
q_head -> in-flight queue RAM (mix) -> key_alternate          9.54 ns, 2.03 logic   seed 1
flush_request -> flush_busy -> pf_start -> pf_round (LSR)    10.64 ns, 1.94 logic   seed 2
state -> ctl_pop -> pf_start -> pf_round (LSR)                9.69 ns, 1.94 logic   seed 3
```

```
Info:    routing  2.64  4.22 Net flush_busy (27,41) -> (73,29)
Info:    routing  1.86  6.77 Net pf_start_LUT4_Z_D[1] -> (42,31)
ERROR: Max frequency for clock 'clk': 93.96 MHz (FAIL at 120.00 MHz)
```

Seed 1's path ends at `key_alternate`, which gained one source (the
scrubber's mix, for a stash return). Seeds 2 and 3 end in the prefetch
start, which the changes did not touch.

## Not run or not met

- The five top-level failures above stay in the suite as misses. The cases
  were not changed, and no top-level case was added for step 5, the stash
  search, the stash return or a parity error. At the top level step 5 is
  compared with the model only in `bucket_overflow`, `full_table` and
  `full_table_churn`, and no run reaches a stash check (bucket 4,095 is
  passed 15.6 ms after the core leaves reset), so step 6 is checked in the
  unit testbench only, against fixed expectations rather than the model.
- A scrubber proposal that is queued when a flush starts, or taken while a
  flush is requested, goes through `X_HASH` and `X_RESPOND` like a lane
  request. It then sends a response for no lane request and never clears
  `scrub_queued`, so the scrubber proposes nothing more until a reset. This
  was found by reading the engine, is older than this run, and has no test.
- `make table-control`, the long top-level cases, `make test-top-xcheck`,
  coverage and the full device were not run.
- Every check in the unit table was run on the final files, `make lint`,
  `make table-icarus`, `make rebind-test` and `make table-stash-proof` again
  after the `X_SCRUB_DECIDE` change. The top-level suite and the model checks
  ran on the final files.
- The restructuring for margin (block RAM output registers, the analyzer
  choice ahead in a register, the lookup pipeline in a module of its own)
  was not started.
