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
faults) and `make ci-implement` (both variants synthesized and packed for the
device by nextpnr, with the use of every cell type checked against the device
and every pad placed). Placement, routing, timing and the bitstream are made
by `make implement`, outside CI, because one placement and routing takes 40
minutes or more.

| Target | What it runs |
|---|---|
| `make ci` | everything CI runs |
| `make lint`, `make test` | Verilator lint of every unit and the core, every unit testbench and the model tests |
| `make test-top VARIANT=4x4` | the top-level testbench of one variant against the model |
| `make test-model` | the model tests |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `make model-figures` | the table and log-span measurements (outside CI) |
| `make pack VARIANT=4x4` | synthesis and nextpnr packing of one variant, as CI runs it |
| `make pnr VARIANT=4x4 SEED=1` | one full-size placement and routing, with the bitstream |
| `make implement` | both variants at full size on four seeds (outside CI) |
| `make faults` | the planted faults of tests/faults/faults.csv |
| `make coverage` | line coverage of the RTL by the top-level testbench, both variants, every CI case, per-file table (outside CI) |
| `make test-top-netlist VARIANT=4x4` | flow_hash on the synthesized netlist of one variant (outside CI) |
| `make test-dp16kd` | the block RAM model of the netlist run, and a wrong expectation that must fail |
| `make test-top-xcheck VARIANT=4x4` | four-state run of the RTL under Icarus, no unknown control output after reset (outside CI) |
| `make test-top-xcheck-fault` | the four-state run with a register left without reset, which must fail |
| `make table-stash-proof` | induction proof that the table stash equals its reference, and a planted fault that must fail |

`build/` holds every output. It can be a link to a folder elsewhere.

## Status

The figures below come from the runs recorded under runs/ on 2026-12-21 and
2026-12-22, on the commits of those days up to bc9596c, whose RTL is the RTL
of the commit that carries this file. Each row names its run record or make
target. The top-level testbench, CI and placement figures are from bc9596c;
the unit figures are from the commits named in their run records.

### Met

| Item | Figure | Run |
|---|---|---|
| Key-state protocol model-checked before the table engine and pending RTL | both models pass; 12 broken variants each fail | runs/2026-12-21-murphi |
| Lookup cost at a full table of 262,144 keys | 1.118 buckets a hit, 1.091 a miss | runs/2026-12-21-model-table |
| Pending log at 1 Gb/s with a 30 ms timeout | peak 470,208 of 479,232 pairs, no drop | runs/2026-12-21-model-table |
| Model tests | 117 pass | `make test-model` |
| Top-level testbench against the model, both variants | 68 of 76 runs pass; 8 strict expected failures, each with its reason (known issues 3 to 6) | `make test-top-all` |
| Pending queues released in order on binding, and by fallback after the timeout | user_before_control, user_between_control, control_long_after_user, pending_timeouts pass in both variants | `make test-top-all` |
| Bound 1518-byte frame through an idle analyzer behind the R10 burst (40 us) | 26.0 us in both variants | runs/2026-12-21-top-testbench |
| Rebind within 1 ms of a link loss (table testbench) | 689 us after the second of two losses (40,000 sessions, 26,667 moves) | runs/2026-12-21-rebind |
| Every SRAM output, tristate and input register in an I/O cell on sram_clk | 61 + 36 + 36 and the forwarding ODDRX1F | runs/2026-12-21-sram-ooc |
| SRAM controller out of context (120 / 177 MHz) | 167.1 / 214.8 MHz worst of three seeds | runs/2026-12-21-sram-ooc |
| MAC out of context (166 MHz, core side 120 MHz) | receive 185.2, transmit 189.3, core side 170.1 MHz | runs/2026-12-21-shell-4x4 |
| Egress queue and crossbar out of context (120 MHz) | 135.0 and 145.8 MHz worst seeds | runs/2026-12-21-egress-ooc |
| Parser lane out of context (120 MHz) | 132.64 MHz worst of seeds 1 to 9, 3,066 LUT4 | runs/2026-12-21-lane-ooc |
| Pending queue manager out of context (120 MHz) | 140.08 MHz worst seed (4x4), 137.48 (2x6), 6,304 LUT4 | runs/2026-12-22-pending-split |
| Session map alone out of context (120 MHz) | 121.92 MHz worst of six runs | runs/2026-12-21-rebind |
| Every port has a pin and the I/O standard of its bank, every clock its frequency | 205 ports, 0 errors | `make ci-constraints` |
| Both variants synthesized and packed for the device in CI | every cell type within the device, 205 pads, 3 PLLs | `make ci-implement` |
| CI within its twenty-minute aim | `.ci/run` from a fresh clone with an empty HOME passes in 985 s | `.ci/run` |
| Placement refinement of both variants (it stalled before) | finishes in 383 s (2x6) and 456 s (4x4) | runs/2026-12-21-refinement-stall |
| Smoke test on the synthesized netlist | flow_hash passes in both variants | `make test-top-netlist`, runs/2026-12-22-coverage |
| 2x6 variant placed, routed and packed at full size (core units as of 15:34 on 2026-12-21) | 48,302 LUTs, 158 block RAMs, every shell clock met | runs/2026-12-21-shell-2x6, run 4 |
| Planted faults caught | 4 of 4 (one in the constraints) | `make faults` |

