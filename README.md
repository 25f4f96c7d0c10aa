# GTP probe distributor

The distributor sits between copper taps on a mobile packet core and a pool of
software analyzers. It parses GTPv2-C create, modify and delete messages and
their F-TEIDs, binds each subscriber's TEIDs to the least loaded live analyzer
for its weight, and steers every GTP-U packet by its TEID, so that every
packet of a subscriber, control and user plane, reaches one analyzer. Other
traffic goes by a five-tuple hash. User packets that arrive before the control
message that names them wait in per-key pending queues in an external SRAM
and leave, in order, when the binding lands or by the fallback hash after a
host-set timeout.

One SystemVerilog source is built in two variants for the LFE5U-85F-8BG554
with one 2M x 36 pipelined synchronous SRAM at 133.33 MHz.

| Variant | Taps (ports) | Analyzers (ports) | `ANALYZERS` |
|---|---|---|---|
| 4x4 | 0, 1, 4, 5 | 2, 3, 6, 7 | 4 |
| 2x6 | 0, 4 | 1, 2, 3, 5, 6, 7 | 6 |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | every unit, the key states, message actions, pending release, resets |
| doc/interface.rst | top-level ports, registers, and the outcome where requests meet |
| doc/formats.rst, doc/registers.rst | stream, key, slot, SRAM and record formats, register map |
| doc/budgets.rst | SRAM access budget, log span, latency, rebind time, block RAM, logic, pins |
| doc/design_review.rst | the review table: failing case, severity, fix, covering test or run |
| doc/clocking.rst, doc/pins.rst | clock and reset plan, pin and bank plan, floorplan |
| doc/sram_budget.rst, doc/rgmii_budget.rst | external interface timing budgets, assumed figures marked |

## Layout

| Folder | Contents |
|---|---|
| rtl/pkg | `npb_pkg` (formats) and `gtp_pkg` (GTP codes and element layouts, cited by 3GPP clause) |
| rtl/shell | top level, PLLs, resets, RGMII MACs and FIFOs, SRAM controller, SPI host port |
| rtl/core | parser lanes, table engine, session map, health, scrubber, pending queue manager, egress queues |
| constraints | the LPF and its generator from the Trellis I/O database |
| flow | synthesis, floorplan and report checks for nextpnr-ecp5 |
| model/npbmodel | the bit-exact Python reference model, which reads both packages |
| model/murphi | the key-state protocol models (Rumur) |
| sim | unit testbenches, ECP5 primitive models, the behavioural SRAM, the top-level testbench |
| tests | model tests, top-level cases, implementation checks, planted faults, protocol cases |
| runs | one record per run that decided something |

## Building and testing

The test command is `make ci`. `.ci/run` installs what it needs and runs its
two halves side by side: `make ci-checks` (lint, every unit and model test,
the top-level testbench of both variants, the constraint check and the planted
faults) and `make ci-implement` (both variants synthesized, placed, routed and
packed, with their timing reported).

| Target | What it runs |
|---|---|
| `make ci` | everything CI runs |
| `make lint`, `make test` | Verilator lint of every unit and the core, every unit testbench and the model tests |
| `make test-top VARIANT=4x4` | the top-level testbench of one variant against the model |
| `make test-model` | the model tests |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `make model-figures` | the table and log-span measurements (outside CI) |
| `make implement` | both variants at full size on four seeds (outside CI) |
| `make faults` | the planted faults of tests/faults/faults.csv |

`build/` holds every output. It can be a link to a folder elsewhere.

## Status

The figures below come from the runs recorded under runs/ on 2026-12-21, on
the commits of that day up to the one that carries this file. Each row names
its run record.

### Met

| Item | Figure | Run |
|---|---|---|
| Key-state protocol model-checked before the table engine and pending RTL | both models pass; 12 broken variants each fail | runs/2026-12-21-murphi |
| Lookup cost at a full table of 262,144 keys | 1.118 buckets a hit, 1.091 a miss | runs/2026-12-21-model-table |
| Pending log at 1 Gb/s with a 30 ms timeout | peak 470,208 of 479,232 pairs, no drop | runs/2026-12-21-model-table |
| Model tests | 117 pass | `make test-model` |
| Every SRAM output, tristate and input register in an I/O cell on sram_clk | 61 + 36 + 36 and the forwarding ODDRX1F | runs/2026-12-21-sram-ooc |
| SRAM controller out of context (120 / 177 MHz) | 167.1 / 214.8 MHz worst of three seeds | runs/2026-12-21-sram-ooc |
| MAC out of context (166 MHz, core side 120 MHz) | receive 185.2, transmit 189.3, core side 170.1 MHz | runs/2026-12-21-shell-4x4 |
| Egress queue and crossbar out of context (120 MHz) | 135.0 and 145.8 MHz worst seeds | runs/2026-12-21-egress-ooc |
| Bound 1518-byte frame through an idle analyzer behind the R10 burst (40 us) | 26.0 us in both variants | runs/2026-12-21-top-testbench |
| Every port has a pin and the I/O standard of its bank, every clock its frequency | 205 ports, 0 errors | `make ci-constraints` |
| 2x6 variant placed, routed and packed at full size (core units as of 15:34) | 48,302 LUTs, 158 block RAMs, every shell clock met | runs/2026-12-21-shell-2x6, run 4 |
| Planted faults caught | 4 of 4 (one in the constraints) | `make faults` |

### Open

Every item here is also in the known issues below.

