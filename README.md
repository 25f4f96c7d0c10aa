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
minutes to several hours.

`.ci/run` shares the cores that `nproc` reports between the two halves. Two
are left to synthesis and packing, up to ten to the top-level cases
(`NPB_TOP_JOBS`), and the rest to `make -j --output-sync` for the other checks,
so that each check's output is printed in one piece when it ends. The table
engine and pending queue manager suites make each run a target of its own and
list every verdict at the end, and the planted faults run three at a time,
each on its own copy of the tree.

| Target | What it runs |
|---|---|
| `make ci` | everything CI runs |
| `make lint`, `make test` | Verilator lint of every unit and the core, the Icarus compile of the four-state run, every unit testbench and the model tests |
| `make test-top VARIANT=4x4` | the top-level testbench of one variant against the model |
| `make test-model` | the model tests |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `make model-figures` | the table and log-span measurements (outside CI) |
| `make pack VARIANT=4x4` | synthesis and nextpnr packing of one variant, as CI runs it |
| `make pnr VARIANT=4x4 SEED=1` | one full-size placement and routing, with the bitstream |
| `make implement` | both variants at full size on four seeds (outside CI) |
| `make faults` | the planted faults of tests/faults/faults.csv |
| `make pending-faults` | planted faults of the pending queue manager, each caught by its unit case (outside CI) |
| `make test-top-long` | the full pending store, the stash return, a flush written during a flush and the full-length rate cases of a release (outside CI) |
| `make boundaries` | every unit output of both variants traced to a register in the synthesis that keeps every module, and no combinational path from a unit input to an output (outside CI) |
| `make fill` | the fill of each floorplan region after packing, both variants, counting two LUT bels for each distributed RAM write port (outside CI) |
| `make boundaries-wrong` | the boundary check on a truncated netlist, a missing unit, a planted combinational output, an unknown cell type and bad waivers, each of which must fail |
| `make utilization` | LUT4, flip-flops, distributed and block RAM of every unit in both variants, from a synthesis that keeps the hierarchy, beside the figures of the budgets chapter (outside CI) |
| `make utilization-wrong` | the unit table on a truncated stat file, a missing unit, another netlist's totals and a missing file, each of which must fail |
| `make coverage` | line coverage of the RTL by the top-level testbench, both variants, every CI case, per-file table (outside CI) |
| `make test-top-netlist VARIANT=4x4` | flow_hash and release_after_flush on the synthesized netlist of one variant (outside CI) |
| `make test-dp16kd` | the block RAM model of the netlist run, and a wrong expectation that must fail |
| `make test-top-xcheck VARIANT=4x4` | four-state run of the RTL under Icarus, no unknown control output after reset (outside CI) |
| `make test-top-xcheck-fault` | the four-state run with a register left without reset, which must fail |
| `make table-stash-proof` | induction proof that the table stash equals its reference, and a planted fault that must fail |

`build/` holds every output. It can be a link to a folder elsewhere.

## Status

Release 1.1 is 8c6eb5b and Release 1.0 was cb9e15e (see the release sections
below). The figures below come from the run records that they name, each of
which names its commit, or from the commands named. The RTL of 8c6eb5b is
that of aa0389e and 97af16f, on which `.ci/run` was run from a fresh
clone. A figure of 9d0439e, ac46915, 1567ecc or cb9e15e is one of the RTL of
Release 1.0, before the core cuts of run 2026-12-23-core-cuts. The release
run of 8c6eb5b is runs/2026-12-23-release-2.

The RTL of 31755d9, which this README describes, differs from Release 1.1
by the mends of run 2026-12-24-defects (a binding message after a reset binds
its F-TEIDs, the scrubber reads no bucket before the flush has written it,
the pending manager acts on no active entry before its clear after reset has
ended, a flush drains every pending queue before it clears the table, and a
drain end writes the queue's session as it stands when the engine finds it
done) and by those of run 2026-12-25-layout (the walk of a flush written
during a table flush starts when that table flush ends, and the scrubber's
request registers take flat terms of its state). f00957f adds the case
flush_during_flush and the wall limit of the long cases to it; CI, the long
cases, coverage and the netlist smoke test ran on f00957f or 84bd05b.
Its layout is 2x6 seed 3 of `make implement` from a fresh clone of 31755d9
(runs/2026-12-25-layout): every clock met (core_clk 94.62 MHz), no hold
violation, every crossing and asynchronous pin within its bound, and the
bitstream packed. Seed 5 of the same netlist misses core_clk at 89.65 MHz,
and the other seeds and the 4x4 routes of that run had not finished when
this README was written (known issue 27), so the other place-and-route
figures below are of 8c6eb5b.

