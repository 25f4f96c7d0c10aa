# MDIO, status LED and SRAM restart faults, and the scrubber return

Four top-level cases of `tests/top/cases_coverage.py` were strict expected
failures because of RTL faults. Three are fixed and their marks removed:
mdio_timing, status_leds and sram_hold_twice. The return of scrubber_return
needs a change to the table engine as well, which followed once the engine
was free, and its mark is removed too. The scrubber now also
examines delete-key slots, which it skipped.

## MDC high time and the last bit of a write

The MDIO master ended a frame on the rising MDC edge of bit 63. MDC then fell
one core clock later and MDIO was released on the same clock as the edge, so
the PHY saw an 11 ns high pulse and a last bit without hold time. A 0 there
was taken as the pulled-up 1:

```
MDIO_ERROR 73686 0 timing MDIO set up 0 ps before MDC
MDIO_ERROR 73697 0 timing MDC high for 11 ns
left MDIO frame 0: expected W PHY 4 register 9 data 0x5a0e, seen W PHY 4 register 9 data 0x5a0f
```

The frame now ends on the falling edge after bit 63, where MDIO is released
and MDIO[31] clears, so the last bit has the same 20-clock high time and
hold time as the others. mdio_frames now runs with MDC timing checked
(`mdc_timing` left at its default), and its writes ending in 1 are kept.

The MDC frequency was 2.5 MHz in the specification (Host port, statistics and
MDIO) and the interface chapter (Top-level ports, MDIO), and 2.25 MHz in the
pin chapter and the RTL. The specification and the interface chapter now give
2.25 MHz, a half period of 20 core clocks, within the 2.5 MHz of IEEE 802.3
clause 22.

## Status LEDs

`status_led_n` was driven as the inverse of {heartbeat, every receive clock
present, any domain in reset, every PLL locked}, which is not the mapping of
the Status outputs table of the interface chapter. A running design showed
0xA (bit 1 dark with analyzers live, bit 2 lit with no table full) where the
table gives 0xC. The LEDs now follow the table:

| LED | Lit while |
|---|---|
| 0 | every PLL is locked and no clock domain is in reset |
| 1 | at least one analyzer is live |
| 2 | IRQ_STATUS[1] is set |
| 3 | IRQ_STATUS[2] or IRQ_STATUS[3] is set |

The interface table said "the core is out of reset" for bit 0. The RTL uses
the existing synchronized "any domain in reset" signal, which the clock
domain crossing table of the clocking chapter already assigns to the status
LED, and the table now says so. Neither the analyzer state nor IRQ_STATUS
reached the status unit, so `npb_core` gained the output
`any_analyzer_live`, `host_port` makes its IRQ_STATUS register an output
(`irq_status`), and `npb_top` connects both. The heartbeat counter is gone.
The host port testbench declares the new port and checks it against two
IRQ_STATUS reads.

## Second hold of the SRAM domain

After the second hold by RESET[1] with traffic the engine accepted no more
requests. Messages added to a copy of the tree showed the table port's
count of reads without a response going wrong at the first hold:

```
port restart count=64 reads=61 outstanding=3 next=56
ctl push client=0 w=0 tag=0a held=0      (on the restart clock)
port replay end outstanding=2
port response with none outstanding      (1.6 us later)
...
port restart count=64 reads=64 outstanding=2 next=34
```

The SRAM controller took a request on the clock of `sram_restart`, because
`request_ready` followed only `core_held`, which falls on that clock. The
table port drops the request it holds on restart and replays it, so that
read was answered twice and the port's count of outstanding reads ended one
low. The first hold still recovered. At the second hold the port skipped one
read too many in its replay, and the engine waited for it for ever.

The npb_core port table of the formats document says `sram_request_ready`
is low in the restart clock, and the pending manager's port already keeps
off it. The controller now holds every `request_ready` low for one more
clock after `core_held` falls. The SRAM controller testbench had checked the
opposite ("a request taken in the first cycle after the reset"). It now
checks that no request is taken on the restart clock and one is taken on the
next, and its count of clocks with ready while held also covers the restart
clock. The controller as it was fails the testbench:

```
FAIL at 89335000: no request taken on the restart clock
FAIL at 106103000: no request taken on the restart clock
FAIL at 190621000: 4 clocks with ready while the crossing was held or restarting
18508 passed, 3 failed
```

