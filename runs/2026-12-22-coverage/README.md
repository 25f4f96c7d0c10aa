# Line coverage of the top-level testbench

`make coverage` was run on commit 00f3288 with the coverage target, the
`NPB_TOP_COVERAGE` switch of the bench, the block RAM model and the Icarus
rewrites of the egress and shell files applied. Because other parts of the
working tree were being edited at the time, the run used an export of that
commit with those files copied in, so that both variants were built from the
same sources (source digest `e7fd4e60…` for both). Verilator 5.046 built each
variant with `--coverage-line` (24 s each), every one of the 33 CI cases ran
in both variants, three at a time, and `verilator_coverage` merged the 66
data files.

```
make BUILD=build/coverage coverage
```

A line counts when Verilator puts a coverage point on it, and it is hit when
any point on it has a nonzero count in either variant. The testbench and the
models of `sim/` are outside the figure.

## Result

The total is 88.6 % (2,794 of 3,152 lines), below the 90 % that the
specification asks for at a release.

```
33 cases, 0 without coverage data, 172 s      (4x4)
33 cases, 0 without coverage data, 194 s      (2x6)
| total | 3152 | 2794 | 88.6 % |
release figure 90 %: not met
```

The five cases marked as expected failures (user_before_control,
user_between_control, control_long_after_user, full_table, pending_timeouts)
failed their checks as expected in both variants, and their data count.

| File | Lines | Hit | Coverage |
|---|---|---|---|
| rtl/core/egress_crossbar.sv | 124 | 118 | 95.2 % |
| rtl/core/egress_queue.sv | 111 | 111 | 100.0 % |
| rtl/core/fragment_table.sv | 22 | 22 | 100.0 % |
| rtl/core/health_monitor.sv | 79 | 78 | 98.7 % |
| rtl/core/lane_buffer.sv | 8 | 8 | 100.0 % |
| rtl/core/lane_parser.sv | 431 | 394 | 91.4 % |
| rtl/core/lane_top.sv | 180 | 165 | 91.7 % |
| rtl/core/npb_core.sv | 9 | 9 | 100.0 % |
| rtl/core/scrubber.sv | 126 | 106 | 84.1 % |
| rtl/core/session_map.sv | 200 | 174 | 87.0 % |
| rtl/core/session_store.sv | 9 | 9 | 100.0 % |
| rtl/core/table_engine.sv | 1064 | 882 | 82.9 % |
| rtl/core/table_port.sv | 34 | 34 | 100.0 % |
| rtl/core/table_stash.sv | 24 | 21 | 87.5 % |
| rtl/shell/clock_presence.sv | 19 | 19 | 100.0 % |
| rtl/shell/ethernet_mac.sv | 1 | 1 | 100.0 % |
| rtl/shell/host_port.sv | 74 | 68 | 91.9 % |
| rtl/shell/mac_rx.sv | 82 | 78 | 95.1 % |
| rtl/shell/mac_tx.sv | 70 | 61 | 87.1 % |
| rtl/shell/mdio_master.sv | 53 | 28 | 52.8 % |
| rtl/shell/npb_top.sv | 12 | 4 | 33.3 % |
| rtl/shell/port_counters.sv | 46 | 44 | 95.7 % |
| rtl/shell/rgmii_rx_io.sv | 4 | 4 | 100.0 % |
| rtl/shell/rx_fifo.sv | 60 | 50 | 83.3 % |
| rtl/shell/shell_async_fifo.sv | 41 | 41 | 100.0 % |
| rtl/shell/shell_reset_sync.sv | 3 | 3 | 100.0 % |
| rtl/shell/shell_status.sv | 40 | 36 | 90.0 % |
| rtl/shell/shell_sync.sv | 6 | 6 | 100.0 % |
| rtl/shell/sram_async_fifo.sv | 44 | 44 | 100.0 % |
| rtl/shell/sram_controller.sv | 115 | 115 | 100.0 % |
| rtl/shell/sram_reset_bridge.sv | 22 | 22 | 100.0 % |
| rtl/shell/tx_fifo.sv | 39 | 39 | 100.0 % |

These files have no coverage point and are not in the figure: the five
packages, the files that only connect instances (`ethernet_port.sv`,
`rgmii_tx_io.sv`, `shell_clocking.sv`, `shell_reset.sv`), and
`pending_manager.sv`, `pending_copy.sv` and `pending_sram_port.sv`, which
`npb_core` does not instantiate at this commit. The pending queue manager
holds about a thousand lines that will enter the figure when it is
connected, so the total will move by more than the gap to 90 % either way.

## Files furthest below 90 %

| File | Coverage | Lines without a hit |
|---|---|---|
| npb_top.sv | 33.3 % | 42 to 50 are the port role functions, which run only at elaboration. 197 is the MDIO pad, never driven |
| mdio_master.sv | 52.8 % | 47 to 73, the command write and the whole MDIO frame. No case makes an MDIO access |
| table_engine.sv | 82.9 % | insertion when the primary bucket is full (alternate bucket, moving a resident, overflow marks, stash placement, 1407 to 1622), key probes that reach the alternate bucket or the stash (1271 to 1327), a lookup found in the stash and written back there (1383 to 1387), a control message whose IMSI or sender F-TEID already has a session, or that has no sender F-TEID (1018 to 1045), an allocation refused for no usable analyzer or a full map (1054 to 1058), the scrubber's change to a stash entry (943 to 965), and a replay of a bucket read made stale by a write (1805 to 1814) |
| rx_fifo.sv | 83.3 % | 53, 54 and 68 to 80, the receive FIFO overrun: a frame cut by a full FIFO and the overrun word that closes it |
| scrubber.sv | 84.1 % | the one-second tick and the ageing period (61 to 72), the stash at the end of a pass over all 262,144 buckets (232 to 245), a stale slot found by the sweep (222 to 226), a read restarted by an SRAM domain reset (258, 259) |
| session_map.sv | 87.0 % | the idle ageing sweep (128 to 136, 304 to 313, 328 to 339, 362 to 368) and the placement of a reserved session (278 to 282) |
| mac_tx.sv | 87.1 % | padding below 60 bytes (98, 104 to 108), which the core never asks for, and the discard after an underrun (67, 68) |
| table_stash.sv | 87.5 % | 78 to 80, the stash write. The full_table case fills the stash from the testbench, and no case inserts into it through the engine |

Most of the gap is in paths that need either more time than a case runs
(the one-second ageing tick, a full scrubber pass) or many keys in one
bucket. The MDIO master and the receive FIFO overrun need only a case each.
No new case was written for this record.

## Notes

A first run on the working tree built the 4x4 variant at 20:55 and the 2x6
variant at 20:59, and two core files changed in between, so the merged data
mixed two versions of them. The target now stops when the source digests of
the two builds differ, and the bench refuses a coverage build during which a
source changes. That first run is not used here. A later run on the working
tree stopped at that check, as it should:

```
build/coverage/coverage/top/4x4/sources.sha256 build/coverage/coverage/top/2x6/sources.sha256 differ: byte 1, line 1
the two variants were built from different sources
make: *** [mk/coverage.mk:18: coverage] Error 1
```

The target was also run against bad input once each: a case stopped by a
one-second limit (`--limit 1`) ended the runner with status 1 and "simulation
status timeout, no coverage data", an lcov file with a foreign line made the
table step stop with "unparsed line", and `NPB_TOP_COVERAGE=1` with the CI
build folder was refused.

Branch and toggle coverage were not measured.