| Item | Best figure | Run |
|---|---|---|
| core_clk at 90 MHz in the full device | 71.62 MHz (2x6, units of 15:34) | runs/2026-12-21-shell-2x6, run 4 |
| 4x4 variant routed | not routed; core region about 81% full | runs/2026-12-21-shell-4x4 |
| Both variants placed and routed on the latest netlist | placement refinement stalls in both | runs/2026-12-21-shell-2x6 |
| Top-level testbench, both variants | 56 of 66 pass; full_table and four pending cases per variant are strict expected failures | runs/2026-12-21-top-testbench |
| Table engine out of context (120 MHz) | 95.2 / 89.7 / 83.2 MHz | runs/2026-12-21-table-ooc |
| Parser lane out of context (120 MHz) | 118.7 MHz best, 109.0 MHz worst seed | runs/2026-12-21-lane-ooc |
| Pending queue manager out of context (120 MHz) | 102.4 MHz worst seed (4x4), 110.4 (2x6) | runs/2026-12-21-pending-ooc |
| Rebind within 1 ms of a link loss | 1.38 ms for 26,667 moves after two losses | runs/2026-12-21-table-ooc |
| Logic near 51,000 LUTs | 57,060 (4x4) and 49,870 (2x6) LUTs placed without the pending queue manager, about 9,900 more with it; 136 and 152 block RAMs | runs/2026-12-21-shell-2x6, run 11 |

## Known issues

1. core_clk does not close at 90 MHz in the full device. The 2x6 variant
   reached 71.62 MHz, with the table engine, the lanes and the pending queue
   manager all short of their out-of-context targets. The table engine's
   execute state machine must be split into a lookup pipeline and a control
   sequencer, and the pending manager's single sequencer into enqueue,
   release and log-walk machines.
2. Neither variant places and routes on the latest netlist. After HeAP, the
   simulated-annealing refinement writes one to fifteen iterations and then
   stops logging while it keeps one core busy, on seeds 1 and 2 of the 2x6
   variant and seed 1 of the 4x4; the parallel refinement stalls the same way.
   The 2x6 netlist of 15:34 routed with the same floorplan. The 4x4 variant
   had already not finished routing before that: its core region is about 81%
   full, against 61% for the 2x6 core region that routed. Widening the core
   region to the whole fabric stalled the placement too, so the committed
   floorplan is the original one. The static placer stalls the router in both
   variants, so HeAP is used. CI stops a run that writes no log line for 15
   minutes, and reports route-and-pack of both variants as an expected
   failure.
3. The pending queue manager is built and passes its unit testbench, but it is
   not yet wired into the core, and the table engine has no pending interface.
   A G-PDU of an unknown key goes by the fallback hash at once. The top-level
   cases user_before_control, user_between_control, control_long_after_user
   and pending_timeouts are strict expected failures in both variants, and
   pending_store_full runs only outside CI.
4. The top-level case full_table fails in both variants: INSERT_FAILS counts
   about one failed insert per message where the specification counts every
   key (27 against 51 in 4x4).
5. The table engine does not yet follow these parts of the specification: the
   two-bit overflow count, state-3 delete keys and the node tag of connection
   keys (so the idempotent delete of design review row C5 holds in the model
   only), the free-slot rule for alternate slots, first-live-match lookup,
   scrubber returns, and the LOOKUPS count of IMSI and sender keys.
6. A burst of 64 control messages a lane is not taken within 60 clocks
   (577 clocks in 4x4): execution stays at about 125 clocks a message. It is a
   known miss in CI (`make known-misses`).
7. The rebind pass takes 1.38 ms when two analyzers are lost 900 clocks apart
   with 26,667 sessions to move, against 1 ms; a move takes the session map
   port only every third clock.
8. Out-of-context targets of a third above the clock are missed by the table
   engine, the parser lane and the pending queue manager (figures above).
9. The logic is well over the estimate (table engine about 21,600 cells,
   lane 4,300, pending manager 9,900): 57,060 LUTs in the 4x4 variant
   without the pending queue manager, so about 67,000 with it.
10. The SRAM budget does not hold for 1 Gb/s of 64-byte pending traffic in the
    4x4 variant (106.4M of 93.3M accesses a second, design review row C6), and
    holds for 1518-byte pending traffic only at 1.14 buckets a lookup (C9).
    After one turnover of keys the table reads 1.238 buckets a hit.
11. At 262,144 random keys, 45 inserts fail with one relocation step and a
    16-entry stash, and 976 after one turnover of keys (C7).
12. The netlist smoke test runs but fails: every analyzer port shows TX_ER
    from its first frame, probably a zero-delay race between the mapped
    flip-flops and the ODDRX1F simulation model (not confirmed).
13. The four-state run does not compile: Icarus 13 rejects constructs in
    table_engine (32 of them), egress_queue, rx_fifo, pending_copy and
    pending_manager.
14. Line coverage of the top-level testbench has not been measured.
15. The release runs have not been made: four seeds of both variants, the
    full-length Verilator rate runs and the control-rate run beside the worst
    user mix.
16. The SRAM read window has about 0.55 ns of margin on each side, on assumed
    datasheet figures only, and strict alternation of reads and writes gives
    67% efficiency, under the 70% of the access budget.
17. The RGMII transmit hold margin is 0.05 ns at the worst assumed duty cycle.
18. The pending queue manager ignores SRAM parity errors.
19. MDIO, the LEDs and transmit underrun are not simulated.
20. CI takes longer than its twenty-minute aim: the checks take about 15
    minutes and the full-size synthesis, placement and the stall limit about
    30 minutes beside them.
21. The egress VLAN tag of the release after the first is not built.
22. The pending queue manager repeats much of its sequencer code (84 runs of
    six or more lines), and its logic should be split before it is timed
    again.