### Met

| Item | Figure | Run |
|---|---|---|
| Key-state protocol model-checked before the table engine and pending RTL | both models pass; 12 broken variants each fail | runs/2026-12-21-murphi |
| Session table at 262,144 keys through two turnovers at the control rate (chosen table, model) | no insert failure; 1.126 to 1.132 buckets a hit | runs/2026-12-22-table-churn |
| Session table RTL follows the chosen table (all six insert steps, stash return), replayed by the checker | the top-level checker replays `CHURN_OPTIONS`; six cases reach hit moves, insert step 2, guest removal, two relocations and the stash return, and a reach check fails a case that does not | runs/2026-12-23-table-steps, runs/2026-12-23-table-cases |
| Pending log at 1 Gb/s with a 30 ms timeout | peak 470,208 of 479,232 pairs, no drop | runs/2026-12-21-model-table |
| Model tests | 117 pass | `make test-model` |
| Top-level testbench against the model, both variants | 134 of 136 runs pass (CI of f00957f from a fresh clone); the other two are the strict expected failure freed_session_reserved (known issue 8) | `make test-top-all` in `.ci/run` |
| Defects of the engine, pending manager and scrubber found on Release 1.1 | reset_during_bind, binding_at_timeout, link_loss_after_flush, records_before_flush and random_sram_power_up fail on a1d92aa and pass in both variants on 7b4d9c7 and f00957f; pending unit case late_binding passes and fails on planted fault drain_session | runs/2026-12-24-defects |
| A CONTROL[0] write during a table flush adds one full flush and no more | flush_during_flush fails on d5827f8 (the first table flush ends 3.157 ms late) and passes in both variants on 31755d9 (CONTROL[0] falls 15.732 ms after the first write) | runs/2026-12-25-layout |
| Pending queues released in order on binding, by fallback after the timeout, across drain ends and across a host flush | user_before_control, user_between_control, control_long_after_user, pending_timeouts, drain_race, many_long_releases, binding_at_timeout, records_before_flush pass in both variants | `make test-top-all` |
| Small-frame pending mix at full length (64-byte frames at line rate on every tap, 1 Gb/s pending, control at its rate, 2 ms) | no drop, model order, every queue released, worst record life 260.6 us (4x4) and 209.4 us (2x6) against 502 us; passes in both variants on 9d0439e | `make test-top-long`, runs/2026-12-23-pending-lock |
| Pending queue manager rate for 64-byte frames (60 clocks) | 44.1 clocks an enqueue and 44.9 a released record alone; 53.9 clocks of lock a frame with both at once | `make pending-rate` (in CI), runs/2026-12-23-pending-lock |
| Full pending store, two taps of 1518-byte pending frames for 16 ms | passes in both variants on the release RTL, RECORD_DROPS and EARLY_TIMEOUTS exact | `make test-top-long`, runs/2026-12-23-release |
| Lossless at line rate on every tap, 64-byte and 1518-byte bound frames, 2 ms | no drop in either variant | runs/2026-12-22-release-rates |
| Bound 1518-byte frame through an idle analyzer (40 us) | 26.09 us behind the R10 burst (4x4), 26.08 us (2x6) | runs/2026-12-23-boundaries |
| Control rate beside the worst user mix, and above it with counted drops | passes in both variants | runs/2026-12-22-release-rates |
| Rebind within 1 ms of a link loss | every old session moved 18.2 us after the loss at line rate (top level); a full map 932 us (4x4, three lost) and 987 us (2x6, five lost) | runs/2026-12-22-release-rates, runs/2026-12-23-release-checks |
| Every SRAM output, tristate and input register in an I/O cell on sram_clk | 61 + 36 + 36 and the forwarding ODDRX1F | runs/2026-12-21-sram-ooc |
| SRAM controller out of context (120 / 177 MHz) | core side 170.62, SRAM side 199.20 worst of three seeds; on its own pins 150.58 and 190.88 | runs/2026-12-23-sram-margin |
| SRAM efficiency of the budget's mixes, combined and offered at their word rates | 88.72% to 93.75%, every 4x4 mix above its 85.73% gate and every 2x6 mix above 78.91%; strict alternation 90.91% | `make sram-rate` (in CI) |
| core_clk at 90 MHz in the full device, 2x6, committed seed and another | 92.09 MHz on the committed seed 1, 90.29, 92.74 and 92.41 on seeds 2 to 4 of 8c6eb5b, every other clock met, no hold violation, bitstreams packed | runs/2026-12-23-release-2 |
| Layout of the mended RTL (31755d9), 2x6 | seed 3: core_clk 94.62 MHz, sram_core_clk 169.20, tx_clk 145.43, rx_clk 153.12 worst, no hold violation, asynchronous pins 7.47 / 8.00 ns, check_routed passes, bitstream packed | runs/2026-12-25-layout |
| sram_core_clk in the full device | 172.80 to 177.97 MHz (2x6, 8c6eb5b, seeds 1 to 4) | runs/2026-12-23-release-2 |
| Every unit output from a register | `make boundaries` passes in both variants on f00957f, 23 units, none waived | `make boundaries` |
| MAC out of context (166 MHz, core side 120 MHz) | receive 185.2, transmit 189.3, core side 170.1 MHz | runs/2026-12-21-shell-4x4 |
| Egress queue and crossbar out of context (120 MHz), with registered boundaries | 133.64 and 140.45 (4 analyzers) / 140.77 (6) MHz worst of three seeds | runs/2026-12-23-boundaries |
| Parser lane at 1 Gb/s with GTPv2-C elements of 0 and 1 bytes | 2 clocks an element; no overrun in either variant | `make lane-line-rate` (in CI), runs/2026-12-22-lane-rate |
| Pending queue manager out of context (120 MHz) | 122.26, 122.74 and 126.58 MHz on seeds 1 to 3 of 7b4d9c7 (4x4); 121.51 MHz (2x6) worst of seeds 1 to 3 on the RTL of Release 1.1 | `make pending-ooc`, runs/2026-12-23-pending-rams |
| Session map alone out of context (130 MHz) | 145.77 MHz worst seed (4 analyzers), 130.70 (6) | runs/2026-12-22-session-map |
| Line coverage of the RTL by the top-level testbench (90 %) | 93.1 % of 6,744 lines on f00957f | `make coverage`, runs/2026-12-25-layout |
| Four-state run under Icarus, no unknown control output after reset | passes in both variants on f00957f | `make test-top-xcheck` |
| Smoke test on the synthesized netlist with a case that binds, pends and releases | flow_hash and release_after_flush pass in both variants on 84bd05b | `make test-top-netlist`, runs/2026-12-25-layout |
| Every port has a pin and the I/O standard of its bank, every clock its frequency | 205 ports, 0 errors | `make ci-constraints` |
| Both variants synthesized and packed for the device in CI | every cell type within the device, 205 pads, 3 PLLs, every module output driven | `make ci-implement` |
| Every asynchronous pin within its routed bound | 18 inputs (worst 7.53 ns), 19 outputs (worst 9.76 ns), 2x6 seeds 1 to 4 of 8c6eb5b | runs/2026-12-23-release-2 |
| Every clock crossing within the routed bound of its capture latency (`flow/check_report.py` on the delays of `flow/crossing_delays.py`, 11 crossings) | every crossing within its bound on 2x6 seed 3 of 31755d9: Gray pointers worst 1.42 ns (8.0 ns), SRAM queue pointers 1.13 ns (7.5 ns), SPI word 1.25 ns (22.2 ns), the reset handshake 0.93 ns (7.5 ns); the nets from the receive FIFO RAMs to their read multiplexers are not bounded | runs/2026-12-25-layout |
| Pin counts of each bank and edge match the I/O database and the LPF | 68 of 72 pins on the top edge, 10 of 27 on the bottom, 64 and 63 of 80 on the sides | `make ci-constraints` |
| Planted faults caught | 4 of 4 (one in the constraints) | `make faults` |
| Full-length rate cases of a release, both variants | 18 of 18 pass on 84bd05b (line rate 64 and 1518 bytes, control rate with user traffic and above it, full-length rebind, 64-byte pending mix, full pending store, stash return, release after flush), in 2,515 s with three jobs beside six routes; flush_during_flush, added after that run, passes in both variants | `make test-top-long`, runs/2026-12-25-layout |

