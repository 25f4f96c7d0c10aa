# Top-level testbench

The testbench (`sim/top/tb_top.sv`) runs `npb_top` with the ECP5 simulation
models, the behavioural SRAM, one RGMII PHY model per port and an SPI host.
The Python side writes a stimulus for each case, runs the simulation, replays
the engine's acceptance order through the reference model and compares.

```
make test-top VARIANT=4x4           # one variant, every case
make test-top-all                   # both variants
make test-top-checker               # the checker against logs with planted faults
make test-top-long                  # the full pending store and the release rate cases, outside CI
make coverage                       # RTL line coverage of both variants, outside CI
make test-top-netlist VARIANT=4x4   # flow_hash and release_after_flush on the mapped netlist, outside CI
make test-top-xcheck VARIANT=4x4    # four-state run after reset, outside CI
tests/top/runner.py 2x6 r10_burst link_loss
```

The stimulus of each case is generated at test time into
`build/top/<variant>/cases/<case>/`, beside the log, the model traces and a
`result.txt` with the problems found. Nothing under `tests/cases/` is needed.
Each simulation binary is rebuilt only when the content of an input file or
the Verilator command line changes. A session builds each variant once and
runs every case from its own copy of the binary, so that a source edited
during a run does not mix two designs, and a case directory is locked while a
case runs in it. `NPB_TOP_JOBS` sets how many simulations
run at once (3 by default).

## Cases

Every case runs in both variants, with its own seeded clock offsets.

