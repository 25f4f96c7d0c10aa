# Logic of the table engine and the pending queue manager

The 4x4 core region holds 57,143 TRELLIS_COMB and 1,360 RAMW cells after
packing, 96.4% of its 62,088 LUT bels with two bels lost to each RAMW. No
route above about 87% has finished, and 87% is 54,017 bels, so about 5,850
LUT4-equivalents (LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4) must leave the core for
that fill. This record shows where the logic of the table engine and of the
pending queue manager goes, lists their distributed RAMs, ranks the cuts that
keep their function, and gives the figures of the one cut that was tried:
the fragment table's entries moved from distributed RAM to block RAM. That
cut fails the engine's out-of-context timing and is not in the RTL. It is
kept as fragment_table_block_ram.patch beside this record, which applies to
cb9e15e with `git apply`.

## Method

Both units were synthesized alone from cb9e15e with `synth_unit.tcl` (yosys
0.69, `synth_ecp5 -nowidelut -noflatten`, every module kept, TAPS=4
ANALYZERS=4 and the other parameters at their defaults):

```
TOP=table_engine OUT=build/lut/engine_base PARAMS="-G TAPS=4 -G ANALYZERS=4" \
  SOURCES="<TABLE_RTL of mk/table.mk>" yosys -q -c runs/2026-12-23-engine-logic/synth_unit.tcl
TOP=pending_manager OUT=build/lut/pending_base PARAMS="-G TAPS=4 -G ANALYZERS=4" \
  SOURCES="<PENDING_RTL of mk/pending.mk>" yosys -q -c runs/2026-12-23-engine-logic/synth_unit.tcl
```

The engine's own cells plus its intake (16,964) and the manager's own cells
(8,259) come within 14 and 56 of the 4x4 `make utilization` figures, where the
units are synthesized inside the whole design.