### Open

Every item here is also in the known issues below.

| Item | Best figure | Run |
|---|---|---|
| core_clk at 90 MHz in the full device, 4x4 | no 4x4 route of 8c6eb5b had finished after 6,100 s of router1 (85.7% core fill); 82.05 MHz at 4a22f03 | runs/2026-12-23-release-2 |
| Table engine out of context (120 MHz) | 105.74 / 101.01 / 104.79 MHz on seeds 1 to 3 of f00957f; 106.16 / 103.63 / 104.98 on aa0389e | `make table-ooc`, runs/2026-12-23-core-cuts |
| Logic near 51,000 LUTs | 66,799 LUT4 total (4x4) and 62,807 (2x6) at aa0389e | runs/2026-12-23-core-cuts |
| SRAM access budget at the 70% floor | 98.77M to 114.30M words a second against 93.33M; all fit at 119.7M | runs/2026-12-23-budgets |
| Engine time of the worst binding message (3.00 us) | 3,536 to 3,543 clocks (39.3 us) measured in the unit testbench, 39.44 us derived; 70% of it session map reads | runs/2026-12-23-binding-time |
| A burst of 64 control messages a lane within 60 clocks | 495 clocks (4x4), 249 (2x6) on 9d0439e | `make known-misses` |
| CI within its twenty-minute aim | `.ci/run` from a fresh clone of f00957f with an empty HOME passed in 2,254 s, with five top-level jobs beside six to eight full-size routes; on 7b4d9c7 in 2,307 s; on 480d067, with four top-level jobs beside eight routes, its checks passed in 3,171 s (known issue 21); on 16f9c16 it took 1,704 s with eight top-level jobs; its full-flush cases take 480 to 640 s each | `.ci/run` |
| Release runs on four seeds | 2x6 seeds 1 to 4 of 8c6eb5b meet every clock and are packed; of 31755d9 2x6 seed 3 meets every clock and is packed, seed 5 misses core_clk at 89.65 MHz, seeds 1, 2, 4 and 6 and 4x4 seeds 1 and 2 unfinished; 4x4 seeds of 8c6eb5b unfinished | runs/2026-12-23-release-2, runs/2026-12-25-layout |