### Open

Every item here is also in the known issues below.

| Item | Best figure | Run |
|---|---|---|
| Both variants placed and routed on the current netlist | both place and refine (seed 1); routing not run on this commit, and earlier netlists did not converge | runs/2026-12-22-full-size |
| core_clk at 90 MHz in the full device | 71.62 MHz (2x6, units of 15:34 on 2026-12-21) | runs/2026-12-21-shell-2x6, run 4 |
| Logic near 51,000 LUTs | 60,901 (4x4) and 57,225 (2x6) LUT4 placed; 168 and 184 block RAMs | runs/2026-12-22-full-size |
| Table engine out of context (120 MHz) | 94.80 / 98.78 / 99.52 MHz | runs/2026-12-22-table-size |
| Line coverage of the RTL by the top-level testbench (90 %) | 88.6 % of 3,152 lines, before the pending queue manager was wired in | runs/2026-12-22-coverage |
| Four-state run under Icarus | does not compile: table engine, session map and pending queue manager | `make test-top-xcheck` |

## Known issues

1. Neither variant has been routed with the current units. Both place and
   refine on seed 1 (runs/2026-12-22-full-size), but their core regions are
   nearly full, and the netlists of 18:39 on 2026-12-21, whose core regions
   were as full, did not route (item 2). The logic is well over
   the estimate near 51,000 LUTs: the table engine with the session map and
   health is 23,406 LUTs after packing against 8,500, the pending queue
   manager 6,304 against 5,000, and each parser lane 3,066 against 2,400,
   so the 4x4 core fills about 45,000 of the 53,416 LUTs of its region. The
   port regions cannot be made narrower than 18 columns, because HeAP's
   legalizer then fails on port cells (runs/2026-12-21-refinement-stall).
2. core_clk is not closed in the full device. The last routed run (2x6, the
   units of 15:34 on 2026-12-21) reached 71.62 MHz against 90 MHz, and the
   table engine reaches 94.8 to 99.5 MHz out of context against 120 MHz. Routing
   congestion stopped every later run: on the netlists of 18:39 router1 left
   57,903 of 239,070 arcs (2x6) and 186,024 of 270,942 (4x4), and router2 did
   not converge (runs/2026-12-21-refinement-stall).
3. full_table fails in the 2x6 variant: a missed G-PDU at a full table takes
   about 2.2 us to fail its insert, so its two lanes drop frames.
4. drain_race and many_long_releases fail on counters in both variants. The
   model ends a drain when its last record is released and the engine takes
   the drain end a few microseconds later, so frames that arrive in between
   are answered differently and ENQUEUED and RELEASED differ from the model,
   while every frame and its order agree. In many_long_releases LOG_USED also
   stays above zero (3,244 pairs in 4x4, 4,202 in 2x6) after every queue has
   drained, where the specification expects zero. A scratch analysis of the
   same runs found records of different keys released against their arrival
   order (6 pairs in 4x4, 5 in 2x6), which the checker does not check.
