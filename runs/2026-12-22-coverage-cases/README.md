# Top-level cases for unreached RTL lines

The release figure of 90 % line coverage was not met by the top-level
testbench once the pending queue manager was connected. New cases in
`tests/top/cases_coverage.py` reach the MDIO master, the host registers and
interrupt pins, the receive FIFO overrun, the lane buffer overflow, the
parser's edges, bucket overflow, relocation, the stash, a flush by register
and the loss of every analyzer. Each case checks its outcome against the
reference model and against values taken from the specification, and the
bench gained an MDIO responder in each PHY model, a monitor on each
management bus, pin samples, the `phy_int_n` inputs and a tap stall.

## Method

`make coverage` builds both variants with `--coverage-line`, runs every case
of both, and merges the data files. The working tree was being edited in
other areas during the work, so each run used a copy of the tree taken at its
start, built into its own directory:

```
rsync -a --exclude build --exclude .git ./ $SNAP/
cd $SNAP && make BUILD=$OUT NPB_TOP_JOBS=2 coverage
```

The figure before the new cases comes from the same run, by merging only the
data files of the cases that existed before (38 cases a variant), so that
both figures count the same lines of the same sources. The first
attempt, on the live tree at 02:10 UTC, stopped at the source check of the
target (`the two variants were built from different sources`), because files
changed between the builds of the two variants. It gave no figure.

## Result

The run that counts started at 04:26 UTC on a copy of commit 9c225c3 with
the working tree of that time (source digest `fe3b99f7…` for both
variants). Verilator 5.046 built each variant in 39 and 35 s, every one of
the 52 cases ran in both variants, two at a time, and no case was left
without coverage data.

```
52 cases, 0 without coverage data, 700 s      (4x4)
52 cases, 0 without coverage data, 631 s      (2x6)
| total | 5110 | 4748 | 92.9 % |
release figure 90 %: met
```

Without the 14 new cases the same data give 88.9 % (4,544 of 5,110 lines),
so the new cases add 204 lines and lift the figure by 4.0 points. An earlier
run of the same kind at 03:38 UTC, without gtpc_truncated, gave 88.9 % and
92.7 % of 5,100 lines.

The new cases took 316 s of simulation in 4x4 and 290 s in 2x6 under
coverage, against 1,373 s and 1,236 s for all 52, so they add about a
quarter to the CI run. The longest is no_analyzer, at 52 s, which runs
1.4 ms for the hold time of the returning analyzer.

Files whose figure changed:

| File | Lines | Hit before | Hit after | Before | After |
|---|---|---|---|---|---|
| core/lane_parser.sv | 481 | 439 | 466 | 91.3 % | 96.9 % |
| core/lane_top.sv | 205 | 190 | 200 | 92.7 % | 97.6 % |
| core/pending_manager.sv | 1380 | 1176 | 1186 | 85.2 % | 85.9 % |
| core/scrubber.sv | 130 | 112 | 115 | 86.2 % | 88.5 % |
| core/table_engine.sv | 1262 | 1075 | 1182 | 85.2 % | 93.7 % |
| core/table_stash.sv | 36 | 32 | 36 | 88.9 % | 100.0 % |
| shell/host_port.sv | 74 | 68 | 74 | 91.9 % | 100.0 % |
| shell/mdio_master.sv | 53 | 28 | 53 | 52.8 % | 100.0 % |
| shell/npb_top.sv | 12 | 4 | 5 | 33.3 % | 41.7 % |
| shell/port_counters.sv | 46 | 44 | 46 | 95.7 % | 100.0 % |
| shell/rx_fifo.sv | 60 | 50 | 59 | 83.3 % | 98.3 % |
| total | 5110 | 4544 | 4748 | 88.9 % | 92.9 % |

## Faults found

Four new cases are strict expected failures. Each shows a place where the
RTL does not do what the specification or the interface chapter says.

| Case | Fault |
|---|---|
| mdio_timing | The MDIO master leaves a frame on the rising MDC edge of bit 63, so MDC falls one core clock (11 ns) later, under the 160 ns high time of IEEE 802.3 clause 22, and MDIO is released on the same clock as that edge. The last bit of a write then has no hold time, and the testbench PHY takes a written 0x5A0E as 0x5A0F. |
| status_leds | `status_led_n` is driven as the inverse of {heartbeat, every receive clock present, any domain in reset, every PLL locked}, where the interface chapter asks for {IRQ_STATUS[2] or [3], IRQ_STATUS[1], an analyzer live, PLLs locked and core out of reset}. A running design shows 0xA instead of 0xC. |
| scrubber_return | The scrubber has no return. It never reads the primary bucket of a key found in its alternate bucket, so the key stays there and every lookup of it reads the alternate bucket (ALTERNATE_READS 3 against 1 in the case). |
| sram_hold_twice | After a second hold of the SRAM domain by RESET[1] with traffic, the engine accepts no request. The last acceptance is 3.5 us (4x4) or 7 us (2x6) into the second hold, and frames sent 200 us after it ends never leave. A single hold at the same time recovers. |