## Release 1.1

Release 1.1 is commit 8c6eb5b. Its release run is `make implement` from a
fresh clone with an empty build folder, both variants on seeds 1 to 4
(runs/2026-12-23-release-2). It moves about 5,800 LUT4-equivalents of the
table engine, its intake and the pending queue manager into block RAM and
narrower logic (runs/2026-12-23-core-cuts), registers the last three engine
boundaries and the egress queue's counter events, and keeps the port regions'
block RAMs beside their pins.

Met in the release: the 2x6 variant meets every clock, setup and hold, on the
committed seed 1 (core_clk 92.09 MHz) and on seeds 2, 3 and 4 (90.29, 92.74
and 92.41 MHz), with every report check passed and the bitstreams packed; every unit
output comes from a register; the full-length rate cases (18 of 18) and the
four-state run pass on its RTL; CI passes from a fresh clone.

Open in the release, each with its best figure and cause in the known
issues: no 4x4 route had finished when the release was recorded, although its
core now fills 85.7% of the core region (known issue 1); line coverage was not
measured again, and the netlist smoke test ran flow_hash only, on its RTL; the table engine
reaches 103.63 to 106.16 MHz out of context against 120; the worst binding
message takes 39.3 us against 3.00 us; no SRAM mix fits the 70% floor; the
control burst takes 495 clocks against 60.

## Release 1.0

Release 1.0 is commit cb9e15e. Its release run is `make implement` from a
fresh clone with an empty build folder, both variants on seeds 1 to 4
(runs/2026-12-23-release).

Met in the release: the 2x6 variant meets every clock, setup and hold, on
seeds 2, 3 and 4 (core_clk 90.85, 93.06 and 92.39 MHz), with every report
check passed and the bitstreams packed; the full-length rate cases, the
netlist smoke test with a case that binds, pends and releases, and 92.8% line
coverage on the release RTL; CI in 626 s.

