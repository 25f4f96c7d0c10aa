# Review rows C and S on 9beb111

The result column of rows C1 to C16 and S1 to S10 of the design review table
was brought to the present tree. Every covering test or check that runs in
about ten minutes or less was run on commit 9beb111, whose RTL is that of
9d0439e. The long top-level cases, the full top-level suite, coverage and
every place and route were not run, and the rows cite their newest record or
the CI run of 72ac443 for them.

Every command ran pinned to two cores (`taskset -c 13,14`) beside eight
place-and-route jobs of other trees, under Verilator 5.046, Icarus 13.0,
Python 3.11.7 and pytest 9.2.0, from 08:28 to 09:02 UTC. The Verilator builds
used two jobs (`TABLE_JOBS=2`, `PENDING_JOBS=2`, and `-j 2` in
`SRAM_VERILATOR`).

## Results

| Command | Wall time | Result | Rows |
|---|---|---|---|
| `make test-model` | 56 s | 117 passed | C1 to C5, C7, C11, C13 |
| `make model-selftest` | 4 s | 24 of 24, `test_allocation_laps` among them | C8 |
| `make table-test` | 10 min 47 s | 66 of 66 runs pass (15 tests on seeds 1 and 2, `scrub`, `control` and `pending` on seed 1, both variants), both planted faults caught | C8, S6, S9 |
| `make table-control` | 5 s | fails in both variants, as its known-miss entry expects | S6 |
| `make pending-test` | 4 min 50 s | 47 runs, none failed (21 cases and four restart seeds small, 22 cases full), reversed order caught | C2 to C4, S1, S2 |
| `make pending-rate` | 1 s | within 60 clocks | C14 |
| `make pending-faults` | 6 min 43 s | 8 of 8 planted faults caught | S1, S2 |
| `make sram-test` | 56 s | 20,177 (timed), 19,969 (zero delay) and 20,189 (Icarus) passed, 0 failed | S5 |
| `make sram-rate` | 34 s | 27 passed, 0 failed | C6, S2, S4 |
| `make build/sram/fault/held_lost_at_reset.caught` | 22 s | caught, 20,174 passed and 3 failed | S5 |
| `make egress-test` | 61 s | 65 passed with 4 and with 6 analyzers, wrong expectation caught | C2 |
| `make lane-line-rate` | 23 s | 915 passed in each variant, no overrun, 29 model comparisons passed | C16 |
| `make lane-parse-rate` | 2 s | 761 passed | C16 |
| `NPB_TOP_JOBS=1 pytest tests/top/test_top.py -k "<16 cases>"` | 19 min 27 s | 32 passed, 94 deselected | C1, C3, C5, C7, C10 to C12 |
| `make test-top-checker` | 4 s | 50 passed | C11, C12 |
| `table_costs.py --turnovers 2 --rows 2` and the same with `--saturate`, then `sram_mixes.py` on each | 6 and 6 min | every line and mix equal to run 2026-12-23-budgets | S3, S8, S10 |

The sixteen top-level cases, each in both variants, were imsi_sessions,
pdn_connections, control_long_after_user, pending_timeouts, full_table,
full_table_churn, many_long_releases, active_set_full, bucket_overflow,
overflow_count, scrubber_return, guest_removal, hit_move_home,
insert_guest_move, insert_guest_drop and two_relocations. Through pytest the
five table cases among them (hit_move_home, insert_guest_move,
insert_guest_drop, guest_removal and two_relocations) also pass the reach
check. The testbench built in 86 s (4x4) and 73 s (2x6), and the longest
case was active_set_full (91 s in 4x4).

```
full_table 4x4: pass   read insert_fails: 0x00000033 at 196840 ns
full_table 2x6: pass   read insert_fails: 0x00000051 at 235840 ns
```

Figures printed by the unit runs:

```
generation_wrap: 6 allocations of handle 64 after the first, 5 refused, SESSION_MAP_FULL 10, laps 7, 4744298 cycles
binding_clocks: failed with fallback slots 1375 clocks, failed 3844 clocks, placed at step 5 2817 clocks   (seed 1)
binding_clocks: failed with fallback slots 1357 clocks, failed 3807 clocks, placed at step 5 2818 clocks   (seed 2)
parity_guest: inserts 0, alternate reads 1
control: 64 messages from 4 lanes taken in 4702 clocks, longest wait 495 clocks, mean 281.2, 97.8 clocks a message executed
control: 64 messages from 2 lanes taken in 4584 clocks, longest wait 249 clocks, mean 140.3, 95.1 clocks a message executed
rate: 384 enqueues of 64 bytes in 16925 clocks, 44.1 clocks each
rate: 432 records of 64 bytes released in 19395 clocks, 44.9 clocks each
rate_mix: lock held 53.9 clocks a frame (enqueue 16.7, release 33.4 a record, walk 3.7)
new_keys: SRAM words a frame logged 22.00 (reads 0.00, writes 22.00)
new_keys: SRAM words a frame bound and released 24.75 (reads 22.75, writes 2.00)
ahead_stale: 40 of 40 trials with both reads ahead written before the lock and a new tail
ahead_activated: 45 of 48 trials read ahead while waiting and active at the lock, 45 followed by an enqueue that read ahead a tail that had moved (48 opens on the cache entry)
4x4 pending 64-byte, requests mixed                 40000 words in 44768 clocks,  89.35 %, queue empty 0 clocks, 1 hazards
2x6 pending 64-byte, offered at 91.53M, correlated  39999 words in 45096 busy clocks,  88.70 %, carried  68.10 % of the clock, backlog at most 135, 53 hazards
```

The binding_clocks figures are equal in both variants, and `make sram-rate`
printed the figures of run 2026-12-23-sram-margin to the hundredth. `new_keys`
gives 46.75 words of the manager a frame, against the 46.96 of run
2026-12-23-pending that the budgets chapter uses, since the release path
changed in 9d0439e.

## Seven-wrap limit seen to fail

`generation_wrap` had no record of failing on a bad engine. A copy of
`rtl/core/table_engine.sv` in the build directory had the limit taken out of
the allocator's refusal, and the 4x4 unit testbench was built from it with the
command line of `mk/table.mk`:

```
<         end else if (map_full || allocate_laps == 3'd7) begin
>         end else if (map_full) begin
```

On seed 1 the test failed with 28 failures. Among them:

```
FAIL tb_table.cpp:1907: 5 create exchanges refused, SESSION_MAP_FULL 0, expected 5 and 10
FAIL tb_table.cpp:1909: allocator wraps 6, expected 7
FAIL tb_table.cpp:484: counter SESSIONS_ALLOCATED: 8, model 7
generation_wrap FAILED: 28 failures
```

The allocation and refusal counts that the test prints are read from the
testbench's model, so they stay 6 and 5 on the faulty engine. The engine is
caught by its decisions, its counters, SESSION_MAP_FULL and the wrap count.

## Not run

`make test-top-all` as a whole, `make test-top-long` (pending_store_full,
pending_mix_64, stash_return and the rate cases), `make coverage`,
`make model`, `make model-figures`, the saturation runs of 4,096 and 16,384
keys of run 2026-12-23-budgets, `make boundaries`, `make utilization`, every
out-of-context run and every full-size placement and routing. Each case ran
on the one seed in its name. pending_store_full has not been run since
4a22f03, before the pending queue manager's reads ahead and lock change.
