# Release checks of 7574154

These checks were run on the tree of commit 7574154 with the test files of
this record added: the cases `pending_mix_64` and `release_after_flush` in
`tests/top/cases_release.py`, the block RAM model change and the multiplier
model in `sim/ecp5`, their test in `sim/top/tb_dp16kd.sv`, and the netlist
and block RAM targets of `mk/top.mk`. No RTL file was changed. The tools were
Verilator 5.046, Yosys 0.69 with read_slang, and Icarus Verilog 13.0. The
machine was shared with other jobs, and every run used at most three cores.

## 64-byte pending mix

`pending_mix_64` is built from the worst mixes of the Budgets chapter. In the
4x4 variant every tap runs at line rate with 64-byte frames, 1 Gb/s of them
(1,488,095 frames a second over the box) pending, and binding messages at
the control rate of 150,000 a second go over all four taps in turn. The 2x6
variant carries the same pending rate and message rate on its two taps.
Every other place on a tap holds a bound 64-byte frame, given to whichever
analyzer has been offered the fewest bytes, so that no analyzer is offered
more than its line.

Each new subscriber sends a create session request and response and a
modify bearer request and response. The response binds an S1-U and an S5-U
uplink key, and the request, with two bearer contexts, binds two downlink
keys, so 150,000 user keys are bound a second. A key opens its queue 10 to
100 us before its binding message (uniform), and its last frame reaches the
tap at least 5 us before that message. About 30% of the keys have one
frame, and the others share the remaining pending frames at random. Traffic
runs 2 ms after 100 us of warm-up, following 430 us for the token bucket to
refill after the attach of the bound subscribers.

The case passes when every frame leaves in the model's order with no frame
missing, no drop counter is above zero (lane FULL, RX_OVERRUNS, analyzer
DROPS, RECORD_DROPS, EARLY_TIMEOUTS, CONTROL_DROPS), DROPS, RECORD_DROPS,
EARLY_TIMEOUTS and LOG_USED equal the model's, QUEUES and TIMEOUTS read zero
200 us after the last message and the last counter sample, and every pending
frame leaves the box within its key's longest wait plus 402 us (502 us
in all), which is the record lifetime of the Budgets chapter. QUEUES and
LOG_USED are read every 100 us.

```
tests/top/runner.py --jobs 2 4x4 pending_mix_64
tests/top/runner.py 2x6 pending_mix_64
```

| Figure | 4x4 | 2x6 |
|---|---|---|
| frames | 12,715 | 6,334 |
| pending frames (ENQUEUED, RELEASED) | 3,200 | 3,200 |
| queues opened, with one frame, most frames a queue | 330, 97, 36 | 333, 112, 37 |
| binding messages in the window | 300 (150,000 a second) | 300 |
| frames received in the window | 11,778 | 5,827 |
| ENQUEUED in the window | 2,976 (1.488M a second) | 2,976 |
| RELEASED in the window | 1,945 (0.97M a second) | 2,020 (1.01M a second) |
| QUEUES, LOG_USED at the window end (peak) | 119, 16,220 pairs | 113, 15,570 pairs |
| QUEUES at the check, 200 us after the last message | 55 | 48 |
| last released frame after the last pending frame | 633 us | 592 us |
| drops of any kind | 0 | 0 |
| frames out of model order | 0 | 0 |
| simulated, wall time | 4.05 ms, 100 s | 4.17 ms, 89 s |
| result | fail | fail |

```
pending_mix_64 4x4: FAIL (100 s, 12715 frames)
  read 'queues_at_end' of 0x0500 at 3323778 ns gave 0x00000037, expected 0x00000000 under mask 0xffffffff
pending_mix_64 2x6: FAIL (89 s, 6334 frames)
  read 'queues_at_end' of 0x0500 at 3478098 ns gave 0x00000030, expected 0x00000000 under mask 0xffffffff
```

These two runs were made before the lifetime bound was added to the case,
and the case is now a strict expected failure in both variants with that
reason. Through pytest, as `make test-top-long` runs it, with the bound in
place, started at 03:14 UTC:

```
NPB_TOP_JOBS=3 python3 -m pytest -q -p no:cacheprovider tests/top/test_top_long.py -k "pending_mix_64 or release_after_flush"
2 passed, 12 deselected, 2 xfailed in 162.78s (0:02:42)
frame pending_mix_64.1.1002 left 502705 ns after it arrived, limit 502000 ns
```

