# Session table engine out of context

The session table engine (`table_engine` with its session map, health monitor,
scrubber, stash, fragment table and SRAM port) was synthesized with yosys 0.69
(`read_slang`, `synth_ecp5`) and placed and routed alone with nextpnr-ecp5 0.11
in out-of-context mode on the LFE5U-85F, CABGA554, speed grade 8, at 120 MHz,
a third above the 90 MHz core clock. `make table-ooc` runs seeds 1 to 3 side
by side. The runs below used the 4x4 parameters (four taps, four analyzers).

The unit does not meet 120 MHz. The final netlist (run 10) routes at 89.68,
83.18 and 95.24 MHz on seeds 1 to 3, against 80.58 and 88.15 MHz for run 5 on
seeds 1 and 2, and it uses about twice the logic that the
requirements estimate for the table engine with analyzer assignment and health
(6,000 and 2,500 LUTs). Both stay open. Runs 6 to 10 follow a second round of
changes: a 16-entry in-flight queue with its own queue of control messages,
a prefetch of the buckets of a control message's keys, a one-hot execute state
machine, and registers on the stash and scrubber compares.

## Results

| Run | Change | Fmax after placement | Fmax routed | TRELLIS_COMB | FF | DP16KD | RAMW |
|---|---|---|---|---|---|---|---|
| 1, seed 1 | first complete engine | 46.54 MHz | routing stopped by hand | 20,215 | 10,497 | 70 | 60 |
| 2, seed 1 | stash, queue and read data in distributed RAM; registered tag compares, analyzer choice and hash steering; two compute stages in the session map | 56.00 MHz | 79.33 MHz | 17,655 | 7,290 | 70 | 143 |
| 2, seed 2 | same netlist, `--router router2` | 54.14 MHz | did not converge, stopped after 28 iterations with 1,768 overused wires | | | | |
| 3, seed 1 | fragment compare registered, head load split from the readiness test, one-hot analyzer counts | 55.64 MHz | 78.54 MHz | 17,203 | 7,402 | 70 | 143 |
| 3, seed 2 | same netlist | 60.36 MHz | 87.34 MHz | 17,203 | 7,402 | 70 | 143 |
| 4 | control token bucket, NO_ANALYZER, 64-entry replay history, wrap limit as specified | stopped during routing to take the next change | | | | 74 | |
| 5, seed 1 | fragment table and replay history in distributed RAM | 59.78 MHz | 80.58 MHz | 19,396 | 7,251 | 64 | 360 |
| 5, seed 2 | same netlist | 62.85 MHz | 88.15 MHz | | | | |
| 6, seed 1 | control queue of 8, key prefetch | 53.29 MHz | 76.21 MHz | 21,251 | 8,167 | 64 | 503 |
| 7, seed 1 | in-flight and control queues of 16, one-hot execute states | 52.54 MHz | stopped during routing to take the next change | | 8,476 | 64 | 503 |
| 8, seed 1 | scrubber compare registered, stash entry used from a register | 59.96 MHz | 85.92 MHz | 22,008 | 8,549 | 64 | 503 |
| 8, seed 2 | same netlist | 56.19 MHz | 82.52 MHz | 22,008 | 8,549 | 64 | 503 |
| 8, seed 3 | same netlist | 57.48 MHz | 81.39 MHz | 22,008 | 8,549 | 64 | 503 |
| 9, seed 1 | reserved handles by a zero test, stash hit loaded into the found slot | 57.84 MHz | 84.98 MHz | 21,548 | 8,549 | 64 | 503 |
| 9, seed 2 | same netlist | 60.90 MHz | 88.07 MHz | 21,548 | 8,549 | 64 | 503 |
| 9, seed 3 | same netlist | 61.09 MHz | 90.46 MHz | 21,548 | 8,549 | 64 | 503 |
| 10, seed 1 | prefetch test registered | 63.99 MHz | 89.68 MHz | 21,593 | 8,554 | 64 | 503 |
| 10, seed 2 | same netlist | 60.98 MHz | 83.18 MHz | 21,593 | 8,554 | 64 | 503 |
| 10, seed 3 | same netlist | 70.12 MHz | 95.24 MHz | 21,593 | 8,554 | 64 | 503 |

Run 2, seed 1, routed:

```
Info: 	              DP16KD:      70/    208    33%
Info: 	          TRELLIS_FF:    7290/  83640     8%
Info: 	        TRELLIS_COMB:   17655/  83640    21%
Info: 	        TRELLIS_RAMW:     143/  10455     1%
ERROR: Max frequency for clock 'clk': 79.33 MHz (FAIL at 120.00 MHz)
```