Open in the release, each with its best figure and cause in the known
issues: the 4x4 variant does not route (its core fills 96.4% of the core
region, known issue 1); the committed 2x6 seed 1 reaches 89.20 MHz; the table engine reaches 102 to 105 MHz out of context
against 120; three engine outputs are not registered; the worst binding
message takes 39.3 us against 3.00 us; no SRAM mix fits the 70% floor; the
control burst takes 495 clocks against 60.

## Known issues

1. The 4x4 variant has not been shown to route. Its core filled 96.4% of
   the core region's 62,088 LUT bels at cb9e15e, where no route above about
   87% had finished. Six function-keeping cuts (fragment table, control
   queue keys and port history in block RAM, the intake's select, the
   engine counters, the pending manager's small RAMs) bring it to 85.7%
   (2x6 80.1%) and the netlist from 72,643 to 66,799 LUT4 total, against the
   estimate near 51,000; the table engine with its submodules is 21,455
   against 8,500 (runs/2026-12-23-core-cuts). The four 4x4 routes of
   8c6eb5b still had 69,127 to 180,846 arcs in router1's queue after about
   6,100 s when the release was recorded (runs/2026-12-23-release-2), and a
   route of a1d92aa on seed 1 still had 89,693 after 10,171 s
   (runs/2026-12-24-defects). The 2x6 core needs 192 of the 197 block RAMs of its region. Full-size
   placement and routing takes 1 to 2 hours a run on one thread. Synthesis
   puts 1 (4x4) and 3 (2x6) MULT18X18D in the session map's hash index,
   where no unit is meant to need a multiplier. Router2 diverged in every
   setting tried (runs/2026-12-22-routing), so the flow uses router1.
2. core_clk is met in the 2x6 variant of 8c6eb5b on the committed seed 1
   and on seeds 2 to 4 (92.09, 90.29, 92.74 and 92.41 MHz), but seed 2's margin is
   0.3%: its worst path runs from the pending queue manager's
   `copy.offer_valid` through the crossbar's release handshake to
   `release_busy` (11.08 ns, 9.06 ns of routing).
   No 4x4 route has finished since 4a22f03 (82.05 MHz, known issue 1). The
   table engine reaches 106.16 / 103.63 / 104.98 MHz out of context on
   aa0389e and 105.74 / 101.01 / 104.79 MHz on f00957f against 120 MHz; its worst paths move between the key mix, the
   session map operation and the intake take from seed to seed. The parser
   lane fails 120 MHz on one seed of six (119.73).
3. A burst of 64 control messages a lane is not taken within 60 clocks: the
   longest lane wait is 495 clocks in 4x4 and 249 in 2x6 on 9d0439e, and a
   message of the burst takes 95 to 98 clocks to execute on average. This
   is a known miss in CI (`make known-misses`). The worst binding message
   (a create session request with an unknown header key, an IMSI and four
   F-TEIDs, six keys that each fail to insert at a table and stash full of
   live keys of full sessions) takes 3,536 to 3,543 clocks, 39.3 us, in the
   unit testbench `binding_clocks` with the SRAM answering at the idle
   controller's round trip, and 3,550 clocks (39.44 us) derived, against the
   3.00 us that the latency budget allows the engine (review row S6). 70% of
   it is session map reads of the free slot checks and the stash search,
   made one at a time; without them a failed key still takes about 150
   clocks. A bound frame behind it would reach its analyzer at 66.73 us
   against 40 us, and the cross-tap order window would grow to 50.73 us
   against 20 us (runs/2026-12-23-binding-time).
4. The pending queue manager keeps up with 1 Gb/s of 64-byte pending frames
   in and out at once with little margin. In pending_mix_64 (2 ms, both
   variants) QUEUES still rises from 14 to 36 (4x4) through the window,
   RELEASED stays 7 to 8% below ENQUEUED, and LOG_USED climbs about 4,300
   pairs a millisecond, so a run much longer than 2 ms could fail; the lock
   is busy 90.1% in `rate_mix`, which never runs short of egress room
   (runs/2026-12-23-pending-lock). A descriptor read ahead could be stale if the
   previous owner's descriptor write waits in the port's offer register more
   than about 7 clocks (found by reading, not tested), and the 1 us age rule
   of a session read ahead has no test. The lock_wait stimulus never has the
   three machines of the full-size build ask for the lock in one clock
   (`pending-lock-wait-full`, a known miss of CI). The reads ahead of the
   lock are not covered by the pipeline Murphi model.
5. A failed insert at a full table reads 13 buckets in three round trips
   (240 to 247 clocks, `insert_clocks` fails above 280); full_table and
   full_table_churn pass, but the room left in the lane buffers was not
   measured. Reads issued by a step that then succeeds stay in flight and
   hold the next insert; up to 62 engine reads can be unanswered at once
   against the 64 requests of the port's replay history, which was not
   analysed for a restart (runs/2026-12-23-engine-reads).
6. The overflow count of a bucket saturates at 3 and never falls until a
   flush. In the model every bucket of a 4,096-key table saturates by
   turnover 570 at the control rate, so misses then read 2.0 buckets and a
   key bind costs 11.10 words (review row S3, runs/2026-12-23-budgets). The
   chosen table does not hold at six keys a control message (900,000
   replacements a second): 1.149 buckets a hit, and 38 keys lost in two
   turnovers with freed sessions (runs/2026-12-22-table-churn).
7. No SRAM access mix of the budgets chapter fits at the 70% floor (93.33M
   words a second) once inserts, misses at saturated counts and control are
   costed from the model: 98.77M (1518-byte pending), 114.30M (4x4, 64-byte
   pending) and 100.81M (2x6, 64-byte pending), and 105.21M for the 2x6 mix
   with the pending manager's measured 46.96 words a frame. All fit at the
   controller's measured efficiency (119.7M at 89.79%, 88.70% to 93.75% over
   the mixes of `make sram-rate`), which no top-level run has measured at
   the pins (runs/2026-12-23-budgets, runs/2026-12-23-sram-margin). The
   mixes insert 1.49M pending keys a second, a rate at which the table was
   not measured.
