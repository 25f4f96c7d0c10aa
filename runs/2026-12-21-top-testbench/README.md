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