In yosys, run 5 has 15,172 LUT4, 2,435 PFUMX, 167 L6MUX21, 845 CCU2C,
7,251 flip-flops, 360 TRELLIS_DPR16X4 and 64 DP16KD. Run 5, seed 2, routed:

```
Info: 	              DP16KD:      64/    208    30%
Info: 	          TRELLIS_FF:    7251/  83640     8%
Info: 	        TRELLIS_COMB:   19396/  83640    23%
Info: 	        TRELLIS_RAMW:     360/  10455     3%
Info:   clk-to-q  0.40  0.40 Source stash_index_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  11.34 Source stash_write_slot_TRELLIS_FF_Q_8.CE
Info: 2.31 ns logic, 9.04 ns routing
ERROR: Max frequency for clock 'clk': 88.15 MHz (FAIL at 120.00 MHz)
```

## Block RAM

The session map holds 65,536 entries of 18 bits, two entries to a 36-bit word
in 32,768 words, so it needs 64 DP16KD in 512 x 36 mode. It is built as 16
banks of four block RAMs with a registered output per bank and a registered
bank select, a read latency of three clocks. In runs 1 to 4 yosys also put the
fragment table (64 entries of 181 bits) in 6 DP16KD and, from run 4, the
64-entry replay history of the SRAM port in 4 more. With 74 the 2x6 variant
would need 212 of the 208 block RAMs, so run 5 holds both in distributed RAM
(`ram_style = "distributed"`), which costs about 600 LUT4 and 288 RAMW cells.
The engine now uses the 64 block RAMs of the session map only, against the
plan's 8 for the engine and about 40 for the session map and analyzer state.
The plan's 40 is below the 64 that 64K x 18 bits needs, so the device total
is about 184 of 208 in the 4x4 variant and 200 of 208 in the 2x6.

## Cause and fix of the failing paths

Run 1 was limited by deep single-clock paths: the stash searched all 16
entries and selected the matching slot in the probe clock, the least-loaded
choice compared the six loads in series, hash steering multiplied and selected
in one clock, and the session map decided and counted in the clock that read
its word. Each of these was split over two clocks or made one compare deep,
which gave run 2.

The critical path of run 2 started at a fragment table block RAM, which has no
output register in the yosys mapping (4.10 ns clock to output), compared the
80-bit identifier and went on into the enables of the key registers:

```
Info:   clk-to-q  4.10  4.10 Source fragments.entries.0.4.DOA17
...
Info:      setup  0.00  12.61 Source key_tag_TRELLIS_FF_Q_5.CE
Info: 5.51 ns logic, 7.09 ns routing
```

Run 3 registers the fragment compare and takes the head of the in-flight queue
in one clock and loads it in the next. Its critical path (seed 2) runs from the
stash index through the found-slot selection into the enables of `found_slot`:

```
Info:   clk-to-q  0.40  0.40 Source stash_index_TRELLIS_FF_Q_1.Q
...
Info:      setup  0.00  11.45 Source found_slot_TRELLIS_FF_Q_68.CE
ERROR: Max frequency for clock 'clk': 87.34 MHz (FAIL at 120.00 MHz)
```

The slack histogram of run 2 showed about 1,500 endpoints below zero, and that
of run 5, seed 2, about 1,300, most of them enables and next-state inputs of
the execute state machine. In run 5 the worst paths are four-fifths routing:
the enables of wide registers (`stash_write_slot`, `sop_request`) that many
states load fan out over the whole engine. That machine has about 70 states with return
registers, so yosys does not extract it as an FSM, and a register written in
many states gets a wide multiplexer behind a 6-bit state decode. Closing at
120 MHz needs that machine split into a probe pipeline for lookups and a
separate sequencer for control messages and inserts, which was not done.

Run 6 added the control queue and the key prefetch (see Control rate) with the
state machine still in binary. Its critical path began at the stash index,
read the stash entry, compared it with the scrubber's expected slot and ended
on the enables of the stash write registers:

```
Info:   clk-to-q  0.40  0.40 Source stash_index_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  13.12 Source stash_write_slot_TRELLIS_FF_Q_8.CE
Info: 2.41 ns logic, 10.72 ns routing
ERROR: Max frequency for clock 'clk': 76.21 MHz (FAIL at 120.00 MHz)
```