5. imsi_sessions fails in both variants on HITS (one more) and INSERTS (one
   fewer) for each subscriber, from the S11 create session response that
   follows the S5/S8 one. Every frame goes to the model's analyzer; the cause
   is not found.
6. control_rate_full_length fails in the 4x4 variant: while the 64-token
   burst lasts, the engine takes a two-F-TEID message about every 54 clocks,
   so the lanes drop frames. A burst of 64 control messages a lane is not
   taken within 60 clocks (577 clocks in 4x4), a known miss in CI
   (`make known-misses`).
7. pending_store_full, outside CI, fails: at line rate on every tap the lanes
   drop frames from about 0.9 ms. It was run only with the pending queue
   manager before its split.
8. The table engine does not yet follow these parts of the specification: the
   two-bit overflow count, state-3 delete keys and the node tag of connection
   keys (so the idempotent delete of design review row C5 holds in the model
   only), the free-slot rule for alternate slots, first-live-match lookup,
   scrubber returns, and the LOOKUPS count of IMSI and sender keys. A missed
   key whose old slot names a freed session is rewritten in place without
   counting INSERTS. The in-flight table of 16 pending frames a lane has no
   overflow check, and a drain end during a flush is not exercised by any
   test.
9. The rebind pass meets 1 ms in the table testbench, but a full turn costs
   one map read for each word plus one for each move, so a full map losing
   three of four analyzers takes about 910 us and five of six about 970 us
   before the engine's own share of the port. A weight write reaches the
   analyzer choice only once the session map pipeline has drained (up to five
   operations later). A reserved session placed in the two clocks after a
   loss can still be bound to the lost analyzer under its new epoch.
10. The SRAM budget does not hold for 1 Gb/s of 64-byte pending traffic in the
    4x4 variant (106.4M of 93.3M accesses a second, design review row C6), and
    holds for 1518-byte pending traffic only at 1.14 buckets a lookup (C9).
    After one turnover of keys the table reads 1.238 buckets a hit.
11. At 262,144 random keys, 45 inserts fail with one relocation step and a
    16-entry stash, and 976 after one turnover of keys (C7).
12. The pending queue manager's three machines share one lock, so they
    rarely run at once. Its rate for 64-byte pending frames (design review
    row C14, open) has not been measured since the split. Its parity handling
    counts one RECORD_DROPS for a damaged queue, as the specification now
    says, and is not tested for a bad tail header at an enqueue, a bad
    descriptor at activation or in the tail walk, or a bad prefetched header.
13. The four-state run does not compile: Icarus 13 rejects constructs in the
    table engine, the session map, the pending queue manager and its copy
    unit. With those rewritten in a scratch copy it passes in both variants.
    Under Icarus the SPI shift registers of the host port are unknown until
    the first chip select ends (the device starts them at zero), and the
    SRAM control pins are unknown during the board reset.
14. Line coverage of the RTL by the top-level testbench is 88.6 %, against
    90 %, measured before the pending queue manager was wired in. The MDIO
    master (52.8 %), receive FIFO overrun and transmit padding are the
    largest gaps.
15. The netlist smoke test passes on the flow_hash case only, and its block
    RAM model is exact only for that traffic.
16. The release runs have not been made: four seeds of both variants, the
    full-length Verilator rate runs and the control-rate run beside the worst
    user mix.
17. The SRAM read window has about 0.55 ns of margin on each side, on assumed
    datasheet figures only, and strict alternation of reads and writes gives
    67% efficiency, under the 70% of the access budget.
18. The RGMII transmit hold margin is 0.05 ns at the worst assumed duty cycle.
19. MDIO, the LEDs and transmit underrun are not simulated.
20. The parser lane takes elements of 0 and 1 bytes at 1.0 and 1.25 bytes a
    clock, below the 1.39 bytes a clock of a 1 Gb/s tap. Its counters are
    updated one a clock, so two events of one counter within the few clocks
    of a register read would count once; frames are too far apart for that,
    but it is not proven.
21. CI does not place or route: one placement and routing takes 40 minutes or
    more, so it runs in `make implement` outside CI.
22. The egress VLAN tag of the release after the first is not built.
