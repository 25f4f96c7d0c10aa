# Session table engine timing

The session table engine was changed to shorten the paths that limited it out
of context, and a few of its registers were folded into others. The flow is
the one of `make table-ooc`: yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11 out of
context on the LFE5U-85F, CABGA554, speed grade 8, at 120 MHz, with the 4x4
parameters. Seeds 1 to 3 were run two at a time. Sizes with the hierarchy kept
come from `read_slang --keep-hierarchy`, `proc`, `opt` and
`synth_ecp5 -noflatten`.

The session map, health monitor, scrubber, fragment table and session store
changed on disk while this run was in progress. The "before" column below was
therefore synthesized again at the end from the engine, stash and port files
as they were at the start, together with the other units as they were at the
end, so that both columns share those units. With the other units as they
were at the start, the same engine gave 18,464 LUT4 (hierarchy kept), 23,406
TRELLIS_COMB and 94.80, 98.78 and 99.52 MHz.

## Results

| | Before | After |
|---|---|---|
| LUT4, hierarchy kept, whole engine | 17,342 | 16,985 |
| LUT4, `table_engine` own logic | 10,561 | 10,264 |
| LUT4, `table_port` | 570 | 574 |
| LUT4, flattened | 16,507 | 15,997 |
| TRELLIS_COMB after packing | 22,557 | 22,077 |
| TRELLIS_FF, flattened | 8,736 | 8,823 |
| TRELLIS_DPR16X4 | 607 | 612 |
| Fmax, seed 1 | 101.46 MHz | 106.32 MHz |
| Fmax, seed 2 | 96.08 MHz | 110.66 MHz |
| Fmax, seed 3 | 101.56 MHz | 107.01 MHz |

The engine does not meet 120 MHz out of context. The worst seed rose from
96.08 to 106.32 MHz. The table stash was not changed; its count moves by
about 30 LUT4 between syntheses. A synthesis of `table_engine` alone moves by
up to 300 LUT4 between runs of one source, so only the flattened and packed
counts of the final pair are firm.

## Worst paths

Before, all three seeds were limited by the lookup read issue, which went from
the in-flight queue through the port arbitration into the port's output
register:

```
q_issue -> flush_busy/flush_write_valid select -> port.sram_request   9.86 ns, 1.50 logic   seed 1
q_issue -> port arbitration -> port.reads_outstanding carry           10.41 ns, 2.25 logic  seed 2
q_issue -> port arbitration -> port.sram_request                      9.85 ns, 1.50 logic   seed 3
```

After, no worst path starts and ends in the engine's own logic:

| Seed | Path | Delay | Unit |
|---|---|---|---|
| 1 | cost register -> map settle and operation select -> sop_ready -> drain_map_want | 9.12 ns, 1.94 logic | session map, with the engine's drain server at the end |
| 2 | session store block RAM DOB -> map.store.bank_data, one route of 4.77 ns across the die | 9.04 ns, 4.26 logic | session store |
| 3 | fragments.lookup_index -> 64-entry RAM -> tag compare -> fragments.hit | 9.35 ns, 1.97 logic | fragment table |

## Steps and the path each one removed

Between steps the engine was placed with two patches in a scratch copy of the
health monitor and the fragment table that cut their own paths, so that the
engine's next path came out. Those runs served only to find paths and are not
in the table above.

