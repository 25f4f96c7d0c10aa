# Top-level testbench, first runs

`make test-top-all` builds `npb_top` with its PLL, I/O-cell and SRAM models
under Verilator 5.046 for both variants and runs 25 cases on each, one pytest
test per case and variant. Every case offsets the reference oscillator and
each of the eight receive clocks by its own seeded ppm within 100 ppm. The
engine's acceptance order is replayed through the reference model, and the
frames on every analyzer port and the counters read over SPI at the end are
compared with the model's. Every case runs with the fast flush described in
the testbench (`+fast_flush`).

## Results on the checkout

```
44 failed, 6 xfailed in 569.00s (0:09:29)
real    9m29.942s
```

Every case fails on the same first mismatch. The analyzers are not in
service after reset, so the engine answers every frame discard:

```
segment 0 analyzer 0: frame length_limits.1.0 expected and not sent
register 0x0101: model 11, read 5
```

STATE reads 0x5 (link up, in hold time) for 2,000 us after the core leaves
reset, although every `phy_link` has been high since power-up. The shell
clears its synchronized link register on the core reset, so `analyzer_link`
is low on the first clock after the reset, which is the clock on which the
health monitor samples it. The monitor then sees the link rise 10 us later
and starts the hold time. The six pending cases are expected to fail (strict
xfail) because the core has no pending queue manager yet.

## Results with the link register fixed

To see past the first failure, the same tests were run on a scratch copy of
the tree in which the shell's link synchronizer is not reset and the link
register follows it during the core reset. That copy is not committed.

```
44 failed, 6 xfailed in 326.25s (0:05:26)
```

Every case then still fails on STATE[3] (in service), which the register map
has gained and the RTL does not drive (model 11, read 3). Apart from that
register the results are:

| Case | 4x4 | 2x6 | First other mismatch |
|---|---|---|---|
| length_limits | pass | pass | |
| bad_frames | pass | pass | |
| flow_hash | pass | pass | |
| gtpu_bound | pass | pass | |
| gtpc_session | pass | pass | |
| control_then_user_later | pass | pass | |
| control_burst | fail | fail | lane 0 dropped frame control_burst.0.9 at ingress at 43,017 ns (FULL) |
| two_taps_one_key | pass | pass | |
| busy_egress | pass | pass | |
| pdn_connections | pass | pass | |
| weights | fail | fail | analyzer 1 STATE: model 0x9, read 0x3 (a disabled analyzer reads live) |
| gpdu_fragments | pass | pass | |
| lane_backpressure | pass | pass | |
| r10_burst | pass | pass | bound frame out 26,001 ns (4x4) and 26,023 ns (2x6) after it arrived |
| link_loss | pass | pass | SESSIONS of the lost analyzer 0 at 1.01 ms after the loss. STATE after recovery 0x13, model 0x1B |
| reset_core | pass | pass | |
| reset_sram | pass | pass | |
| reset_tx | fail | fail | analyzer port 3 sent a frame that no tap sent (8 stale bytes ahead of a whole frame) |
| reset_rx | pass | pass | |
| rxc_stop | pass | pass | |
| reset_board | pass | pass | first SPI word read ID as 0x4E504231 |
| first_spi_word | pass | pass | |
| user_before_control | xfail | xfail | pending frames leave by fallback at once |
| user_between_control | xfail | xfail | as above |
| control_long_after_user | xfail | xfail | as above, PENDING_TIMEOUT reads 0 |

In control_burst the engine takes a create session request or response
about 230 core clocks after the previous one, so a lane that receives
messages 1 to 3 us apart holds a request and a finished parse and drops the
next message at ingress. The other session cases space their messages 5 us
apart. After a transmit reset every analyzer port sends the bytes
`02 00 00 00 00 02 02 00` ahead of its first frame, with a good FCS over the
spliced frame. Port TX_FRAMES also reads one less than the model after that
reset (0x0225: model 63, read 62). The specification now counts in the port
only frames written whole into the transmit FIFO, so that difference is the
model's to remove.