8. A session freed while its draining queue waits for egress room sends the
   queue's later records through the key's own reserved session
   (`flow_hash[5:0]`), where the specification (Key states) names reserved
   session `s[5:0]`. The model follows the RTL. `freed_session_reserved` is a
   strict expected failure in both variants. The corner cases' limits:
   `full_table_churn` frees no slot, `delete_key_scrub` sweeps lane offsets
   rather than proving a clock-exact collision, `active_set_full` does not
   build a 65th key, and an allocation at a nearly full session map walks up
   to 65,471 handles (about 7.5 ms) with no lane request taken, for which the
   specification sets no bound.
9. Frames of one key from different taps keep engine order only while the
   engine answers within its budget. After an SRAM domain hold the lanes
   copy their backlogs as the egress queues take them, and the crossbar's
   round-robin can reverse two frames 72 us apart (lane_backpressure, seen
   on 261ee56). The specification now exempts frames that arrive during such
   a hold or behind its backlog, and the checker takes the interval from the
   case.
10. The rebind pass meets 1 ms, with little margin at a full map: 932 us
    (4x4, three analyzers lost) and 987 us (2x6, five lost) to move every
    session, from a testbench back door not committed, with no control
    traffic during the pass; the engine's 62 us share of the map port would
    take the 2x6 case past 1 ms (runs/2026-12-23-release-checks).
11. Table engine weaknesses: scrubber actions take effect at other times
    against lane requests than in the model; the scrubber's return checks
    only the chosen primary slot where the specification asks for both; one
    path of insert step 5 (a target that is the new key's own bucket) has no
    test; the stash return is checked at the top level only by stash_return
    (`make test-top-long`); the mend of a scrubber proposal caught by a flush
    (1ea4f0b) has no test of its own.
12. Pending queue manager weaknesses: the walk's wait for the lock is
    bounded only by the longest hold; the enqueue's wait for 258 spare pairs
    has no test of its own; the checker accepts either answer for a frame of
    a draining key within 200 us of the model's drain end (108 of 152 frames
    in drain_race); a damaged tail header read ahead restarts its queue with
    no second read; the registered allocation point relies on the engine not
    reading it in the clock of its own open, which the manager checks only
    in the next clock.
13. Under Icarus the SPI shift registers are unknown until the first chip
    select ends, and the SRAM control pins are unknown during the board
    reset; the four-state run prints one error line of the SRAM model about
    an unknown CEN# in each variant, has no traffic, and samples 5 us after
    reset.