2,153 (4x4) and 1,977 (2x6) of the 3,200 pending frames left later than
502 us, the latest after 791.1 and 730.1 us, and the runs took 88 s and 86 s.
The delay of the released frames from the tap to the analyzer port, taken
from the same logs, grows through the window in both variants:

| Arrival after the first frame | 4x4 median, longest | 2x6 median, longest |
|---|---|---|
| 800 to 1,000 us | 145 us, 214 us | 78 us, 95 us |
| 1,200 to 1,400 us | 404 us, 481 us | 268 us, 326 us |
| 1,600 to 1,800 us | 600 us, 656 us | 479 us, 518 us |
| 2,000 to 2,200 us | 770 us, 791 us | 632 us, 669 us |

No frame was dropped and every frame left in the model's order, and the
final register dump, taken once every port was quiet, agrees with the model
(QUEUES and LOG_USED zero). The failure is the release rate. Enqueues keep
pace with the 1,488,095 pending frames a second, but releases reach only
about two thirds of that, so the log, QUEUES and the delay of every released
frame grow for as long as the mix runs. LOG_USED grew by about 7,000 pairs a
millisecond in both variants, so the log of 479,232 pairs would fill after
about 65 ms of the mix.

The 2x6 variant has six analyzers for two taps, and its analyzer ports were
busy 25% to 30% of the window, so egress room does not limit the release. A
scratch copy of the testbench with counters on the pending queue manager's
lock and on the SRAM pins was run on the stimulus of each variant (the copy
is not kept). Over the 2 ms window (180,006 and 180,001 core clocks):

| Lock owner | 4x4 clocks | 4x4 per frame | 2x6 clocks | 2x6 per frame |
|---|---|---|---|---|
| release machine | 91,771 (51.0%) | 47.2 a released record | 90,946 (50.5%) | 45.0 |
| enqueue machine | 50,917 (28.3%) | 17.1 an enqueue | 50,310 (27.9%) | 16.9 |
| queue walk | 37,183 (20.7%) | | 38,555 (21.4%) | |
| none | 135 (0.1%) | | 190 (0.1%) | |

In 4x4 the release machine waited for the lock in 79,082 clocks and the walk
in 142,823. The SRAM pins were busy in 59.7% (4x4) and 51.7% (2x6) of the
SRAM clocks, and the pending queue manager's SRAM requests waited for the
controller in 9,636 and 4,735 core clocks, so the SRAM is not the limit. The
lock is. A released 64-byte record holds it for 45 to 47 clocks and an
enqueue for 17, so one frame in and out needs 62 to 64 clocks of the lock,
and about 76 with the walk's share, against 60.5 core clocks a frame at
1 Gb/s. The unit testbench's rate test measures the enqueues (43.6 clocks
each) and the releases (45.3) one after the other, never at once, so it
cannot show this.

## Netlist runs

`make test-top-netlist` could not build at 7574154. Synthesis maps part of
the session map's hash index into 1 (4x4) and 3 (2x6) MULT18X18D, and the
cell models that yosys installs declare the multiplier only as a black box:

```
%Error-MODMISSING: .../build/top/netlist/4x4/npb_top_netlist.v:206496:3: Cannot find file containing module: 'MULT18X18D'
```

`sim/ecp5/MULT18X18D.sv` now models the multiplier without registers, the
only mode in either netlist (A from the map's pipeline, B tied to 3 or 5,
both unsigned). A register of any kind, or a shift input, stops the
simulation.

The netlist run was limited to flow_hash by the checker, not by the block
RAM model. The netlist has no engine port to watch, so the model takes the
frames in arrival order, and the netlist runs the flush that follows
power-up in full (8.23 ms), during which GTP frames bind nothing. The new
case `release_after_flush` therefore starts its traffic 8.6 ms after the
start of the case, reads CONTROL[0] as 0 100 us before, and keeps every two
frames at least 2 us apart. It opens pending queues for four (4x4) or six
(2x6) uplink keys of three frames each and as many downlink keys, binds them
with create session and modify bearer exchanges, and sends later frames of
the bound keys. In the RTL it runs 20 us after the start.

The block RAM model was exact for the modes in the netlists except in one
place. The modes, from the DP16KD instances of the two netlists, are:

| Widths | Use | 4x4 | 2x6 |
|---|---|---|---|
| 9 and 9 | port A writes, port B reads, both clock enables tied high | 88 | 88 |
| 18 and 18 | port A writes through two byte enables, port B reads with a clock enable | 64 | 80 |
| 36 and 36 | port A writes through four byte enables (WEA tied high), port B reads with a clock enable | 6 | 8 |
| 36 and 36 | the same with port B always enabled | 9 | 9 |