## Time

| Run | Load average, 15 cores | `make test-top-all` | Simulation wall time, sum of cases |
|---|---|---|---|
| checkout, 22 cases, first run | 26 | 11 min 13 s | 994 s |
| checkout, 22 cases | 15 to 18 | 7 min 3 s | 890 s |
| checkout, 25 cases | 25 to 32 | 9 min 30 s | 1,028 s |
| link register fixed, 22 cases | 9 to 15 | 5 min 37 s | 838 s |
| link register fixed, 25 cases | 15 | 5 min 27 s | 971 s |

The two Verilator builds take 22 s to 26 s each and are cached by the content of
their inputs. Three simulations run side by side. The longest case is
link_loss (71 s to 88 s), which needs a rebind pass and a hold time of
1,000 us. The register dump at the end of each case (152 registers in either
variant) takes about 0.45 ms of simulated time, about 10 s of each case.

## The checker fails on a wrong expectation

`make test-top-checker` runs eleven checks of the checker on a log that is
built from the model's own answer for gtpc_session. The perfect log passes.
A corrupted frame, a missing or duplicated frame, two frames swapped within
a flow, a counter off by one, a missing E line, a TX_ERROR line, an
unparsed line, an unexpected ingress drop and a corrupted expected frame
each fail.

The same was shown on a real log. The expected data of frame
gtpc_session.4.2 was changed in its last byte and the log of the run with the
link register fixed was judged again:

```
as run: 4 problems, 61 expected frames, 61 observed
expected frame gtpc_session.4.2 corrupted in its last byte: 19 problems
   new: port 4 sent a frame the case does not have
   new: tap 2: a good frame at the lane matches nothing sent on that tap
   new: analyzer port 3 sent a frame that no tap sent
   new: register 0x0114: model 11, read 12
```

## Not checked

The fast flush replaces the 524,288-cycle table flush and the session map
flush after every core reset by clearing both memories from the testbench,
so the flush time itself and steering during a flush are not simulated.
A full table, a full pending store, pending timeouts with a bound queue, the
link flap during a rebind pass, three analyzers lost in turn, bearer and
idle-mode messages, lookups of stale sessions during the pass and control
messages above the control rate have no case yet. Line coverage was not
measured.

# Second round: the remaining cases, the netlist and the four-state run

## Changes

The checker now replays each segment through the model's own `Model` class
rather than `run_model.py`, so that the testbench's table fill can be applied
to the model at the cycle on which it happened. Segments keep the `start`
cycle of their core reset and the `flush` setting described in the
testbench README. The port TX_FRAMES and TX_BYTES after a transmit reset now
follow the specification: the testbench logs every frame whose words cross
the core transmit boundary across the reset (`V`), and the checker takes
exactly those frames off the model's port counters. In reset_tx that was one
frame in 4x4 and none in 2x6, and both variants pass.

Eight cases were added, each in both variants: full_table, pending_timeouts,
link_flap, three_losses, stale_lookups, bearer_idle, control_rate and
weight_live. A ninth, pending_store_full, needs 8 ms (4x4) to 16 ms (2x6) of
line rate to overflow the log and runs only under `make test-top-long`. It
was checked against the model alone (2,540 frames released after a timeout,
RECORD_DROPS not zero) and was not simulated. Before simulation, the
stimulus of each new case was run through the model alone in arrival order,
to see that the model gives what the case is built to show.

Each session now simulates from a private copy of its binary and locks each
case directory. During the first measurement other engineers' RTL edits
rebuilt the shared binary between cases, which mixed two designs in one
result and added a 40 s build to many cases.

## Results on the checkout of 17:29

```
2 failed, 56 passed, 8 xfailed in 514.20s (0:08:34)
real    8m34.846s
```