| Case | What it shows |
|---|---|
| length_limits, bad_frames | frames of 60 and 1,514 bytes, runts, oversize and bad FCS |
| flow_hash | plain flows, fragments and GTPv2-C without TEID, all by flow hash |
| gtpu_bound, gtpc_session | G-PDUs of bound keys, IPv6 F-TEIDs, an end marker |
| control_then_user_later | bindings used long after the control messages |
| user_before_control, user_between_control | release of pending queues on binding (pending queue manager) |
| control_long_after_user, pending_timeouts | queues that time out, then fallback (pending queue manager) |
| control_burst | control messages 1 to 3 us apart on one tap |
| control_rate | control messages above the control rate on every tap, CONTROL_DROPS, user frames within 40 us |
| two_taps_one_key | one key on two taps, inside and outside the cross-tap window |
| busy_egress, r10_burst | a busy analyzer beside an idle one, the 40 us latency bound |
| pdn_connections | a second PDN connection, delete session, a repeated response |
| weights, weight_live | weights and enables, and weight changes with live and deleted sessions |
| gpdu_fragments, bearer_idle | fragmented G-PDUs, release access bearers, downlink data notification, a dedicated bearer with its G-PDUs, all on the subscriber's analyzer |
| full_table | a full table and stash, INSERT_FAILS, frames by fallback |
| link_loss | a lost analyzer, SESSIONS zero 1 ms after the loss, recovery |
| link_flap | a link back 200 us after its loss, during the rebind pass |
| three_losses | three analyzers lost 100 us apart, each with no session 1 ms after its loss |
| stale_lookups | lookups that meet stale sessions before the pass does, REBIND_MOVES |
| lane_backpressure | lane buffers that fill while the SRAM domain is in reset |
| reset_core, reset_sram, reset_tx, reset_rx, rxc_stop, reset_board | each reset alone in traffic, and an access on the first clock after it |
| first_spi_word | the first SPI transfers after power-up |
| drain_race | a binding while frames of the key still arrive: two frames answered 0.5 and 1.2 us after it and one more 3 to 12 us after, and two long drains with frames across the drain end (R8) |
| imsi_sessions | one subscriber's S11 and S5/S8 create session exchanges on two taps, a second PDN connection on S5/S8, and user frames on both sets of keys, all on one analyzer (C1) |
| release_during_link_loss | a draining queue whose analyzer is lost while its records wait for egress room, every record on the survivor, REBIND_MOVES before the pass arrives (M4) |
| many_long_releases | eight keys bound 45 us before their 400 us timeouts and released into an analyzer with 0.4 Gb/s of bound traffic, DROPS, RECORD_DROPS, EARLY_TIMEOUTS and LOG_USED exact (C10) |
| control_rate_full_length | every tap full of two-F-TEID modify bearer requests and bound G-PDUs for 1.5 ms, no ingress drop (R11) |
| mdio_frames | MDIO reads and writes on both buses, the busy bit, a start ignored while busy, an absent PHY, the master released for the PHY's turnaround and data |
| mdio_timing | MDC period, high and low times, and the setup and hold of the last bit of a write that ends in 0 |
| host_registers | reset values, clamped and read-back writes, a weight outside the set, read-only and unmapped addresses, IRQ_STATUS and `host_irq_n` for a falling `phy_int_n` and a tap link change, `phy_reset_n` held, a tap's LED |
| status_leds | `status_led_n` of a running design with analyzers live and no interrupt cause |
| parser_edges | three VLAN tags, an IPv4 header of four words, IPv4 options and an IPv6 extension header before G-PDUs, GTP-U headers that are not G-PDUs, GTPv1-C on port 2123, headers cut by the IP length, a reply from port 2123, five F-TEIDs, a multicast sender, a short IMSI and a refused create session response |
| bucket_overflow | keys placed in chosen buckets: a full primary, a relocation from the primary and one from the alternate bucket, the stash, RELOCATIONS, STASH and ALTERNATE_READS |
| overflow_count | a primary bucket whose overflow count goes through 1, 2 and 3, every key still found |
| scrubber_return | a key in its alternate bucket that the scrubber returns once its primary has a free slot |
| register_flush | a flush by CONTROL[0] with bound sessions and waiting queues: TIMEOUTS, SESSIONS and VIRTUAL_LOAD zero, QUEUES zero |
| rx_overrun | a tap stream stalled for 1.8 us, which the receive FIFO absorbs, and for 5 us, which cuts a frame: RX_OVERRUNS and BAD, the next frame whole |
| lane_buffer_full | maximum frames that fill the lane buffers while the SRAM domain is held, the sixth frame cut part way (FULL), and traffic afterwards |
| sram_hold_twice | two holds of the SRAM domain with 64-byte frames, and traffic afterwards |
| no_analyzer | every analyzer lost: frames discarded (NO_ANALYZER), a subscriber created with no analyzer, STATE through the hold time, one analyzer back in service with every session |
| gtpc_truncated | create session responses cut by their GTP length or IP length, with an element that overruns its bearer context and one that overruns the message |
| inflight_overflow | 64-byte G-PDUs of 48 unbound keys at line rate on every tap, faster than the pending queue manager logs them, so the lane buffers fill with frames answered pending and later frames are discarded (FULL), with bindings landing meanwhile and the other keys timing out |
| flushed_queue | a pending queue timed out by a flush and drained while the manager's flush walk runs, TIMEOUTS, and the key unbound after the flush while a new session takes handle 64 with generation 0 again |
| freed_session_reserved | a draining queue whose session is freed by its delete exchange while its records wait for egress room, every later record through reserved session `s[5:0]` (a strict expected failure) |
| active_set_full | 64 keys bound after waiting 400 us each, filling the active set of 64 queues on an analyzer without direct load, every record out of the box within its key's wait plus 205 us, DROPS, RECORD_DROPS, EARLY_TIMEOUTS and LOG_USED exact (C10) |
| full_table_churn | a full table and stash, then create and delete exchanges at the control rate with G-PDUs of both: every insert fails, sessions are allocated and none is freed, every counter against the model |
| delete_key_scrub | live and stale delete keys, and stale bound slots taken by new keys, in buckets that the scrubber reaches during the run, each raced against its scrubber visit at offsets from -3 to +3 us, SESSIONS_FREED |
| hit_move_home | two guests found in their alternate buckets, then moved home by lane lookups once their primaries have a free slot, one stale and one emptied by the scrubber, ALTERNATE_READS before and after |
| insert_guest_move | insert step 2 in a bucket of two guests, the first passed over because its primary is full and the second moved into a stale slot of its primary |
| insert_guest_drop | insert step 2 that drops a stale guest |
| guest_removal | a connection key in its alternate bucket removed by the delete exchange, and a stale guest cleared by the scrubber |
| two_relocations | an insert that needs insert step 5, RELOCATIONS 2 and STASH 0 |
| reset_during_bind | a create session request with four F-TEIDs cut by a core reset, then by a board reset, at 30 ns steps across the bind of its fourth F-TEID, each followed after the flush by a create session exchange: INSERTS 3, LOOKUPS 5 and one session, the response on the request's analyzer |
| link_loss_after_flush | 32 pending queues timing out and draining when a board reset comes, the flush with no frame, then analyzer 0 lost: REBIND_MOVES, SESSIONS_ALLOCATED and every SESSIONS zero |
| random_sram_power_up | power-up with arbitrary SRAM contents (about half the words with bad parity) and the full flush: PARITY_ERRORS 0, IRQ_STATUS[2] clear and status_led_n[3] dark through and after the flush |
| binding_at_timeout | 41 keys whose pending queues time out 48 us after an 8 us tick, each bound by a create session response that ends 47 to 51 us after that tick, in 0.1 us steps: every later frame of each key on its session's analyzer |
| records_before_flush | a pending queue of three records when CONTROL[0] is written, then two more frames of the key during the flush: the records leave first |
| flush_during_flush | after the flush that follows power-up (shortened), with no queue and no traffic, CONTROL[0] written, then written again 352 us before that table flush ends: one more full flush follows the running one, and CONTROL[0] reads 1 15.60 ms and 0 15.80 ms after the first write (the two end 15.73 ms after it); two full flushes, 800 s of wall time a variant alone and up to 870 s beside two other runs (`make test-top-long` only) |
| stash_return | two keys in the stash, room made by two delete exchanges, and both returned through the insert order at the scrubber's first stash check, 15.6 ms into the run, one to its primary and one to its alternate bucket, run by `make test-top-long` (outside CI) for its length |
| pending_store_full | 1518-byte pending frames at line rate on two taps for 16 ms, the log overflowing, RECORD_DROPS and EARLY_TIMEOUTS exact, every queue drained (`make test-top-long` only) |
| line_rate_64 | 64-byte bound G-PDUs at line rate on every tap for 2 ms after 100 us of warm-up, spread so that every analyzer is offered at most its line, no drop of any kind (`make test-top-long` only) |
| line_rate_1518 | the same with 1518-byte frames, then ten bound 1518-byte frames through an idle analyzer port within 40 us while the other taps run at line rate (`make test-top-long` only) |
| control_rate_with_user | 1518-byte pending frames at line rate on tap 0, binding messages at 150,000 a second and 64-byte bound frames filling the other taps, for 2 ms, no drop (`make test-top-long` only) |
| control_above_rate | the same with messages at twice the control rate, CONTROL_DROPS counted and no other drop (`make test-top-long` only) |
| rebind_full_length | a lost analyzer among some 600 sessions with 64-byte bound frames on every tap, SESSIONS zero within 1 ms of the loss (`make test-top-long` only) |
| pending_mix_64 | every tap at line rate with 64-byte frames for 2 ms after 100 us of warm-up, 1 Gb/s of them pending on keys bound 10 to 100 us after their first frame (about 30% of the keys with one frame), binding messages at 150,000 a second over all taps, bound frames in every other place: no drop of any kind, QUEUES and TIMEOUTS zero 200 us after the last message, every pending frame out within its key's longest wait plus 402 us; a strict expected failure in both variants, because the release falls behind the enqueues (`make test-top-long` only) |
| release_after_flush | uplink keys released by a create session response and downlink keys by a modify bearer request, then frames of the bound keys, at least 2 us apart; on the netlist after the flush that follows power-up (`make test-top-long` and `make test-top-netlist`) |