Every instance has WRITEMODE READBEFOREWRITE (36 bits, NORMAL), RESETMODE
ASYNC with both reset pins tied low, no initial contents, no chip select
decode and no clock inversion. The test of the model (`make test-dp16kd`)
kept port B always enabled, which 70 (4x4) and 88 (2x6) instances do not,
and never let a read meet a write of the same word.

A read of a word that the other port writes at the same clock edge is
undefined in the device. The DP16KD description of yosys gives no behaviour
for it, so synthesis builds a bypass of its own where the RTL needs a defined
read. A 512 x 36 memory written and read in one process, without
`no_rw_check`, synthesized to one DP16KD with 196 flip-flops and 266 LUT4
beside it. Where the RTL sets `no_rw_check` (the lane buffers, the session
store, the pending queue manager's queue states, active set and head store,
and the SRAM port journal) synthesis adds nothing. The model returned the old
word, as the RTL simulation does, so a design that relied on the old word in
such a memory passed the netlist run and would fail in the device. The model
now returns the inverse of the old word on such a read, until the port's next
read, when both ports share a clock edge. The test now disables port B in one
cycle in four and lets one read in eight meet a write of port A, and the
multiplier is checked on 5,000 random products with random operand signs. The
earlier model fails the new test:

```
width 2 port B word 1466: 0, expected 3
width 9 port B word 710: 000, expected 1ff
width 36 port B word 10: 000000000, expected fffffffff
```

`make test-dp16kd` passes, and each of its three wrong expectations fails
(34,797, 7,301 and 2,149 differences for the byte enables, the collisions
and the operand signs).

```
make top-netlist VARIANT=4x4
make top-netlist VARIANT=2x6
make test-top-netlist VARIANT=4x4
make test-top-netlist VARIANT=2x6
```

| Figure | 4x4 | 2x6 |
|---|---|---|
| synthesis | 5 min 4 s | 4 min 18 s |
| LUT4, TRELLIS_FF, DP16KD, MULT18X18D | 45,406, 37,192, 167, 1 | 41,450, 32,622, 185, 3 |
| Verilator build | 584 s | 568 s |
| flow_hash | pass, 492 frames, 756 us simulated, 94 s | pass, 246 frames, 707 us, 93 s |
| release_after_flush | pass, 40 frames (16 released from pending queues), 9.27 ms, 1,579 s | pass, 60 frames (24 released), 9.33 ms, 1,342 s |

```
flow_hash 4x4: pass (94 s, 492 frames)
release_after_flush 4x4: pass (1579 s, 40 frames)
2 cases, 0 failed, 2257 s
flow_hash 2x6: pass (93 s, 246 frames)
release_after_flush 2x6: pass (1342 s, 60 frames)
2 cases, 0 failed, 2003 s
```

These runs started at 03:21 (4x4) and 03:35 UTC (2x6) on the final models.
The 4x4 simulation was held for about 5 minutes of its wall time while the
2x6 netlist compiled, to stay within three cores. An earlier pair of runs on
the block RAM model before its reset and write-through paths forgot a
collision (paths that neither netlist uses) also passed both cases, in 88 s
and 1,344 s (4x4) and 83 s and 1,113 s (2x6). In both variants CONTROL[0]
read 0 at 8.53 ms (flush over), every frame of the model was sent in its
order, the model's frames included the release path, QUEUES read 0 at the
end, and the register dump agreed with the model. The same case passes on the
RTL in 16 s. To see the netlist judgement fail, the 4x4 log was judged again
with the two first released records of one key swapped on the analyzer port:

```
segment 0 analyzer 0: order differs for key ((167903233, 204508), 1): expected release_after_flush.1.0 where release_after_flush.1.1 was sent
```

## Line coverage

```
make coverage
```

The run started at 02:51 UTC and took 20 min 10 s with three simulations at
once. Both variants were built from the same sources (digest `fc8d7876…`),
every one of the 58 CI cases ran in both, and none was left without coverage
data. freed_session_reserved failed its checks in both variants, as the
strict expected failure of known issue 7 does, and its data count.

```
58 cases, 0 without coverage data, 562 s      (4x4)
58 cases, 0 without coverage data, 565 s      (2x6)
| total | 5933 | 5436 | 91.6 % |
release figure 90 %: met
```