| Case | 4x4 | 2x6 |
|---|---|---|
| length_limits, bad_frames, flow_hash, gtpu_bound, gtpc_session | pass | pass |
| control_then_user_later, control_burst, two_taps_one_key, busy_egress | pass | pass |
| pdn_connections, weights, gpdu_fragments, lane_backpressure, r10_burst | pass | pass |
| link_loss, reset_core, reset_sram, reset_tx, reset_rx, rxc_stop | pass | pass |
| reset_board, first_spi_word | pass | pass |
| link_flap, three_losses, stale_lookups, bearer_idle, control_rate, weight_live | pass | pass |
| full_table | fail | fail |
| user_before_control, user_between_control, control_long_after_user, pending_timeouts | xfail | xfail |

full_table fails on one counter. Every frame agrees with the model,
including the G-PDUs that go by fallback, but INSERT_FAILS does not:

```
register 0x0403: model 51, read 27        (4x4)
register 0x0403: model 81, read 45        (2x6)
```

The G-PDUs of unknown keys account for 24 (36) failed inserts in both. The
rest are the IMSI, F-TEID, header and connection keys of each create session
request and response, nine keys a subscriber, each of which the
specification counts when its insert fails. The RTL counts about one a
subscriber. The four pending cases fail as expected because the core has no
pending queue manager yet (strict xfail).

## Time

| Run | Load average, 15 cores | Wall time | Simulation wall time, sum of cases |
|---|---|---|---|
| 33 cases a variant, before the changes below | 5 to 8 | 12 min 37 s | 1,795 s |
| 33 cases a variant, with the changes below | 8 to 13 | 8 min 35 s | 1,229 s |

The changes were C++ of the fast path at -O2 instead of -Os (about a fifth
faster, builds 45 s instead of 27 s), a link_loss that recovers while the
loss is still being read, and link_flap and stale_lookups that end once the
rebind pass is over. The longest cases are link_loss (46 s) and three_losses
(36 s). Another session's run of the same suite shared the machine during
the second measurement.

## Netlist and four-state runs

`make top-netlist VARIANT=4x4` synthesizes the whole design in 3 min 47 s
to 4 min 35 s (checkout of 17:42: 39,375 LUT4, 30,486 TRELLIS_FF, 132
DP16KD, without the pending queue manager). Verilator takes no tristate
inside a TRELLIS_IO at a top-level port, so the netlist is written without
`-iopad`, and the pad tristates stay `$_TBUF_` cells, which take the model in
yosys's `simcells.v`.

The netlist testbench builds and runs, and flow_hash fails on it. Verilator
needs 538 s and 3.6 GB to build it (160 C++ files, compiled at -O0 and -O1),
and the case then runs 728 us of simulated time in 74 s. The core leaves
reset, every analyzer reads STATE 0xB and the analyzers count the frames they
send (analyzer 0 TX_BYTES 15,712), but every analyzer port holds TX_ER from
its first frame on, so the PHY models receive no frame:

```
port 2: frame cut by TX_ER at 27472 ns outside a core reset
TXCUT 27472 53142 2
TXCUT 37607 256482 6
segment 0 analyzer 0: frame flow_hash.0.0 expected and not sent
```

The cause is not known yet. The same case passes on the RTL with the same
DDR output model, so a zero-delay race between the mapped flip-flops and the
`ODDRX1F` model of `sim/ecp5`, or a mapping fault in the transmit path, are
the first suspects. Two earlier attempts failed in Verilator, first on the
TRELLIS_IO cells (input ports driven through their inout pads, then
"tristate in top-level IO"), then on the unresolved `$_TBUF_` cells.

Icarus 13 cannot compile the design, so `make test-top-xcheck` fails at
compile time. It rejects named assignment patterns (`'{name: value}`) in
table_engine, egress_queue, rx_fifo, pending_copy and pending_manager,
`inside` in table_engine, and a `ref` task argument in the PLL model.

## Not checked

pending_store_full was not simulated. The netlist smoke test was run on 4x4
only, and the four-state run never ran. Line coverage was not measured. The
flush time and steering during a flush are still not simulated in the RTL
cases.