drain_race, imsi_sessions, release_during_link_loss, many_long_releases and
control_rate_full_length are in `cases_review.py`. A case marked expected to
fail is strict, so an unexpected pass fails the run, and its reason is
written beside the case.
pending_store_full runs on two taps, because four taps of pending 1518-byte
frames need more SRAM writes than the SRAM gives, and ingress drops are
allowed in it.
The release cases are in `cases_release.py` and take 15 s to 140 s each.

The cases from mdio_frames to gtpc_truncated are in `cases_coverage.py`,
those from inflight_overflow to delete_key_scrub in `cases_corner.py`, and
those from hit_move_home to stash_return in `cases_table.py`, reset_during_bind,
link_loss_after_flush and random_sram_power_up in `cases_reset.py`, and binding_at_timeout,
records_before_flush and flush_during_flush in `cases_order.py`.

## Table events

The keys of the table cases are placed in chosen buckets by inverting
`key_mix`, and each case names the table events that it is built to reach,
with the least count of each (`table_events`). After the run,
`tests/top/test_top.py` replays the engine-order trace that the checker wrote
through the model, with the table options of the checker's replay and a table
that counts these events, and fails the case when one falls short. The replay
must also give the same output as the checker's own, or the case fails.

| Event | Counted when |
|---|---|
| hit_move | a lookup moves a guest home |
| guest_move, guest_drop | insert step 2 moves a live guest home or drops a stale one |
| engine_guest_removal, scrubber_guest_clear | the engine or the scrubber empties a guest slot and the count of its primary falls |
| count_fall | any overflow count falls |
| primary_insert, alternate_insert, relocation, two_relocations, stash_insert | insert steps 1, 3, 4, 5 and 6 succeed, including steps taken by a stash return |
| guest_step | insert step 2 succeeds |
| scrubber_return, stash_return | the scrubber returns a guest home, or a stash entry leaves the stash |