| File | Lines | Hit | Coverage |
|---|---|---|---|
| rtl/core/core_reset_leaf.sv | 2 | 2 | 100.0 % |
| rtl/core/egress_crossbar.sv | 124 | 124 | 100.0 % |
| rtl/core/egress_queue.sv | 111 | 111 | 100.0 % |
| rtl/core/fragment_table.sv | 21 | 21 | 100.0 % |
| rtl/core/health_monitor.sv | 90 | 90 | 100.0 % |
| rtl/core/lane_buffer.sv | 8 | 8 | 100.0 % |
| rtl/core/lane_parser.sv | 526 | 510 | 97.0 % |
| rtl/core/lane_top.sv | 205 | 201 | 98.0 % |
| rtl/core/npb_core.sv | 9 | 9 | 100.0 % |
| rtl/core/pending_copy.sv | 67 | 67 | 100.0 % |
| rtl/core/pending_manager.sv | 1712 | 1515 | 88.5 % |
| rtl/core/pending_sram_port.sv | 85 | 75 | 88.2 % |
| rtl/core/scrubber.sv | 176 | 149 | 84.7 % |
| rtl/core/session_map.sv | 320 | 296 | 92.5 % |
| rtl/core/session_store.sv | 18 | 18 | 100.0 % |
| rtl/core/table_engine.sv | 1541 | 1345 | 87.3 % |
| rtl/core/table_intake.sv | 41 | 41 | 100.0 % |
| rtl/core/table_port.sv | 55 | 55 | 100.0 % |
| rtl/core/table_stash.sv | 41 | 41 | 100.0 % |
| rtl/shell/clock_presence.sv | 19 | 19 | 100.0 % |
| rtl/shell/ethernet_mac.sv | 1 | 1 | 100.0 % |
| rtl/shell/host_port.sv | 74 | 74 | 100.0 % |
| rtl/shell/mac_rx.sv | 82 | 78 | 95.1 % |
| rtl/shell/mac_tx.sv | 70 | 61 | 87.1 % |
| rtl/shell/mdio_master.sv | 53 | 53 | 100.0 % |
| rtl/shell/npb_top.sv | 12 | 5 | 41.7 % |
| rtl/shell/port_counters.sv | 46 | 46 | 100.0 % |
| rtl/shell/rgmii_rx_io.sv | 4 | 4 | 100.0 % |
| rtl/shell/rx_fifo.sv | 60 | 59 | 98.3 % |
| rtl/shell/shell_async_fifo.sv | 44 | 44 | 100.0 % |
| rtl/shell/shell_reset_sync.sv | 3 | 3 | 100.0 % |
| rtl/shell/shell_status.sv | 32 | 30 | 93.8 % |
| rtl/shell/shell_sync.sv | 6 | 6 | 100.0 % |
| rtl/shell/sram_async_fifo.sv | 44 | 44 | 100.0 % |
| rtl/shell/sram_controller.sv | 170 | 170 | 100.0 % |
| rtl/shell/sram_reset_bridge.sv | 22 | 22 | 100.0 % |
| rtl/shell/tx_fifo.sv | 39 | 39 | 100.0 % |
| total | 5933 | 5436 | 91.6 % |

The packages, `ethernet_port.sv`, `rgmii_tx_io.sv`, `shell_clocking.sv` and
`shell_reset.sv` have no coverage point. The only file below 80% is
`npb_top.sv` (5 of 12 lines), whose unhit lines 42 to 50 are the port role
functions, evaluated at elaboration. Below 90% are the pending queue manager
(197 lines: the tail walk's resolution of a queue's session, damaged records
and descriptors, and the full log), the table engine (196 lines: hit moves,
guest moves and insert step 2, stash returns and session checks, which no
case makes, as known issue 5 says), the scrubber (27 lines of its second
count and age periods), the SRAM port of the pending queue manager (replay
after an SRAM reset) and the MAC transmit padding and underrun discard.
The figure was 92.9% of 5,110 lines in
runs/2026-12-22-coverage-cases, and the RTL changes of 2026-12-22 since then
added 823 lines. Branch and toggle coverage were not
measured.

## Four-state runs

```
make test-top-xcheck VARIANT=4x4
make test-top-xcheck VARIANT=2x6
make test-top-xcheck-fault
```