## Scrubber return

The scrubber never reads the primary bucket of a key it finds in its
alternate bucket, so the return of the specification's Return section does
not happen and scrubber_return reads ALTERNATE_READS 3 against 1. The
return changes two slots in two buckets and applies only when both still
hold what the scrubber read. The engine applies a scrubber proposal to one
slot, after comparing only that slot, and gives no result back, so two
single-slot proposals in a row could delete the only copy of a live key when
the first one fails its compare. The return therefore needs a return kind of
proposal in the table engine, with a second bucket read and compare.

A scrubber half of the return (reads of the primary, a map check of a bound
candidate slot, a return proposal) and an engine half (read of the primary
through the execute's secondary reads, compare, write of the primary slot,
then the existing write of the alternate slot) were written on a copy of the
tree first. With both halves applied and the mark removed, scrubber_return
passes in both variants, and the whole top-level set of that copy gave 103
passed and the one failure named under Results. Both halves were then
applied to the tree with the merged engine, where scrubber_return passes in
both variants (`tests/top/runner.py`, 23 s and 22 s of simulation). That engine half does not lower the overflow count,
which the engine keeps as a sticky bit in slot 0 rather than as the two-bit
count of the Lookup section, and neither half returns stash entries.

## Delete keys

The scrubber examined only slots in state 1, so delete keys (state 3) were
never cleared once their session was gone, although the Scrubber section of
the specification lists them. The existing path already finds the session of
a delete key from the key address, so the sweep now takes state 3 slots as
well.

## Results

Verilator 5.046, both variants, `tests/top/runner.py` with its own build
directory. "Before" is a copy of the working tree taken before these changes.

| Case | Variant | Before | After |
|---|---|---|---|
| mdio_timing | 4x4 | FAIL, 3 MDIO_ERROR, 0x5A0F read back | pass |
| mdio_timing | 2x6 | not run | pass |
| mdio_frames, MDC timing checked | 4x4 | FAIL, 8 MDIO_ERROR (MDC high for 11 ns) | pass |
| mdio_frames, MDC timing checked | 2x6 | not run | pass |
| status_leds | 4x4 | FAIL, 0x0A at 122,840 ns and 322,840 ns | pass |
| status_leds | 2x6 | not run | pass |
| sram_hold_twice | 4x4 | FAIL, 8 frames never accepted, 17 not sent | pass |
| sram_hold_twice | 2x6 | not run | pass |
| scrubber_return | both | expected failure | pass (both halves applied) |

| Check | Result |
|---|---|
| `make test-top-all`, both variants, two jobs | 101 passed, 2 expected failures (scrubber_return), 1 failed (control_rate_full_length 4x4), 19 min 39 s |
| `make sram-test` (timed, zero delay, Icarus) | 18,483, 18,131 and 18,110 passed, 0 failed |
| `make sram-mutants` | all four planted faults caught |
| `make sram-lint` | clean |
| `make host-test` | 62 passed, 0 failed |
| table engine testbench, `+test=scrub +seed=1`, 4x4 | 180 stale slots before the sweep, 0 after, 0 failures |
| `make sim-shell` | tb_clocking and tb_port_loopback pass |
| yosys `synth_ecp5` of `mdio_master` and `shell_status` alone | 151 LUT4 and 147 FF, 245 LUT4 and 264 FF |
| SRAM controller out of context, seeds 1 to 3 | core_clk 176.8, 170.5, 164.4 MHz against 120; sram_clk 239.2, 229.9, 263.4 MHz against 177.02 |

control_rate_full_length fails in 4x4 with six lane drops (FULL) between
687,161 ns and 692,272 ns. The same tree with every RTL change of this work
reverted gives the same six drops at the same times, so the failure does not
come from these changes. The case is not marked as an expected failure.

## Not run or not checked

No out-of-context target covers the MDIO master or the status unit
(`ooc-mac` holds only the MAC, and was not run), so neither was timed, and
the full design was not placed and routed with these changes. `sim-shell`
does not include either unit. The table engine testbench ran only its scrub
test, in 4x4, and no case shows a delete key cleared by the scrubber. The
status LEDs are sampled only in the running state, so bits 2 and 3 lighting
for a table full, a parity error or a pending overflow are not exercised at
the top level. The stash part of the Return section is not written.