14. Line coverage is 93.1% of 6,744 lines on f00957f; below 90% are the
    scrubber (83.9%), the transmit MAC (87.1%) and npb_top (50.0%, its
    port-role functions are evaluated at elaboration).
15. The netlist smoke test runs flow_hash and release_after_flush; both
    pass in both variants on 84bd05b (release_after_flush takes 3,399 s and
    3,852 s of wall time). The block RAM model returns an undefined
    word when a read meets a write of the other port in one clock edge, which
    only shows when both ports share a clock; the asynchronous transmit FIFOs
    are not covered by that rule.
16. In the release run of 8c6eb5b 2x6 seeds 1 to 4 meet every clock and
    are packed, and the four 4x4 routes had not finished
    when it was recorded (runs/2026-12-23-release-2). The packed bitstreams
    were not loaded into a device.
17. The SRAM read window has 0.56 ns of setup and 0.54 ns of hold margin on
    assumed datasheet figures; the two add to 1.10 ns at any phase of the
    forwarded clock (261 degrees centres them). The controller's cross-client
    order changed with the registered boundary: a write can pass an earlier
    accepted read of a lower-priority client that waits for a read credit,
    so a read after a write to one pair returns the new data only within one
    client or from a higher-priority writer. On its own pins the SRAM side
    meets 190 MHz by only 0.88 MHz on seed 3 (runs/2026-12-23-sram-margin).
18. The RGMII transmit window is centred at 0.25 ns of setup and hold on
    assumed figures (runs/2026-12-22-io-windows), and assumes both transmit
    PLL outputs have one duty cycle.
19. Transmit underrun is not simulated. The SPI pins have no routed-delay
    bound, so MOSI setup and hold and MISO output delay at the device have no
    figure.
20. The parser lane meets 120 MHz out of context on seeds 1 to 4 and 6 but
    not on seed 5 (119.73 MHz); part of its no-loss argument is derived, not
    measured; its counters take one event a clock.
21. CI does not place or route; one placement and routing takes 40 minutes
    or more, so it runs in `make implement` outside CI. `.ci/run` from a
    fresh clone of 95e3188 with an empty HOME passed in 626 s, with eight
    full-size routes running on the same machine, and on 97af16f in 1,384 s
    held to five cores beside eight routes; it was not timed on an idle
    machine. A pending unit run that prints 0 passed and 0 failed and
    exits 0 counts as a pass, and a planted fault that times out leaves its
    make running until it ends.
    CI took 1,704 s on 16f9c16 (eight top-level jobs), 2,307 s on 7b4d9c7
    (five top-level jobs beside eight full-size routes), 3,171 s on
    480d067 (four top-level jobs beside eight routes) and 2,254 s on
    f00957f (five top-level jobs beside six to eight routes), above its
    twenty-minute aim. On 480d067 its implementation half failed because the
    4x4 synthesis was terminated from outside by a stop of other runs; `make
    ci-implement` run again in the same clone with an empty HOME passed
    (tests/impl 24 of 24, 810 s). random_sram_power_up and
    records_before_flush run the full 7.86 ms flush in 480 to 640 s of wall
    time each.
22. The egress VLAN tag of the release after the first is not built.
23. Flat synthesis of the 4x4 core dropped one or two egress queues' block
    RAM in three trees of 2026-12-22 (cause not found). The egress queues are
    kept as modules of their own in synthesis, and `make ci-implement` fails
    on any undriven module output; 171 DP16KD in the 4x4 synthesis of
    992b683.
24. Rows open in the review table (runs/2026-12-23-review-status): C6 and
    S2 (the 64-byte pending mixes need 114.30M and 105.21M SRAM words a
    second against the 93.33M of the 70% floor), C7 (262,144 keys never run
    on the RTL, 38 keys lost in the model at 900,000 replacements a second),
    C9 and C12 (1.149 to 1.160 buckets a hit at 900,000 replacements a second
    against 1.14, and misses at 2.0 once counts saturate), C10 (no case with
    a 65th long release), C15 (logic, known issue 1), S3 (saturated count),
    S6 (engine time of the worst binding message, 39.3 us) and S8 (binds
    costed, no mix fits at 70%). C4's full pending store and C14's rate pass
    with thin margins. S1, S4, S5, S7, S9 and S10 are fixed or corrected.