register_flush failed on the tree of 03:38 UTC. A flush written while the
queue walk of the power-up flush was still running (the testbench's fast
flush ends the table flush at once, but not the walk of about 3.3 ms) timed
out none of the waiting queues. The tree of 04:10 UTC restarts the walk in
that case, and the case passes.

The MDIO case found one more point. The specification gives MDC as 2.5 MHz,
while the master runs at 2.25 MHz (half period of 20 core clocks), as the pin
timing chapter derives. The monitor checks only that MDC is no faster than
2.5 MHz, so this is not a failure.

A run of register_flush with the fast flush switched off showed the flush
after power-up ending 8.24 ms after power-up, where the specification says
about 6 ms. The model assumes 5.8 ms (`FLUSH_TIME`), so a case with the full
flush would disagree with the model for GTP frames between the two.

## Remaining gaps

Every file below 100 % after the run, with the cause of the lines not hit:

| File | Lines | Not hit | Coverage | Lines not hit |
|---|---|---|---|---|
| core/pending_manager.sv | 1380 | 194 | 85.9 % | early timeouts and record drops of a full log (only pending_store_full, a long case outside the set), damaged records and descriptors after SRAM parity errors, and races of the release with the header prefetch |
| core/table_engine.sv | 1262 | 80 | 93.7 % | a full session map, control messages and drain ends during a flush, the second stash pass with a session check, and other corners |
| core/session_map.sv | 308 | 18 | 94.2 % | the age sweep, which comes at most once a second |
| core/lane_parser.sv | 481 | 15 | 96.9 % | a bad IPv6 header, a T flag without room for the sequence, a fifth top-level F-TEID after four kept, a frame that ends inside a bearer context |
| core/scrubber.sv | 130 | 15 | 88.5 % | the second count and age period, and the stash examination after the last bucket, once a second |
| core/pending_sram_port.sv | 85 | 10 | 88.2 % | replay of pending manager requests after an SRAM reset |
| shell/mac_tx.sv | 70 | 9 | 87.1 % | padding and the underrun discard, which a frame of at least 60 bytes and a transmit FIFO that never runs dry cannot reach |
| shell/npb_top.sv | 12 | 7 | 41.7 % | the port role functions, evaluated at elaboration |
| core/lane_top.sv | 205 | 5 | 97.6 % | a frame that arrives while the parser is idle but cannot start, and a buffer overflow on a frame's last word |
| shell/mac_rx.sv | 82 | 4 | 95.1 % | a preamble byte other than 0x55 or 0xD5 and RX_ER in a frame, which the PHY model never sends |
| shell/shell_status.sv | 40 | 4 | 90.0 % | the release of the PHY resets after 10 ms and the LED heartbeat |
| shell/rx_fifo.sv | 60 | 1 | 98.3 % | an overrun word that stands for more than one frame |

The scrubber and session map lines need a second of simulated time, and the
padding, underrun and elaboration lines cannot be reached from the pins, so
about 45 lines are out of reach of any top-level case. The damaged-record
paths need an SRAM parity error that the model sees at the same clock, which
the checker does not yet support.

## Not run or not checked

`make test-top-all` was not run as a whole. The new cases were run with
pytest (`tests/top/test_top.py -k` with their names, two jobs) on the tree
of 04:51 UTC: 20 passed and 8 failed as expected (mdio_timing, status_leds,
scrubber_return and sram_hold_twice in both variants). All 52 cases ran in
both variants inside the coverage run, where a case that fails its checks
still counts, and every other case gave the same verdict as in the run of
03:38 UTC.

The PHY resets rise 10 ms after the PLL lock. A case that samples
`phy_reset_n` on both sides of that point passed in 4x4 but took 224 s of
wall time, so it is not in the set, and only the held state is sampled.

The receive FIFO overrun is reached only with the tap stall of the
testbench, which forces the lane's valid and the FIFO's ready low together.
The specification gives no port-level cause of a stall longer than 2 us. An
overrun word that stands for more than one frame was not tried, because the
model counts one overrun a word.

MDC timing faults are left out of the judgement of mdio_frames and shown by
mdio_timing, so that the data checks of mdio_frames stay in force. The
monitor's check of a master that drives MDIO in a read was seen to fail once,
on a copy of the RTL whose master drives the line throughout. That copy is
not kept. The new checker rules (MDIO frames, MDIO faults, pin samples) each
fail on a planted log in `tests/top/test_checker.py`, and those tests were
seen to fail with the rules taken out.

The figure is for the tree of 04:26 UTC. The table engine, session map,
pending manager and health monitor were being edited at the time, so their
line numbers and counts will move.