`tests/top/runner.py` does not apply the check. After a run,
`tests/top/table_reach.py 4x4 hit_move_home` prints the events of the run
under `CHURN_OPTIONS`, the options that the checker replays, and applies the check with the
checker's options. With `--stimulus` it prints the events and shortfalls of
the stimulus in arrival order, without a run and without failing. `tests/top/test_table_reach.py` checks, without a
simulation, that every key lies in its chosen buckets, that each case reaches
its events in arrival order with `CHURN_OPTIONS`, and that the check fails
when one key of each case is moved so that the case no longer reaches them.

## Stimulus

One command a line. Times are in ns, from power-up before the `G` line and
from the `G` line after it. `D`, `F` and `B` lines are read before the run
starts, and the other commands run in file order, each waiting for its time.

| Line | Meaning |
|---|---|
| `D t port ppm` | receive clock of a port (or the reference oscillator for port -1) offset by ppm |
| `F t port hex`, `B t port hex` | frame from the PHY at time t, good FCS or inverted FCS |
| `N t port hex` | frame sent as soon as the commands before it have run |
| `W t address data`, `R t address` | SPI register write and read (hexadecimal) |
| `P t address mask value limit` | read until the masked value matches, up to the time limit |
| `H t domain R/W address data` | SPI access held before its decoding bit until the domain leaves reset |
| `O t domain`, `Y t domain limit` | mark a domain reset, then wait until it has ended |
| `L t port level`, `C t port running`, `Z t level` | PHY link, receive clock, board reset |
| `G t` | start the timed frames and the time base |
| `K t even odd mix` | fill the table half of the SRAM and the stash (see Full table) |
| `SRAM t seed` | fill the whole SRAM with random words, about half with bad parity |
| `I t quiet limit` | wait until every port has been idle for the quiet time |
| `INT t port level` | PHY interrupt pin of a port (`phy_int_n`) |
| `STALL t tap ns` | hold a tap's stream between its receive FIFO and its lane, both sides, for the given time (RTL only) |
| `J t label pin` | sample an output pin: `host_irq_n`, `phy_reset_n`, `mdc`, `status_led_n` or `port_led_n` |
| `M t label`, `E t` | label for the next read, end of the run |

Domains are `core`, `sram`, `tx`, `base` and `rx0` to `rx7`.

## Log

| Line | Meaning |
|---|---|
| `A ns cycle lane frame` | the table engine accepted a request |
| `Q ns cycle tap status hex` | a frame left the receive FIFO of a tap |
| `U ns cycle lane` | a lane dropped a frame at ingress (FULL) |
| `S start end port cut hex` | a PHY sent a frame to a tap or analyzer port |
| `T start end port hex` | a frame left an analyzer port, preamble, SFD and FCS checked |
| `TXCUT start end port`, `TX_ERROR ns port reason` | a frame ended by TX_ER, a transmit check that failed |
| `W ns cycle address data` | a register write on the register bus |
| `V ns cycle analyzer bytes` | a frame at the core transmit boundary of an analyzer whose words span a transmit reset |
| `K ns cycle table_full` | the table fill took place |
| `MDIO ns side R/W phy register data` | a whole MDIO frame on the left (0) or right (1) bus, data as on the line |
| `MDIO_ERROR ns side timing/frame reason` | an MDC or setup and hold fault, or a frame that is not a clause 22 read or write |
| `J ns cycle label pin value`, `INT ns cycle port level` | results of the commands above |
| `RST ns cycle domain level` | a domain reset changed (0 core, 1 SRAM, 2 transmit, 3 base, 8 + p receive) |
| `R`, `P`, `H`, `Y`, `I`, `L`, `C`, `Z`, `G`, `M`, `X`, `E` | results of the commands above, `X` for testbench notes |

`cycle` counts core clocks from the first release of the core reset, which is
the model's time. A core reset starts a new model segment whose `start` is
the cycle of its release.

## Checks

A case fails on any of these:

* a frame sent on a tap that never reaches its lane, or reaches it twice, or
  a good frame at a lane that no PHY sent;
* an ingress drop that the case does not provoke;
* for each analyzer, a frame the model sends that is missing, or a frame that
  the model does not send;
* a different order of the frames of one key from one tap, of the frames of
  one key from two taps whose last bytes are more than 21 us apart, or of the
  direct and fallback frames of one tap;
* any counter that differs from the model at the end, except the analyzer
  DROPS, LOG_USED, RECORD_DROPS and EARLY_TIMEOUTS unless the case makes them
  exact, and the counters that a case leaves free (`loose`) with its reason;
* a case defect, when the model's own answer lacks what the case is built to
  show (a frame on every analyzer, a frame by a given path, a counter that
  must not stay at zero, or a set of frames of one subscriber that must all
  go to one analyzer).
* a group of frames that does not leave one analyzer port, or not in the
  order that the case gives (`together`), and a frame whose analyzer the
  case leaves free (`either_analyzer`) that leaves another analyzer, leaves
  twice, or leaves out of arrival order against the free frames of its tap;
* a labelled read with the wrong value, or a latency above its limit;
* a TX_ERROR line, or a frame cut by TX_ER outside a core reset;
* an MDIO frame on either bus that the case does not list, in its order, or
  an `MDIO_ERROR` line;
* a labelled pin sample with the wrong value;
* a poll or reset wait that times out, a simulation without its E line, a
  nonzero exit, or a run longer than 900 s.

Reset cases may lose frames that reach their tap within a window around the
reset, and a transmit or board reset may end the frame on the line short.
A frame that is delivered must still be the right frame on the right port.

The model leaves the transmit reset out. A frame that is partly across the
core transmit boundary when the transmit domain enters reset is discarded by
the shell, and counts in its analyzer's TX_FRAMES and TX_BYTES but not in its
port's, so the checker takes each `V` frame off the model's port counters.

## Management interface

Each PHY model answers clause 22 frames on its side's bus (ports 0 to 3 on
the left, 4 to 7 on the right) at PHY address `port % 4 + 1`. Its 32
registers start at `0x4000 | port << 8 | register`, and a write changes
them. A read is answered with the line released in the first turnaround bit,
a 0 in the second and the data after it, each driven 300 ns after the rising
edge of MDC, which is the latest that IEEE 802.3 allows. No PHY answers at
any other address, so the pull-up reads 0xFFFF there.

A monitor on each bus logs every frame, which ends 1 us after its last MDC
edge. It reports as timing faults an MDC period under 400 ns, a high or low
time under 160 ns, and an MDIO change within 10 ns of a rising MDC edge. It
reports as frame faults a frame of other than 64 MDC cycles, a frame without
32 preamble bits and start, a write whose turnaround is not 10, another
opcode, MDC left high, and a master that drives MDIO in the turnaround or
data of a read (RTL only). A case that sets `mdc_timing` off leaves the
timing faults to another case.

## Full table

The `K` command writes every slot of the table half of the SRAM, and every
stash entry, with a fallback slot (state 1, reserved session 0, idle count 0)
of one tag that no case key has. Such a slot is live and never free for an
insert, so every lookup of a case key misses and every insert fails. The
checker applies the same fill to the model's table at the cycle of the `K`
line. The model traces that the checker writes then hold `fill` records,
which `run_model.py` does not read.

## Netlist and four-state runs

`make test-top-netlist VARIANT=4x4` synthesizes `npb_top` with
`sim/top/netlist.tcl` (read_slang, synth_ecp5 without I/O pads, write_verilog)
into `$(BUILD)/top/netlist/<variant>/`, builds the testbench with `NETLIST`
defined around the mapped netlist, the ECP5 cell models that yosys installs
(`cells_sim.v`, and `simcells.v` for the pad tristates, both read where they
lie) and the models of `sim/ecp5`, and runs flow_hash and
release_after_flush through the same checker.
The netlist has no engine port, lane or reset net to watch, so the testbench
logs only the PHY, SPI and analyzer ports, and the checker gives the model
the frames in arrival order, with the flush that follows power-up in full.
A netlist case must therefore keep its frames far enough apart that the
arrival order is the engine's order, and must send GTP frames only after the
flush, which ends 8.23 ms after the core leaves reset. release_after_flush
starts its traffic 8.6 ms after the start of the case on the netlist.
Synthesis takes about 5 min, the build about 9 min and 3.6 GB, flow_hash
about 90 s and release_after_flush 19 to 22 min. The build is made again
whenever its command line changes, including the spelling of
`NPB_TOP_BUILD`, so the netlist should be run through make only.