Both variants pass, each in 11 s of wall time (compile and 52 us of
simulated time), and the run with the port LED counters left without reset
fails on `port_led_n` as it must. Both were run again after the block RAM
and multiplier models changed, since Icarus compiles every model of
`sim/ecp5`, with the same result. Each run prints the known line of the SRAM
model about CEN# during the board reset and the note about the first SPI
transfer:

```
ERROR: sram model at 103000000: unknown CEN#
transfer 0 read ID as 00000000
transfer 1 read ID as 4e504231
note: spi_miso unknown on 32 command bits of the first transfer
PASS: no unknown control output
```

The run samples the pins for 5 us, 40 us after the board reset, and during
two SPI reads, with no frame on any port, so an unknown that only traffic
or a later timer reaches is not looked for.

## Rebind of a full session map

The testbench has no back door to the session map, and the testbench file is
outside this record, so the map was filled from a scratch copy of it that
is not kept. Its addition writes, at one clock, every free handle from 64 up
with a live session on analyzer `handle mod ANALYZERS` (epoch 0, one
connection), and adds the new sessions to the map's per-analyzer counts, so
that SESSIONS and VIRTUAL_LOAD follow. The stimulus is that of
rebind_full_length without its 600 create session requests: the map is
filled 20 us after the attach of the bound subscribers, 64-byte bound frames
run on every tap (70% of line on each 4x4 tap and line rate on the 2x6
taps, as in rebind_full_length), and the analyzers are lost 230 us after the
fill. The copy also logs the clock at which each analyzer's count in the map
first reaches zero after the fill, and that clock gives the time below. Where several analyzers
are lost at once, the taps run at 20% of line so that the survivor is not
offered more than its line.

| Variant | Lost at once | Stale sessions | Last count zero after the loss | REBIND_MOVES | Result |
|---|---|---|---|---|---|
| 4x4 | analyzer 1 | 16,368 | 582.5 us | 16,368 | within 1 ms |
| 4x4 | analyzers 1, 2, 3 | 49,104 | 932.0 us | 49,104 | within 1 ms |
| 2x6 | analyzer 1 | 10,912 | 512.1 us | 10,912 | within 1 ms |
| 2x6 | analyzers 1 to 5 | 54,560 | 986.9 us | 54,560 | within 1 ms |

```
X 1021006 90981 full_map 10904 10904 10904 10904 10904 10904
L 1251000 111681 2 0
...
X 2237880 200502 sessions_zero 4
X 2237925 200506 sessions_zero 3
```

Every frame left in the model's order with no drop. The model knows only
the sessions made by the attach, so the counters of the filled sessions
(SESSIONS, VIRTUAL_LOAD, REBIND_MOVES) differ from it, and they are the only
differences the checker reports. A single loss fits the 800 us of the
Budgets chapter (Rebind time). The loss of all but one analyzer does not:
the pass then writes nearly every entry as well as reading every word, and
takes 932 us (4x4) and 987 us (2x6), 68 us and 13 us inside the 1 ms. These
runs carry no control message during the pass, so the engine's share of the
map port, 62 us in the Budgets chapter, is not in the figures, and with it
the loss of five analyzers in 2x6 would reach or pass 1 ms. That was not run. The
stimulus and the copy of the testbench were not committed, because the back
door needs a change to `sim/top/tb_top.sv`.

## Not run or not checked

* Each case ran on one seed, the one its name gives. pending_mix_64 was not
  run longer than 2 ms, so the log was not seen to fill, and no table was full
  during it.
* The lock and SRAM figures of the pending mix come from a scratch copy of
  the testbench. The testbench itself gives no SRAM or lock figure beyond the
  registers.
* The full-map rebind runs are scratch runs with a back door, not a case of
  the testbench, and carry no control message during the pass. A loss during
  a pass already running was not tried.
* The netlist runs cover flow_hash and release_after_flush only. The block
  RAM model's collision rule is checked for ports on one clock. Two ports on
  unrelated clocks (the MAC transmit FIFOs) meet at one edge only by chance
  in the simulation, so a design fault there would rarely show.
* The four-state runs sample the pins for 5 us after reset and during two SPI
  reads, with no traffic.
* `make test-top-long` was not run as a whole. Its two new cases were run
  through pytest as the target runs them (see the pending mix), and the other
  long cases were not run again on this tree.
* The coverage run, the RTL runs and the scratch runs were made before the
  last edit of the block RAM model (its reset and write-through paths). The
  RTL does not instantiate the block RAM model, and the netlist runs and
  `make test-dp16kd` were repeated after that edit.