25. `make sram-rate` offers the mixes at the rates that they now need
    (114.30M and 105.21M), but in the proportions of run
    2026-12-23-sram-margin, before the binds and misses at saturated counts
    were costed. `generation_wrap` prints its allocation and refusal counts
    from the testbench's model, not the RTL; a copy of the engine without the
    seven-wrap limit fails it through the decision compare and the counters.
26. The block RAMs of the core cuts are free of read-write collisions by
    reasoning and by simulation checks that stop a run (fragment table,
    control queue keys, port history, drain answers), not by proof. The
    engine counters rely on the register bus never carrying requests in two
    consecutive clocks, which the host port keeps and the engine asserts in
    simulation only; their path from a register request through the
    distributed RAM and a 25-bit carry chain has no figure of its own. The
    intake's per-lane copies rely on the engine reading `granted` only in the
    take clock and the next. A later fragment waits one clock more, a key
    that the prefetch does not serve one more in `X_KEY_MIX`, the replay
    after an SRAM restart one more, and pending reports, TX_FRAMES, TX_BYTES
    and DROPS are taken a clock later. The pending manager's `fresh_table`
    in block RAM (118 more) was left out for the manager's timing, and no
    function-keeping cut of the parser lane was found.
27. The layout of 31755d9 is one seed. `make -j4 implement VARIANTS=2x6`
    from a fresh clone of 31755d9 started at 01:08 UTC on 2026-12-25, with
    4x4 seeds 1 and 2 and, from 03:00 UTC, 2x6 seeds 5 and 6 beside it.
    2x6 seed 3 finished after 14,229 s of router1 and meets every check
    (runs/2026-12-25-layout). Seed 5 finished after 9,137 s and misses
    core_clk at 89.65 MHz (11.15 ns, 9.14 ns of routing, from the pending
    manager's `front_queue` to its `set_tail_pair` enable), with every
    other clock, hold and crossing met. When this README was written, 2x6
    seeds 1, 2 and 4 still had 17,657 to 70,766 arcs in the router's queue
    after about 15,000 s of router1, seed 6 32,203 after about 9,400 s, and
    the 4x4 seeds 78,186 and 94,180, so `make implement` as a whole has not
    passed on this RTL, core_clk is met on one of the two finished seeds
    only, and no 4x4 variant of it is laid out.
    The routes of 7b4d9c7 and 31755d9 took 12,000 s and more of router1,
    against 2,877 to 5,635 s for the 2x6 routes of 8c6eb5b, beside other
    runs in both cases; the cause was not found. seed 3's worst core_clk
    path runs from the engine's `sop_request` to the session map's
    `spare_valid` enable (10.57 ns, 8.73 ns of routing), 4.9% inside the
    period.
28. The queue drain of a flush lasts as long as the last queue takes to
    drain, which a key whose frames keep arriving at or above the release
    rate can stretch without bound. The testbench traces the drain's end
    when the engine starts the table flush, a few clocks after the manager
    holds no queue, so a request in those clocks is steered by fallback in
    the design and as usual in the model. The model takes no second flush
    from a CONTROL[0] write while the table flush runs, which the design
    does. The scrubber hold, now from the flush request, also delays an age
    sweep that falls due during a flush, which the Ageing section does not
    say.
29. The drain-end session answer of the pending queue manager: the unit
    case late_binding reaches the answer after a binding being applied and
    after one applied, but no run is known to reach the answer from a binding
    still waiting in the bind FIFO (0 of the unit run's asks). The engine's
    unit testbench answers every ask with the drain end's own session, so the
    engine's use of a different answer is checked at the top level only
    (binding_at_timeout). While the engine asks, the manager starts no
    binding, which delays bindings by a few clocks a drain end; no rate case
    measured it.
30. flush_during_flush, the case of a CONTROL[0] write during a table
    flush, runs two full flushes in 766 to 873 s of wall time a variant, so
    it is one of the long cases of `make test-top-long` (outside CI), which
    run under a 3,600 s wall limit; it passed in both variants in a run of
    its own, not yet in a whole `make test-top-long`. The model takes no
    second flush from such a write (known issue 28), so the case sends no
    traffic during the second flush.