`endpoints.py` reads the JSON netlist and shares every LUT4 and CCU2C among
the flip-flops, RAM write ports, submodule inputs and outputs that it feeds,
forward through other LUT4 and CCU2C cells, in equal parts. It stops with an
error when the shared cells do not add up to the module's own. A copy that
gave every endpoint the whole cell was refused ("LUT4: 15224.0 shared out of
11595"), and so were a truncated netlist and an unknown module name. A part's
figure is therefore an attribution of logic to the registers it computes, not
what removing the part would save. Where a part was also cut off in a scratch
copy of the RTL (its read tied to a constant, or its RAM forced to block RAM),
that figure is given separately.

## Table engine, own logic

| Part | Source lines, signals | LUT4 total | LUT4 | CCU2C | DPR16X4 | FF | Function |
|---|---|---:|---:|---:|---:|---:|---|
| intake | table_intake.sv, `held`, `granted` | 1,699 | 1,699 | 0 | 0 | 2,209 | a 546-bit request register a lane and the 546-bit select of the granted one (1,638) |
| bucket registers | 764-863 and the execute 1223-2586, `primary_slots`, `alternate_slots`, `target_slots`, `found_slot`, `resident`, `free_slots`, `guest_slot`, compares 1057-1065 | 2,451 | 2,451 | 0 | 0 | 751 | 70-bit slots loaded from four to twelve sources each (`primary_slots` 681, `alternate_slots` 370, `found_slot` 320) |
| bucket write and count | 1125-1157, `write_value` (13 sources), `write_pair`, `count_slots` (15 sources) | 1,853 | 1,853 | 0 | 0 | 257 | the write of a bucket pair and the overflow count update (`write_value` 827, `count_slots` 666) |
| lookup queue | 400-446, 672-720, 3045-3210, `q_data`, `read_even`, `read_odd`, `q_dirty`, `issue_*` | 1,445 | 893 | 12 | 88 | 805 | 16 queued requests, their bucket reads and the dirty marks of a write (`q_dirty` 322) |
| counters and register file | 1012-1043, 3248-3325, `count_*`, `reg_rdata` | 1,431 | 815 | 308 | 0 | 733 | 19 counters of 32 bits and the register read select (698) |
| control queue | 536-572, `ctl_store` | 1,262 | 26 | 3 | 205 | 35 | 16 control messages of 546 bits, read by the execute and by the prefetch |
| key mix | 1792-1830, 2861-2873, `key_left`, `key_right`, `key_mix_value` | 1,135 | 1,103 | 16 | 0 | 209 | the key select of the head message, the Feistel rounds and the 64-bit key register with its five sources |
| execute state | 260-341, 1223-2586, `state` and the return registers | 1,022 | 1,006 | 8 | 0 | 221 | the one-hot machine of about 100 states (`state` 694) |
| prefetch | 574-633, 2875-3043, `pf_*` | 901 | 652 | 16 | 36 | 543 | second mixer, `pf_mix` and the prefetched buckets |
| in-flight frames | 2734-2800, `flight_*` | 870 | 486 | 0 | 64 | 168 | the queue numbers of pending frames a lane and the drain-end compare (`flight_seen` 260) |
| map operations, drain and resolve servers | 919-940, 1159-1207, 2588-2686, 2802-2859 | 641 | 641 | 0 | 0 | 367 | `sop`, `drain_slots`, the pending bindings |
| insert reads | 722-745, 3124-3210, `burst_*` | 532 | 274 | 3 | 42 | 77 | the eight buckets of an insert step |
| stash access | 864-965, `stash_*` | 420 | 420 | 0 | 0 | 232 | stash write data and the search masks |
| second relocation | 814-834, 988-993, `deep_*` | 370 | 124 | 0 | 41 | 234 | the targets read by the first relocation step |
| scrub proposals | 215-258, 967-976, 3106-3122 | 353 | 353 | 0 | 0 | 320 | `scrub_unchanged`, `scrub_home_same` compares |
| port arbitration | 635-670, 1125-1157 | 302 | 282 | 10 | 0 | 22 | the request select toward the table SRAM port |
| dispatch mix and tokens | 364-534 | 217 | 156 | 30 | 0 | 229 | the lookup mixer and the control token bucket |
| other | | 60 | 60 | 0 | 0 | 63 | response registers |
| own logic | | 16,964 | 13,294 | 407 | 476 | 7,475 | |

Two parts were also cut off in scratch copies. With the six keys of the
control message no longer read from `ctl_store` (both selects tied to
`key_value`), the engine's own cells fall from 15,265 to 13,538 LUT4 total
(689 LUT4 and 173 DPR16X4), so the keys and their two 6-to-1 selects cost
1,727. With the counters held at zero and their reads removed, they fall to
14,021, so the counters and their reads cost 1,244.

## Pending queue manager, own logic

The manager's logic is spread over its machines. Parts are named by the
first word of their endpoints.

| Part | LUT4 total | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Largest endpoints |
|---|---:|---:|---:|---:|---:|---:|---|
| release | 882 | 866 | 8 | 0 | 561 | 0 | `release_active_data` 222, `release_request` 132, `release_queue` 70 |
| enqueue | 730 | 724 | 3 | 0 | 582 | 0 | `enqueue_data` 142, `enqueue_descriptor` 140, `enqueue_request` 121 |
| walk | 631 | 619 | 6 | 0 | 583 | 0 | `walk_request` 125, `walk_info_address` 71, `walk_data` 71 |
| set | 569 | 317 | 3 | 41 | 97 | 0 | `set_tail_data` 108, `set_descriptor` 108, `set_desc_stale` 62 |
| cache | 303 | 87 | 0 | 36 | 84 | 0 | `cache` 266 |
| counter | 278 | 150 | 16 | 16 | 96 | 0 | `counter_copy` 85, `counter_memory` 80 |
| info | 262 | 262 | 0 | 0 | 221 | 22 | `info_read` 138, bank outputs 82 |
| scan | 217 | 57 | 8 | 24 | 33 | 0 | `scan_banks` 157 |
| port | 209 | 209 | 0 | 0 | 21 | 0 | select of the machines' requests toward the SRAM port |
| stage | 197 | 179 | 9 | 0 | 54 | 0 | `stage_possible` 59, `stage_cache` 45 |
| fresh | 183 | 39 | 0 | 24 | 41 | 0 | `fresh_table` 174 |
| other parts | 3,798 | 2,238 | 474 | 102 | 2,542 | 8 | none above 178 |
| own logic | 8,259 | 5,747 | 527 | 243 | 4,915 | 30 | |

The three machines' request registers (`release_request`, `walk_request`,
`enqueue_request`) and the port select behind them take about 590, and the
active entry copies of the machines (`release_active_data`, `entry_written`,
`enqueue_active_data`, `walk_active_data`) about 490.

## Distributed RAMs

A move to a DP16KD is exact only when no read meets a write of its address
in the same clock, or when the RTL passes such a write through. The block
RAM output is slow, and the pending manager already registers it again
before any select. A move that adds that register delays the read by a clock.

