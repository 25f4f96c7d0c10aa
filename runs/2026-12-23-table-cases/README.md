# Top-level cases of the session table steps

Six top-level cases place user keys in chosen buckets, by inverting
`key_mix` (`placed_key`), and bind them with create session exchanges. Each
case names the table events that it is built to reach. After a run, the
engine-order trace that the checker wrote is replayed through the model with
a table that counts these events, and the case fails when one falls short.
The cases are in `tests/top/cases_table.py`, the check in
`tests/top/table_reach.py`, and both are described in the top-level
testbench's README (Cases, Table events).

The cases were written from the specification (Session table engine,
Scrubber and Return), so their labelled reads hold the figures of
`CHURN_OPTIONS`. They were run against the RTL of 7574154 with the checker
as it stands, which replays the model with `TABLE_OPTIONS`.

## Events reached

The events below are those of the model's replay of the runs' traces. They
are the same in 4x4 and 2x6, and the same in the replay of the stimulus in
arrival order (`--stimulus`). Every case also reaches `primary_insert`, 34
to 48 times, for the keys that the create session exchanges bind.

| Case | Needs | With `TABLE_OPTIONS` | With `CHURN_OPTIONS` |
|---|---|---|---|
| hit_move_home | hit_move 2, count_fall 2 | hit_move 2, count_fall 2, alternate_insert 4 | the same |
| insert_guest_move | guest_move 1, count_fall 1 | guest_move 1, count_fall 1, alternate_insert 3 | the same |
| insert_guest_drop | guest_drop 1, count_fall 1 | guest_drop 1, count_fall 1, alternate_insert 2 | the same |
| guest_removal | engine_guest_removal 1, scrubber_guest_clear 1, count_fall 2 | all three, alternate_insert 4 | the same |
| two_relocations | two_relocations 1 | stash_insert 1 | two_relocations 1 |
| stash_return | stash_insert 2, stash_return 2 | stash_insert 2 | stash_insert 2, stash_return 2, alternate_insert 1 |

## Results on 7574154

`tests/top/runner.py` was run for the six cases in each variant, two at a
time, and the check with `tests/top/table_reach.py`. Then
`python3 -m pytest tests/top/test_top.py -k ...` ran the same twelve with
the check in the test (8 passed, 4 failed, 882 s with `NPB_TOP_JOBS=2`).
The checker's verdict with `CHURN_OPTIONS` comes from the same logs judged
again by a script outside the tree that set the checker module's
`TABLE_OPTIONS` to `CHURN_OPTIONS`. Both variants gave the same verdicts.

| Case | Checker | Reach check | Checker with `CHURN_OPTIONS` | Wall time 4x4, 2x6 |
|---|---|---|---|---|
| hit_move_home | pass | pass | pass | 22 s, 48 s |
| insert_guest_move | pass | pass | pass | 18 s, 40 s |
| insert_guest_drop | pass | pass | pass | 19 s, 40 s |
| guest_removal | pass | pass | pass | 46 s, 64 s |
| two_relocations | fail, three labelled reads | fail | fail, reads and counters | 24 s, 28 s |
| stash_return | fail, two labelled reads | fail | fail, reads and counters | 489 s, 484 s |

stash_return simulates 16.4 ms, because the first stash check follows
bucket 4,095. It took 735 s (4x4) and 599 s (2x6) in the pytest run, two
simulations on two cores, against the 900 s limit of a simulation.

two_relocations and stash_return are expected to fail until the RTL has
insert step 5 and the stash return through the insert order. No frame
differs in either, with either option set, because a key steers to its
session's analyzer wherever it lies. The first difference is a register:

```
two_relocations 4x4: read 'relocations' of 0x0404 at 124680 ns gave 0x00000000, expected 0x00000002
  read 'stash_used' of 0x0405 at 127520 ns gave 0x00000001, expected 0x00000000
  read 'alternate_reads' of 0x0406 at 163680 ns gave 0x00000000, expected 0x00000002
stash_return 4x4: read 'stash_after' of 0x0405 at 15934165 ns gave 0x00000002, expected 0x00000000
  read 'alternate_reads' of 0x0406 at 15957165 ns gave 0x00000000, expected 0x00000001
```

With `CHURN_OPTIONS` the end counters differ as well (two_relocations
RELOCATIONS model 2 read 0, STASH 0 and 1, ALTERNATE_READS 2 and 0;
stash_return STASH 0 and 2, ALTERNATE_READS 1 and 0).

The first 4x4 run of the four cases with probe keys failed on the analyzer
counters TX_FRAMES, TX_BYTES, RELEASED and FALLBACK, one frame short
(`register 0x0104: model 8, read 7`). The probe's pending queue times out
after 100 us, but the run read its counters after 40 us of quiet, before the
timed-out frame left. The cases now wait 200 us of quiet, and the runs in the
table are those after the change.

## Planted input

hit_move_home was run once on the 4x4 RTL with the guest's primary bucket
moved from 201000 to 240030, where it is not a guest, by a script outside
the tree that registered the changed case. The reach check failed:

```
reach: case defect: hit_move reached 1 times, the case needs 2 (model with TABLE_OPTIONS)
reach: case defect: count_fall reached 1 times, the case needs 2 (model with TABLE_OPTIONS)
```

`tests/top/test_table_reach.py` keeps a changed key for each of the six
cases, replayed from the stimulus, and each falls short (24 tests pass,
0.2 s). The check's guard, which compares its replay with the checker's, was
seen to fail once, on two_relocations with the check's options set to
`CHURN_OPTIONS` by hand.

## Not run

The command of `make test-top-checker` passed (26 tests, 1.0 s).
`make test-top-all`, line coverage, the model's self-tests and the table unit
testbench were not run. Outside the new files, the change is the
registration of the cases in `cases.py` and the call of the check in
`test_top.py`. No case counts a fall of a saturated count, a hit move made by
a binding or a removal, a pending guest passed over by insert step 2, or the
stash check at the end of a pass (one second into the run).