| Step | Change | Path it removed |
|---|---|---|
| 1 | Constructs that Icarus 13 rejects rewritten (see Icarus below) | none, same logic |
| 2 | `table_port` takes every request into a stage register, and the port's output and history registers load from it | q_issue -> issue_valid -> request select -> output and history registers |
| 3 | The next lookup read waits in a register (`issue_valid`, `issue_entry`, `issue_odd`, `issue_pair_bucket`), loaded from the in-flight queue and counted as issued when loaded; the bucket is read from a distributed RAM copy of `q_bucket` | q_issue -> q_valid, q_reads and q_issued selects -> port.stage (10.15 and 10.70 ns) |
| 4 | The map result of an execute operation is captured with its three generation compares in X_SOP_WAIT (`sop_answer`, `sop_same_found`, `sop_same_stash`, `sop_same_free`) | map result -> generation compare -> found_slot enable (9.99 ns) |
| 5 | A lane's in-flight compare is registered (`flight_seen`) and judged a clock later, with a state D_COUNTED after the last lane | count_lane -> queue RAM -> compare -> drain decision (10.25 ns) |
| 6 | `key_tag` and `key_bucket` are the slices of `key_mix_value`, a scrub writes by its own `scrub_bucket`, and the stash write of a scrub takes `key_mix_value` | size |
| 7 | A key of the control message is read by its number through the prefetch's key multiplexer; `key_value` keeps only the connection and delete keys | size |
| 8 | The scrub check compares the stash entry and both primary slots on their own and then selects | size, 125 LUT4 in an A/B synthesis (10,389 to 10,264) |
| 9 | `cost` is a register and follows a weight write a clock later | weight -> cost decode -> map settle -> operation select (9.50 ns) |
| 10 | `cur_dropped` and `cur_flushed` are taken at X_LOAD, and `any_usable` and `map_full` are registered | hx -> q_dropped and q_flushed selects -> X_START decisions -> key_return (10.00 ns); live -> usable -> allocation test -> sop_request enable (9.76 ns) |

Step 4 also corrects an answer. The map's result register takes the results of
the rebind pass as well, and a rebind operation picked in the clock after the
execute's operation overwrites it one clock after `result_valid`. The execute
read the result in the state after X_SOP_WAIT, so it could take the rebind's
entry as its own. A check added to a scratch copy counted such overwrites in
X_LOOKUP_TOUCH in `link` seeds 1 and 2 (20 or more each, none in `random`).
The table testbench passed before and after, so it does not see the wrong
analyzer choice in those frames.

## Cycle timing

Answers, their order and the counters are unchanged except for step 4 above.
The cycle timing changes in these places:

- Every SRAM request of the engine leaves a clock later (stage register).
- A lookup read is issued from its register, so the order of the reads of
  different queue entries can differ from before after a replay of the head.
  A write taken while a read waits in the register marks that entry dirty,
  which causes an extra read of the bucket and no other change.
- Every drain end is answered a clock later (D_COUNTED).
- The map sees a new weight's cost a clock after the register write.
- The allocation tests use the live analyzers and the map total of the clock
  before.
- A prefetch key load waits a clock when the execute reads a control message
  key through the shared multiplexer in that clock.

## Checks

`make table-lint table-test` passed after each step: lint clean, 30 of 30
table tests, both planted checks caught. The first form of step 7 skipped the
prefetch key whose load met the execute's read instead of holding it, and the
2x6 random test with seed 2 caught it (engine did not drain, LOOKUPS 1,177
against 1,205). Seeds 3 to 6 of `random` and `control` and seeds 3 and 4 of
`link`, `flush`, `restart`, `buckets` and `fragments` were also run on both
variants after the fix and passed. `make core-lint` (npb_core with four and
six analyzers) passed.

The top-level testbench (`make test-top-all`) after step 5 gave 84 passed,
10 expected failures and 2 failures, both register_flush (4x4 and 2x6). That
case was added to the working tree while the run was in progress and was
marked as a strict expected failure a few minutes after the run started. The
engine as it was at the start gives the same two expected failures on it. On
the final files the testbench gives 92 passed and 12 expected failures, with
no failure. The engine as it was at the start was not run on that set of
cases, so a pass that moved to an expected failure, or the reverse, between
the two engines would not be seen here except as a strict expected failure
that passes, and none did.

## Icarus

