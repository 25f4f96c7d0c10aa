# Logic moved out of the 4x4 core region

The 4x4 core needed 96.4% of its region's LUT bels after packing, and no route
above about 87% had finished (runs/2026-12-23-utilization). Six changes that
keep function moved about 5,800 LUT4-equivalents out of the core, most of
them into block RAM, and the 4x4 core now fills 85.7% of its region. The
2x6 core, which shares the RTL, falls from 89.0% to 80.1%, but it needs 192
block RAMs, so each port region now keeps one block RAM column instead of
two and the core region holds 200.

## Changes

LUT4 total is LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4. The figures before and after
are those of the unit alone (`synth_unit.tcl` of run 2026-12-23-engine-logic,
4x4 parameters) given in each change's own record or commit.

| Change | Unit | LUT4 total, before and after | Saved | DP16KD | Flip-flops | Latency |
|---|---|---|---:|---:|---:|---|
| fragment table entries in block RAM, registered read, compare a clock later (runs/2026-12-23-fragment-block-ram) | fragment table | 1,901 to 292 | 1,609 | +5 | +238 | a later fragment waits one clock more in `X_FRAGMENT_READ` |
| six keys of a control message in block RAM by message and key number, written over six clocks, read a clock ahead by the execute and the prefetch | table engine, own | 15,265 to 13,823 | 1,442 | +4 | +479 | `X_KEY_MIX` waits a clock when `key_source` has just changed; the control burst is unchanged (495 / 249 clocks) |
| granted request as the OR of per-lane copies, each cleared a clock ahead unless its lane is next (4x4 only) | engine intake | 1,699 to 634 | 1,065 | 0 | +2,188 | none |
| replay history of the table SRAM port in block RAM | table SRAM port | 1,347 to 455 | 892 | +3 | +1 | the replay after a restart issues one clock later |
| counters: 7 low bits in flip-flops, 25 high bits in a distributed RAM updated by one adder | table engine, own | 15,265 to 14,571 | 694 | 0 | -417 | none; the register bus must not carry requests in two consecutive clocks (interface, SPI host port) |
| 2-deep RAMs as flip-flops, drain answer FIFO in block RAM (runs/2026-12-23-pending-rams) | pending queue manager | 8,259 to 7,934 | 325 | +1 | +555 | none |

Each change was made and tested alone on 717d35a and then applied in turn
(commits 1710f9c to aa0389e). Two further changes of the same commits are
timing fixes, not cuts: the egress queue's drop and transmit counters count
registered events a clock later, and the scrubber's SRAM request and the
engine's `pending_report_ready` come from registers, so `make boundaries`
lists no engine port.

Cuts tried and not kept: the pending manager's `fresh_table` in block RAM (118
more) made the manager's out-of-context seed 3 fail at 115.06 MHz on a path it
does not touch, and three lane cuts saved nothing once the netlist was
flattened (runs/2026-12-23-pending-rams and the commit of the intake).

## Whole design

`make utilization` on aa0389e (units-4x4.md and units-2x6.md beside this
record, written by `flow/unit_table.py`) and `make fill` on the netlists of
the release run of aa0389e:

| | 4x4 before (ac46915, cb9e15e) | 4x4 after (aa0389e) | 2x6 before | 2x6 after |
|---|---:|---:|---:|---:|
| LUT4 total, flattened | 72,643 | 66,799 | 67,532 | 62,807 |
| flip-flops | 42,677 | 45,823 | 38,201 | 39,121 |
| DP16KD | 171 | 184 | 187 | 200 |
| table engine with submodules, LUT4 total | 26,986 | 21,455 | | 23,233 |
| pending queue manager, LUT4 total | 9,215 | 8,929 | | 8,936 |
| core region, TRELLIS_COMB after packing | 57,143 | 51,536 | 52,672 | 48,184 |
| core region, RAMW cells | 1,360 | 838 | 1,282 | 760 |
| core region fill of 62,088 LUT bels | 96.4% | 85.7% | 89.0% | 80.1% |
| core region block RAMs | 163 of 192 | 176 of 200 | 179 of 192 | 192 of 200 |
| core region flip-flops of 62,088 | 31,822 | 35,136 | 27,409 | 28,435 |

```
region_fill: core comb 51536 ramw 838 ff 35136/62088 dp16kd 176/200 lut bels 62088 fill 85.7%
region_fill: core comb 48184 ramw 760 ff 28435/62088 dp16kd 192/200 lut bels 62088 fill 80.1%
```

The 2x6 intake keeps its 2-to-1 select, so the 2x6 engine with submodules is
larger than the 4x4 one. The units sum exactly to the flattened netlist in
every cell type in both variants, as `flow/unit_table.py` checks.

## Block RAMs of the port regions

The first release run of aa0389e gave each port region one block RAM column
(x 4 and x 120), four EBRs for four transmit FIFOs. Its placements were
stopped when the placer's estimates came out, because tx_clk fell against the
regions of cb9e15e, where the port regions kept two columns. The placer had
put the FIFOs of ports 0 and 1 (and 4 and 5) side by side in the row at y 22,
beside their pins, which one column a side no longer allows. The port regions
now keep 11 EBRs in the rows that the placements of cb9e15e used (pins and
bank plan, Floorplan), and the core region 197. Placement alone
(`--no-route`) of the aa0389e netlists, seed 2:

| Placer estimate, MHz | ac46915 regions and netlist | one column a side | 11 EBRs beside the pins |
|---|---:|---:|---:|
| 4x4 tx_clk | 128.65 | 69.58 | 107.98 |
| 4x4 sram_core_clk | 129.15 | 124.77 | 131.06 |
| 4x4 core_clk | 76.40 | 60.68 | 62.76 |
| 2x6 tx_clk | 111.72 | 81.08 | 122.77 |
| 2x6 sram_core_clk | 125.03 | 124.97 | 113.37 |
| 2x6 core_clk | not recorded | 72.22 | 69.29 |

The other seeds of the stopped run gave tx_clk 106.55, 85.03 and 73.38 MHz
(4x4) and 112.96, 94.87 and 77.95 MHz (2x6).

## Not checked

The table engine's out-of-context figure moved by seed in each change's own
runs (94.38 to 114.25 MHz against 102.21 to 105.08 before, none of the
changed logic on the worst paths that were read). With every change in,
`make table-ooc` on aa0389e gives 106.16, 103.63 and 104.98 MHz on seeds 1
to 3, still short of 120 MHz. The freedom from
read-write collisions of the new block RAMs rests on reasoning and on
simulation checks that stop a run, not on a proof. The counters' rule on
register request spacing holds for the host port and is asserted in
simulation only. A lane cut was not found.