The installed `cells_sim.v` declares the block RAM (DP16KD) and the
multiplier (MULT18X18D) as black boxes. `sim/ecp5/DP16KD.sv` models the
block RAM at every width (36 bits as a simple dual port), with the output
registers bypassed and initial contents for 9 bits and wider. A read of a
byte that the other port writes at the same clock edge is undefined in the
device, so the model returns the inverse of the old word for it until the
port's next read. `sim/ecp5/MULT18X18D.sv` models the multiplier without
registers, with its inputs from the A, B and C pins. Anything else stops the
simulation. `make test-dp16kd`, which the netlist run needs first, checks the
block RAM against an array of words on both ports at every width, with port
B disabled in one cycle in four and one read in eight meeting a write of
port A, and the multiplier on 5,000 random products. It then runs the test
with expectations that ignore the byte enables, the reads that meet a write,
and the operand signs, each of which must fail.

`make test-top-xcheck VARIANT=4x4` builds `sim/top/tb_xcheck.sv` around the
RTL with Icarus (`iverilog -g2012`), releases the board reset after 2 us,
waits 40 us, and samples the outputs every 0.5 ns for 5 us and during two SPI
reads of ID. It fails on any X or Z on these pins, or if the second read does
not return ID:

| Pins | Checked |
|---|---|
| `rgmii_txc`, `rgmii_tx_ctl`, `phy_reset_n`, `mdc`, `mdio`, `port_led_n`, `status_led_n`, `host_irq_n` | always |
| `sram_clk`, `sram_ce_n`, `sram_we_n`, `sram_adv_ld`, `sram_oe_n`, `sram_cen_n`, `sram_zz`, `sram_bw_n` | always |
| `rgmii_txd` of a port | while its `rgmii_tx_ctl` is high |
| `sram_address` | while `sram_ce_n` is low |
| `spi_miso` | while `spi_cs_n` is low, in the first transfer only on its 32 data bits |
| `sram_dq` | never (a bidirectional data bus) |

`mdio` is pulled up in the testbench, so Z reads 1 there. The SPI shift
registers are cleared by a rising chip select and otherwise hold their
configuration value, which a four-state simulation does not have. The first
transfer after power-up is therefore not decoded, and `spi_miso` is unknown
on its command bits. The run reports that count as a note. Each pin group is
tested on its own, because Icarus 13 can report an unknown for a known
concatenation wider than 32 bits.

`make test-top-xcheck-fault` repeats the run with a copy of
`rtl/shell/shell_status.sv` whose port LED counters have no reset, and passes
only if the run fails on `port_led_n`.

## Line coverage

`make coverage` builds the testbench of both variants with
`--coverage-line` into `$(BUILD)/coverage/top` (`NPB_TOP_COVERAGE=1`), runs
every case of `make test-top-all` in both, merges their data files with
`verilator_coverage` and writes `coverage.md` there: lines and lines hit per
RTL file, the total, and the line numbers without a hit. The testbench and the
models of `sim/` are left out of the figure, and a package counts only for
the lines of its functions. A case that
fails its checks still counts, but a simulation that does not finish, exits
with an error or leaves no `coverage.dat` fails the target. `NPB_TOP_JOBS`
sets how many simulations run at once (3 by default).

## Fast flush

The fast flush (`+fast_flush`) clears the session map and the table half of
the SRAM when a table flush starts and moves the flush to its last word, and
the model's table flush then takes no time. The contents after the flush are
the same, but the table flush time itself is not simulated. The queue drain
before it runs in full. Its end depends on release timing that the model does
not follow to the clock, so the testbench logs it (`X` line
`queues_drained`) and the checker hands it to the model, which clears its
table there. The pending queue manager's queue clear after reset and its
flush walk would take 0.5 ms and about 3.5 ms, so the fast flush moves the
clear to its end and the walk to its last queue (the table flush does not end
before the clear and the walk have). The testbench stops with an error if a queue is opened
while the manager clears or walks a flush. A case sends no GTP frame until
CONTROL[0] reads 0.

A case that sets `fast_flush` to `"reset"` runs with `+fast_flush_once`, which
shortens only the flush and the queue clear after power-up. A flush by CONTROL[0] then takes its
full 7.86 ms in the design and in the model.