| Unit | RAM (line) | Depth x width | Read ports | DPR16X4 | DP16KD for it | Move without a change of function |
|---|---|---|---:|---:|---:|---|
| engine | `ctl_store` (540) | 16 x 546 | 2 | 205 | 23 | not as written, because the prefetch reads it without a clock (yosys finds no block RAM mapping). The keys alone, stored by message and key number (128 x 64), need 4 DP16KD but a six-clock write and a prefetch read address a clock ahead |
| engine | `q_data` (413) | 16 x 187 | 1 | 47 | 6 | address from `q_head`, read with the same-clock write passed through, measured 15,265 to 15,078 |
| engine | `read_even`, `read_odd` (714) | 16 x 70 | 1 | 36 | 4 | address `hx`, a clock more in X_LOAD if the output is registered |
| engine | `pf_even`, `pf_odd` (617) | 8 x 70 | 1 | 36 | 4 | address `key_source`, the prefetch take in X_KEY_MIX |
| engine | `burst_even`, `burst_odd` (739) | 8 x 70 | 1 | 36 | 4 | address `burst_pick` |
| engine | `deep_even`, `deep_odd` (816) | 4 x 70 | 1 | 36 | 4 | address `relocate_step` |
| engine | `flight_entries[0..15].queues` (2765) | 4 x 16 each | 1 | 64 | 16 | no, all 16 are read in one clock for the drain compare |
| engine | `burst_queue` (729), `issue_bucket` (683), `deep_buckets` (820) | 8 x 21, 16 x 18, 4 x 18 | 1 | 16 | 3 | possible, under 100 saved |
| fragment table | `entries` | 64 x 181 | 1 | 184 | 5 | yes, made in this run (below) |
| table SRAM port | `history` | 64 x 97 | 2 | 104 | 4 | likely: the replay reads it a clock ahead already, and `history_oldest` reads one address behind the write. Measured 1,347 to 554 with yosys's pass-through |
| table stash | `entry_words`, `scan_words` | 16 x 68, 16 x 86 | 1 | 39 | 5 | no gain worth 5 DP16KD |
| health monitor | `issued_word`, `queue_word`, `queue_stale` | 8 x 15, 8 x 15, 8 x 2 | 1 | 9 | | no |
| pending | `cache` (1091) | 16 x 119 | 2 | 36 | 8 | no, 8 DP16KD for about 250 |
| pending | `fresh_table` (2299) | 64 x 11 | 2 | 24 | 2 | yes with a registered read, one DP16KD a port |
| pending | `answer_fifo` (642) | 64 x 17 | 1 | 20 | 1 | yes, a FIFO read a clock ahead of its pop |
| pending | `session_copy` (1318) | 64 x 16 | 1 | 16 | 1 | yes, read beside the active set |
| pending | `intake_data`, `intake_number` (2248) | 2 x 83, 2 x 16 | 1 | 25 | | better as registers and a 2-to-1 select, about 50 saved |
| pending | `set_descriptor`, `set_tail_data`, `set_tail_unit` (2340) | 2 x 70, 2 x 70, 2 x 18 | 1 | 41 | | the same, about 90 saved |
| pending | `report_fifo` (670) | 16 x 54 | 1 | 14 | 2 | under 100 saved |
| pending | `scan_banks[0..3]` (441) | 16 x 23 | 1 | 24 | 4 | no, the sweep reads four entries a clock |
| pending | `counter_memory`, `counter_copy` (1564) | 16 x 32 | 1 | 16 | 2 | under 100 saved |
| pending | `start_fifo`, `bind_fifo`, `fetch_fifo`, `open_bucket`, `open_reserved` | 4 to 8 deep | 1 | 27 | | no |

The eight 70-bit bucket RAMs forced to block RAM together take 16 DP16KD and
bring the engine from 15,265 to 14,801 LUT4 total: 864 in DPR16X4 go, and
yosys adds 400 LUT4 and 207 flip-flops to pass a same-clock write through.

## Cuts that keep function, ranked

| Rank | Cut | LUT4 total saved | DP16KD | Risk |
|---:|---|---:|---:|---|
| 1 | fragment table entries in block RAM, made here | 1,480 | 5 | low. The answer stays two clocks after the lookup, so the compare now follows the block RAM output in one clock. Timing not run |
| 2 | keys of the control queue in block RAM, by message and key number | about 1,400 (bound 1,727) | 4 | high, for a six-clock key write that the prefetch start must wait for and a prefetch read address a clock ahead, on paths that the comments name as the longest |
| 3 | table SRAM port history in block RAM | about 790 | 4 | medium, because `history_oldest` must be shown never to meet the write of its address |
| 4 | counters in a distributed RAM with one adder and a count of pending events for each | 700 to 900 (bound 1,244) | 0 | medium, because a read must add the pending count to stay exact and still answer on the next clock |
| 5 | fewer sources for `write_value`, `count_slots` and `primary_slots` (one 70-bit source select shared by the write and the count) | 500 to 1,000 of 4,304 | 0 | high, every insert, relocation and scrub path is touched |
| 6 | the eight 70-bit bucket RAMs in block RAM | 464 (up to 864 without pass-through) | 16 | medium, and 16 DP16KD do not fit the 2x6 beside ranks 1 to 3 |
| 7 | pending `answer_fifo`, `session_copy`, `fresh_table` in block RAM | about 330 | 4 | low to medium, one registered read each |
| 8 | `q_data` in block RAM | 187 | 6 | low |
| 9 | pending 2-deep RAMs as registers | about 140 | 0 | low |