`table_engine.sv` now compiles under `iverilog -g2012` for both variants. The
rewrites are a flattened `older` and `pf_arrived`/`pf_bad` vector, a size cast
instead of a bit select after a variable index, casts around enum choices, and
the removal of the variable F-TEID index (step 7). `table_port.sv`,
`table_stash.sv` and `table_pkg.sv` needed no change. A new target,
`make table-icarus`, compiles the engine with its units for both variants and
fails on any error; a copy of the engine with the old `epoch[a][2:0]` select
fails it. The four-state top-level run (`make test-top-xcheck`) compiles and
passes on the final files for both variants ("PASS: no unknown control
output"), with the other units' files as they were at the end of this run.

## Not done

- 120 MHz out of context is not met. The three worst paths now end in the
  session map, session store and fragment table.
- The narrower lane-to-engine request was not attempted. The 4:1 multiplexer
  of the granted request into the control queue still costs about 1,180 LUT4.
- The shared Feistel round unit and the single slot operand bus were not
  attempted, and the separate copy of `key_mix_value` for the stash search was
  not needed, since the stash compare did not appear on a worst path.
- The replay read register and the two-level register read of the earlier
  list were already in the tree (the replay register) or had been measured
  without a gain.
- Only the 4x4 parameters were placed and routed. The 2x6 variant ran in
  table-test and the top-level testbench only.

## Behaviour fixes merged

Five corrections of the engine's behaviour, made on a copy of the engine as it
was before the steps above, were then applied to the retimed engine. Where
both changes touched the same logic, one version with both effects was
written. The unit model and the unit stimulus follow fixes 1, 4 and 5, and the
stash reference and the stash proof pair carry the two new stash outputs, so
the induction proof includes them.

| Fix | Change | Cases that now pass |
|---|---|---|
| Node tag in connection and delete keys | The connection key's TEID carries the 12-bit node tag of the sender F-TEID address, `{16'h0, node, EBI}`. A delete session request binds its delete key with state 3 and `{node, EBI}` in the handle field, and the accepted response removes the connection key named by that field. A delete key is live while its session is valid with the slot's generation. | imsi_sessions, both variants |
| Failed insert at a full table | The stash reports its empty entries and its entries bound to a full session. An insert takes the lowest empty entry in one clock and otherwise reads the map for the bound entries only. The free-slot check answers at once when neither slot can be stale. | full_table, 2x6 |
| Control intake | A known header of a full session is found and touched in one map operation (`X_CTL_HEADER_TOUCH`). The probe takes the stash answer itself, a missed key with an empty primary slot is written from `X_KEY_DECIDE`, and `X_CTL_SESSION` goes to the first bind step that applies. The prefetch takes the keys in the order IMSI, F-TEIDs 0 to 3, header, and serves the message behind the head through a second read port of the control queue once the head has taken its last F-TEID bucket. | control_rate_full_length, 4x4 |
| Held map result | Step 4 already holds the execute's own result, so no second copy was added. The new states read `sop_answer`, and the drain and resolve servers read the map's result in the clock of `result_valid`. | none at the top level |
| INSERTS for a stale copy | A key written over its own copy that is not live counts in INSERTS. | none at the top level |

The unit link test now also checks that every frame of a session on a
surviving analyzer goes to that analyzer during the rebind pass. With
`X_LOOKUP_TOUCH` reading the map's result register in place of `sop_answer`,
it fails with 49 frames sent elsewhere at seed 1 and 54 at seed 2 (4x4).

Step 7 could not be kept as it was. The prefetch now reads the message behind
the head while the head still loads its own keys, so the execute has its own
multiplexer over the head message (`key_chosen`) and the prefetch no longer
waits for it.

The first placement of the merged engine reached 87.85, 101.15 and
94.71 MHz. Four changes followed, each removing the worst path of the run
before it.

| Engine | Seed 1 | Seed 2 | Seed 3 | Worst paths |
|---|---|---|---|---|
| merged as written | 87.85 | 101.15 | 94.71 | `pf_finished` -> `pf_look` -> `pf_start`, the enable of some 45 prefetch registers (11.38 ns, seed 1) |
| `pf_look` from `pf_head_done` only | 98.36 | 109.28 | 98.06 | stash entry valid -> empty entry choice -> `found_slot` enable (10.17 ns, seed 1); `key_mix_value` -> stash match (10.20 ns, seed 3) |
| stash entry masks and their first entries registered | 93.84 | 110.41 | 94.89 | intake grant (10.66 ns, seed 1); `ctl_head` -> queue RAM -> wanted keys of the next message -> `pf_right` enable (10.54 ns, seed 3) |
| wanted keys of the next message registered | 96.96 | 99.63 | 100.75 | stash count -> STASH_USED register read (10.31 ns, seed 1); scrub slot compare -> `scrub_unchanged` (9.93 ns, seed 3) |

The fourth run led to STASH_USED being read a clock late. The stash masks can
be a clock late because only the end of a key, a scrub or a drain end writes
the stash, never an insert in progress. The wanted keys of the next message
take one more clock before its first key is mixed, well ahead of its use.

With those changes the top-level set gave 101 passed, 2 expected failures and
one failure, control_rate_full_length in 4x4 (six frames dropped at ingress,
FULL). A trace showed 33 of 289 two-F-TEID messages at 38 to 43 clocks. The
prefetch moved to the next message only after every read of the head had
returned, and the head's header bucket reads, issued last and rarely needed,
now return a clock later behind the stage register of step 2, often after the
head had already left. The prefetch therefore no longer waits for them. The
answers still due when it moves on are dropped by count (`pf_discard`),
because the port answers in order.

## Cycle timing of the merged engine

The clocks below run from `X_LOAD` to `X_RESPOND`, both counted, and were
printed from a scratch copy of the engine in the top-level cases.

| Request | Clocks |
|---|---|
| missed G-PDU whose insert fails at the filled table (full_table, 2x6) | 124 to 126 (36 of 36) |
| two-F-TEID modify bearer request during the burst (control_rate_full_length, 4x4) | 29 for 280 of 289, 31 or 32 for the rest |
| create session request and response pairs of `make table-control` (4x4 / 2x6), mean | 94.4 / 91.5 |
| longest lane wait in `make table-control` (4x4 / 2x6), limit 60 | 481 / 248 |

The messages of full_table whose binds fail take 401 to 407 clocks (two
F-TEIDs) and 782 to 784 clocks (four F-TEIDs). `make known-misses` still
reports table-control.

## Results after the merge

The "Before" column is the final retimed engine above. Both columns were
synthesized with the same session map, health monitor, scrubber, fragment
table and session store.

| | Before | After |
|---|---|---|
| LUT4, flattened | 15,997 | 16,203 |
| TRELLIS_COMB after packing | 22,077 | 22,879 |
| TRELLIS_FF, flattened | 8,823 | 8,901 |
| TRELLIS_DPR16X4 | 612 | 710 |
| Fmax, seed 1 | 106.32 MHz | 106.38 MHz |
| Fmax, seed 2 | 110.66 MHz | 101.07 MHz |
| Fmax, seed 3 | 107.01 MHz | 105.33 MHz |

The second read port of the control queue accounts for the 98 added
DPR16X4. The worst seed fell from 106.32 to 101.07 MHz. Its path is new:

```
found_slot handle -> full_session -> X_KEY_LIVE choice -> count_hits enable   9.89 ns, 1.84 logic   seed 2
found_slot handle -> full_session -> X_KEY_LIVE choice -> count_hits enable   9.40 ns, 1.84 logic   seed 1
cost register -> map settle -> health.stored                                   9.49 ns, 1.87 logic   seed 3
```

`X_KEY_LIVE` now also chooses the header touch and accepts delete-key slots,
and the three choices decode the found slot's handle behind one another. This
path was not restructured.

`make table-lint table-icarus table-test table-stash-proof` and `make
core-lint` pass on the final files (30 of 30 table tests, both planted checks
caught, stash proof and its planted fault caught). The top-level set
(`make test-top-all`) gave 102 passed and 2 expected failures of 104 runs in
1,177 s. The expected failures are scrubber_return in both variants, marked
for the scrubber. imsi_sessions, full_table and control_rate_full_length pass
in both variants, and their expected-failure marks were removed.

## Open after the merge

- Out of context the engine reaches 101.07 MHz at its worst seed, against
  106.32 MHz before the merge. A registered full-session flag for the found
  slot, loaded with `found_slot`, would take the handle decode off the
  `X_KEY_LIVE` choice. The top-level set has not been run on such a change.
- The RTL writes a key over its own copy when the lookup's first tag match is
  not live, and its probe stops at that match. The specification (Lookup,
  Insert) and the Python model take the first live match and insert beside a
  stale copy. The counters agree in the common case of a stale copy in the
  primary bucket. Neither the specification nor the model was changed.
- The stash entry the RTL takes is the lowest empty one, else the lowest
  stale one. The model takes the lowest free one of either kind. The
  specification does not say which.
- The scrubber still examines bound slots only, so delete keys (state 3) of
  sessions that have gone are not cleared.
- Only the 4x4 parameters were placed and routed.