For run 7 the four return registers are resolved through a function that
returns only constants, so yosys extracts the execute machine (65 states) and
encodes it one-hot, and every state decode becomes a single flip-flop. Run 8
registers the scrubber compare in its own state before the write, and reads
the stash entry a clock after its index is set, in an added state on the
lookup path and in the stash search of an insert. The critical path of run 8
moved to the lookup read issue on seed 1 and to the session check of a found
slot on seeds 2 and 3, where `handle >= 64` was built as a carry chain:

```
Info:   clk-to-q  0.40  0.40 Source q_issue_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  11.64 Source port.sram_request_TRELLIS_FF_Q_77.DI
Info: 1.86 ns logic, 9.78 ns routing

Info:   clk-to-q  0.40  0.40 Source stash_entry_q_TRELLIS_FF_Q_9.Q
...
Info:      setup  0.00  12.12 Source sop_return_TRELLIS_FF_Q.DI
Info: 2.38 ns logic, 9.74 ns routing
```

Run 9 tests the reserved range as a zero test of handle bits 15 to 6 in the
engine and the session map, and loads a stash hit into `found_slot` in the
added state, so the liveness test no longer selects between the stash and the
found slot. Its worst paths (seeds 1 and 3) run from `key_source`, which
selects the prefetch entry of the key under work, through the test whether
that entry can be used, into the enables of `primary_slots`:

```
Info:   clk-to-q  0.40  0.40 Source key_source_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  11.05 Source primary_slots_TRELLIS_FF_Q_80.CE
Info: 1.49 ns logic, 9.57 ns routing
ERROR: Max frequency for clock 'clk': 90.46 MHz (FAIL at 120.00 MHz)
```

Run 10 registers that test: the prefetch state of the key under work is
sampled into three flip-flops every clock, and the first clock of a key mix
only waits for them. A write that is waiting or taken in the sampling clock
keeps the bucket from use. The worst paths of run 10 are spread over the
intake arbiter (seed 1), the lookup read issue into the replay history of the
SRAM port (seed 2) and the start of the head entry (seed 3), each about
four-fifths routing:

```
Info:   clk-to-q  0.40  0.40 Source grant_valid_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  11.15 Source grant_TRELLIS_FF_Q_1.DI
Info: 2.03 ns logic, 9.12 ns routing
ERROR: Max frequency for clock 'clk': 89.68 MHz (FAIL at 120.00 MHz)
```

In yosys, run 10 has 16,539 LUT4, 2,339 PFUMX, 74 L6MUX21, 837 CCU2C, 8,554
flip-flops, 503 TRELLIS_DPR16X4 and 64 DP16KD. The queues, the prefetch and
the one-hot states add about 1,400 LUT4 and 1,300 flip-flops to run 5. The
split into a lookup pipeline and a control sequencer is still the change that
120 MHz needs.

The RTL after run 10 was changed only in form, so that Icarus can compile the
submodules (named assignment patterns written positionally, `inside` written
as compares, no member select of an indexed array element). These changes were
checked with the unit testbench and the lint targets, not placed and routed
again. The table engine itself still has 32 constructs that Icarus rejects.

The fragment table named in the full-device report (a block RAM output at
4.26 ns) is the netlist of the tree before run 5. Since run 5 the fragment
table sits in distributed RAM with its read and its compare both registered.

## Control rate

A create session request or response took about 230 clocks in the engine, and
only one control message could wait there, so intake stopped for a lane
whose next request was a control message. The engine now keeps accepted control
messages in a queue of their own, as deep as the in-flight queue (16), and
executes them in engine order. While a control message waits at the head of
that queue, its IMSI, F-TEID and header keys are mixed and their primary
buckets read ahead (SRAM tags 32 to 43). A write to a prefetched bucket, or a
flush, marks it dirty, and the execute then reads the bucket itself. The PDN
connection key is not prefetched, because it names the session.

Clocks spent by the execute state machine on 64 create session requests and
responses (4x4, SRAM answering after 20 to 30 clocks), before the prefetch
and with it (the engine of run 6):

| Clocks in | Without prefetch | With prefetch |
|---|---|---|
| SRAM read waits | 7,321 | 937 |
| key mix, and the wait for a prefetched bucket | 1,536 | 1,488 |
| session map operations | 1,120 | 1,120 |
| every state but idle | 14,194 | 7,070 |

The `control` test of the unit testbench sends create session requests and
responses back to back from every lane, within the token bucket, and measures
how long each lane's head request waits for the engine (seed 1). The test was
first run with the control queue of 8 in place but without the prefetch; the
engine before that, with one control message at a time, was not measured:

| Case | Queue of 8, no prefetch | Run 10 |
|---|---|---|
| 4x4, 64 messages from four lanes, clocks a message executed | 232.5 | 124.5 |
| 4x4, 64 messages, longest wait of a lane | 1,014 clocks | 577 clocks |
| 4x4, 64 messages, all taken after | 13,007 clocks | 5,980 clocks |
| 2x6, 64 messages from two lanes, longest wait | 518 clocks | 298 clocks |
| 4x4, 16 messages from four lanes, longest wait | not measured | 23 clocks |
| 2x6, 8 messages from two lanes, longest wait | not measured | 11 clocks |

A burst of up to 16 control messages is therefore taken within the 60 clocks of
the specification (Parser lane). A full bucket of 64 is not: execution stays in
engine order at about 125 clocks a message, so the queue fills and the lanes
wait. The engine of run 10 has a registered prefetch test, which costs a clock
a key against run 9 (120.8 clocks a message). `make table-test` runs the
16-message case, and `make table-control` runs the full bucket and fails until
the engine takes it.

## Behaviour checked alongside

The unit testbench ran random, buckets, fragments, link, flush and restart on
both variants with seeds 1 to 3, and scrub with seed 1, 38 runs with no
failure, and its planted wrong decision was caught. `make table-test` now runs
seeds 1 and 2 to keep its time down. After run 10 it runs the same tests
and the 16-message control case on both variants, 28 runs with no failure.
The link test now also reads STATE, 0xB for an analyzer in service and 0x9
once its CONFIG enable is cleared.
The planted wrong decision is now placed on the first answer at or after the
chosen request that names an analyzer. A discard is compared without its
analyzer, and with the deeper queue more control messages find no token, so
the planted fault on request 300 of seed 1 was no longer caught. The rate test measured, with the SRAM
answering after 20 to 30 clocks and refusing one request in ten:

| Traffic | Clocks a request | Requests a second at 90 MHz |
|---|---|---|
| G-PDU, random bound keys | 13.01 | 6.92 M |
| G-PDU, one key back to back from four lanes | 13.01 | 6.92 M |
| other frames, hash steering | 6.00 | 15.00 M |
| G-PDU with one modify bearer request in 40 | 14.72 | 6.11 M |

After run 10 the same test gives 13.01, 13.01 and 6.00 clocks on the first
three rows and 13.81 clocks (6.52 M a second) on the last, the control message
now taking less of the lookups' time.

Rebinding after a link loss, measured in the testbench in clocks from the
loss. The testbench scales time tenfold (9 clocks a microsecond, a 90-clock
link filter), so the clock counts are converted at 90 MHz:

| Sessions | Event | Moves | Last move after the loss |
|---|---|---|---|
| 2,000 | one analyzer of four lost | 500 | 2,058 clocks, 23 us |
| 2,000 | two analyzers lost 900 clocks apart | 1,333 | 14,718 clocks, 164 us after the second |
| 16,000 | one analyzer of four lost | 4,000 | 15,372 clocks, 171 us |
| 16,000 | two analyzers lost 900 clocks apart | 10,666 | 67,860 clocks, 754 us after the second |
| 40,000 | one analyzer of four lost | 10,000 | 36,414 clocks, 405 us |
| 40,000 | two analyzers lost 900 clocks apart | 26,667 | 123,938 clocks, 1.38 ms after the second |

The last row misses the 1 ms requirement. A move takes the session map port
for one of every three clocks, because the next analyzer choice must see the
load of the previous move, and lookups share the port. In the 40,000-session
runs the ideal-table reference model of the testbench also disagreed with the
engine on later allocations once the table held about 200,000 keys, because
the model never fills a bucket; those runs were used for the rebind times only.

The pass has since been changed to move a session in every clock that the
engine leaves free. The record Rebind pass at one move a clock measures the same
rows again on the present engine, before and after that change: the last row
now ends 62,036 clocks (689 us) after the second loss, against 124,780 clocks
before it.

## Not run

Runs 2, 3 and 5 were started by hand with the command line of `make
table-ooc` and `--report`, two seeds at a time; seed 3 was not run. Runs 6
and 7 were started by hand on one seed, and run 7 was stopped during routing.
Runs 8 and 9 are `make table-ooc` on seeds 1 to 3. The 2x6 parameters were
simulated but not placed and routed. No run met timing, so no hold figures are
recorded. The rebind times above were not measured again after runs 6 to 9.