Per-entry compares shared over time (`q_dirty`, 322, and the drain-end
compare, 260) were not ranked: a shared compare marks an entry later, which
changes when a lookup replays. The intake's 546-bit select (1,638) has no
exact cut. Every lane can be granted, and the control fields go through it
into the control queue.

Ranks 1 to 4, 7 and 9 save about 4,900 with 17 DP16KD, which the 2x6 (21
spare) can take. That is short of the 5,850 for 87% core fill, so rank 5,
other units or a larger core region are needed as well.

## Fragment table in block RAM

The entries (64 x 181) were 184 DPR16X4, the largest distributed RAM of the
engine after the control queue, and the 4-to-1 selects behind their 16-deep
cells were part of the table's 797 LUT4. The entries are now read into a register at the lookup,
which is how a DP16KD reads. A record in the lookup's clock, which the old
table showed to the lookup, is passed through a register instead, so the
answer is unchanged in every clock. The RAM has `no_rw_check`, because its
own output is never used in that clock; without it yosys adds a second
pass-through of 358 flip-flops and 205 LUT4. An entry keeps the identifier
without its lowest 6-bit group. That group is the fold of the entry's index
and the other groups, and the lookup reads the index of its own fold, so the
compare of bits 79 to 6 is exact. The entry is then 175 bits, which fits five
DP16KD instead of six.

| Engine with submodules, 4x4, synthesized alone | cb9e15e | with the change |
|---|---:|---:|
| fragment table LUT4 | 797 | 423 |
| fragment table DPR16X4 | 184 | 0 |
| fragment table FF | 258 | 422 |
| fragment table DP16KD | 0 | 5 |
| engine LUT4 total | 26,948 | 25,468 |
| engine DP16KD | 64 | 69 |

The 4x4 then uses 176 of the 208 DP16KD and the 2x6 192. With the same
saving in the packed netlist, the 4x4 core fill would fall from 96.4% to
about 94.0%, which was not measured.

`make table-fragment` runs the new table against the old one
(`sim/table/fragment_reference.sv`, the cb9e15e RTL renamed) for 200,000
clocks of random records, lookups and clears over identifiers that share
folded indexes:

```
fragment_table seed 1: pass (100215 lookups answered: 43658 hits, 56557 misses; 33346 lookups with a record in their clock)
fragment_table seed 2: pass (99861 lookups answered: 45232 hits, 54629 misses; 33413 lookups with a record in their clock)
no_pass seed 1: planted fault caught
short_id seed 1: planted fault caught
```

A copy without the pass-through and a copy that also drops the second group
of the identifier both fail it. `make lint` passes. `make table-test`
(`TABLE_JOBS=2`) passes in all 66 runs of both variants, fragments seeds 1
and 2 among them, and both planted faults are caught. It was run before
`no_rw_check` was added, which Verilator ignores.

## Timing of the cut

`make table-ooc TABLE_OOC_SEEDS=1` with the change gives 89.72 MHz against
120 MHz (103.82 MHz on seed 1 before, run 2026-12-23-engine-reads). The
worst path starts at the block RAM's output, which has no output register,
and runs through the pass-through select and the identifier compare into
`hit`:

```
clk-to-q  4.26  4.26 Source fragments.entries.0.3.DOB2
routing   1.40  5.66 Net fragments.stored[128] (102,46) -> (102,33)
...
routing   1.73 10.85 Net fragments.hit_TRELLIS_FF_Q_DI_LUT4_Z_D[3] (102,32) -> (82,23)
setup     0.00 11.15 Source fragments.hit_TRELLIS_FF_Q.DI
5.52 ns logic, 5.62 ns routing
ERROR: Max frequency for clock 'clk': 89.72 MHz (FAIL at 120.00 MHz)
```

The block RAM's output register, or a register between the read and the
compare, would take the 4.26 ns off this path but delays the answer by a
clock, and the engine's fragment states would have to wait for it. That was
not built, so the patch is not applied.

## Not run

The top-level suite, coverage and place and route were not run with the
change. The core fill after the change is an estimate. The 2x6 netlist was
not synthesized. Cuts 2 to 9 were not made.
