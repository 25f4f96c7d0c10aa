# Parser lane out of context at 120 MHz

The parser lane (`parser_lane`, 4x4 parameters, lane 0) was synthesized alone
and placed and routed by nextpnr-ecp5 in out-of-context mode on the
LFE5U-85F-8BG554 at 120 MHz, a third above the 90 MHz core clock. The run is
`make lane-ooc`, which runs seeds 1, 2 and 3 side by side (`LANE_OOC_SEEDS`
or `LANE_OOC_SEED` picks others) and fails unless every seed meets 120 MHz:

```
yosys -p "read_slang <lane sources> --top parser_lane; synth_ecp5 -top parser_lane -json lane.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed n \
  --json lane.json --report report-n.json
python3 sim/lane/lane_ooc_check.py report-1.json report-2.json report-3.json
```

The default router (router1) and placer (heap) were used with no other
settings. nextpnr reports an error for a seed below 120 MHz but still writes
its report, and the check reads the report. The unit estimate is 2,400 LUTs
and 4 block RAMs.

## Size, steps 31 to 40

Steps 31 to 40 reduce the lane from 4,079 to 3,066 LUT4s at the same clock.
Every seed still meets 120 MHz, the worst of six (seed 4) at 132.64 MHz.

```
report-1.json: clk 137.82 MHz of 120, TRELLIS_COMB 3248, DP16KD 4
report-2.json: clk 137.44 MHz of 120, TRELLIS_COMB 3248, DP16KD 4
report-3.json: clk 139.06 MHz of 120, TRELLIS_COMB 3248, DP16KD 4
Info:     Total LUT4s:      3066/83640     3%
Info:         logic LUTs:   2246/83640     2%
Info:         carry LUTs:    556/83640     0%
Info:           RAM LUTs:    176/10455     1%
Info:          RAMW LUTs:     88/20910     0%
```

| Resource | Step 30 | Step 40 |
|---|---|---|
| LUT4 (nextpnr total, with carry and RAM halves) | 4,079 | 3,066 |
| TRELLIS_COMB | 4,289 | 3,248 |
| LUT4 (yosys) | 3,053 | 2,246 |
| CCU2C | 405 | 278 |
| Distributed RAM blocks (TRELLIS_DPR16X4) | 36 | 44 |
| Flip-flops | 3,048 | 2,564 |
| DP16KD block RAMs | 4 | 4 |

| Seed | Step 30 (MHz) | Step 40 (MHz) | Change |
|---|---|---|---|
| 1 | 139.63 | 137.82 | -1.81 |
| 2 | 131.89 | 137.44 | +5.55 |
| 3 | 137.65 | 139.06 | +1.41 |
| 4 | 134.08 | 132.64 | -1.44 |
| 5 | 140.11 | 136.84 | -3.27 |
| 6 | 140.85 | 138.37 | -2.48 |
| mean | 137.37 | 137.03 | -0.34 |

Seeds 4 to 6 were run with `LANE_OOC_SEEDS="4 5 6"`, and seeds 7 to 9 of
step 40 gave 134.52, 134.34 and 137.10 MHz.

nextpnr counts each CCU2C as two LUT4s and each TRELLIS_DPR16X4 as six (four
RAM and two write-port LUTs), so its total is the yosys LUT4 count plus twice
the CCU2C count plus six times the RAM count. Steps were sized from yosys
alone with that sum, which equalled the nextpnr total at steps 34, 35 and 37
to 40, where both were read.

| Step | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 | Saved |
|---|---|---|---|---|---|---|
| 30 | before | 139.63 | 131.89 | 137.65 | 4,079 | |
| 31 | lane buffer built without read and write collision logic | | | | 4,009 | 70 |
| 32 | counters in lookup-table RAM behind one incrementer | | | | 3,756 | 253 |
| 33 | block RAM read register used as one of the two egress output stages | | | | 3,700 | 56 |
| 34 | hash string read a byte a step from the field registers | 133.05 | 139.30 | | 3,429 | 271 |
| 35 | limits 14 bits wide and loaded saturated, skip count 13 bits | 137.48 | 133.64 | 122.23 | 3,346 | 83 |
| 36 | flow hash register holds the inverted CRC | 129.22 | 122.76 | 128.40 | 3,345 | 1 |
| 37 | one counter RAM read port, shared with the register bus | 134.01 | 131.15 | 127.57 | 3,306 | 39 |
| 38 | byte queue as four byte-lane RAMs, read addresses registered | 134.25 | 136.57 | 135.59 | 3,137 | 169 |
| 39 | reserved F-TEID address tested from the captured address | 134.37 | 132.43 | 128.50 | 3,118 | 19 |
| 40 | sender F-TEID bytes selected from one 64-bit vector | 137.82 | 137.44 | 139.06 | 3,066 | 52 |

Blank cells were not placed. The lane testbench and lint passed after every
step.

Step 31. The egress read never meets a write to the same word, because the
fill test keeps the writer out of stored frames, but yosys cannot know this.
It mapped both memories to the block RAMs with read-first emulation
(`emulate read-first behavior`, `emulate transparency with write port 0` in
the memory_libmap log), which cost 93 LUT4s and 78 flip-flops. The memories
now carry `no_rw_check`.

Step 32. The eight 32-bit counters each had a carry chain, and the register
read a 32-bit 8:1 multiplexer. Together they were 435 LUT4s (measured by
taking the increments out). The counts now live in a 8 x 32 lookup-table RAM.
An event sets a pending bit, and one count a clock is read, incremented and
written back. A count is visible a few clocks after its event. The RAM is
cleared by an 8-clock sweep after reset, and the lane takes no frame during
the sweep, so no event can be lost to it.

Step 33. The egress output was a two-word register file (16 RAM blocks) and
a count. The block RAM read register holds its word while the read enable is
low, so it is now the first stage and a plain output register the second.
The read is issued when the first stage is empty or is moved on in that
clock, which still gives one word a clock.

Step 34. The 112-bit hash string register was loaded from four layouts in
both address orders and shifted a byte a clock. The string is now selected
byte by byte from the field registers by the step number, registered, and
folded into the CRC on the next clock. The hash takes the same number of
clocks as before.

Step 35. A frame holds at most 2,047 bytes, so a limit 4,095 bytes or more
ahead can never be reached. The IP length, the bearer context length and the
message limit are loaded saturated at 4,095 into 14-bit limits, and the skip
count is 13 bits. An element whose length is beyond the saturated bound now
fails the fit test instead of being entered, but it could never have ended
inside the frame, and the outcome is the same: the parse ends at the frame
end and a bearer context that is cut short is undone. Step 17 tried the same
idea with 14-bit subtractors and lost timing. Here it did not.

Step 36 saved one LUT4, because yosys had already absorbed the inversion,
and was kept because the request no longer tests the hash selection.

Step 37. The host port issues one register request per SPI word, hundreds
of clocks apart, so the register bus and the incrementer share one read port
and a register read holds the increment due in its clock. This removes the
second copy of the counter RAM (8 blocks).

Step 38. The queue was kept in flip-flops and read as a three-word window
(96 bits through a 4:1 word multiplexer), then shifted by head[1:0]. Each
byte lane of the input word now has its own 4 x 8 RAM, read at the word that
holds its first byte at or after the head and at the next word. Only 64 bits
are read, and the view turns the lanes by head[1:0]. The same arrangement in
flip-flops gave 3,199 LUT4s against 3,101 in lookup-table RAM. With the read
addresses computed from the head, the three seeds gave 124.44, 129.85 and
127.86 MHz, and registering them with the head costs 36 LUT4s:

```
clk-to-q  0.40  0.40 Source parser.head_TRELLIS_FF_Q.Q
...
  logic  0.18  3.07 Source parser.lane[2].bytes.0.1$DPRAM_COMB3.F
...
setup     0.00  8.04 Source parser.state_TRELLIS_FF_Q_15.M
1.96 ns logic, 6.07 ns routing                     seed 1, address from the head
```

Step 39 drops the reserved-address flag register and its two compares from
the byte view. The address is tested when the F-TEID is committed, which put
that test on the commit path (seed 2 of step 40, 7.28 ns).

Step 40. Icarus rejected a part select of a structure member
(`fteid[0].teid[...]`), and the sender F-TEID was rewritten as one 64-bit
vector, which came out 52 LUT4s smaller. Writing the header key the same way
gave 3,106, 40 more, so one-line changes scatter by about 40 LUT4s in
synthesis and steps 36, 39 and 40 lie within that scatter.

The limiting paths of step 40:

| Seed | Path | Delay (ns) | Logic | Routing |
|---|---|---|---|---|
| 1 | queue count through the byte count of the clock into `limit_8` | 7.26 | 2.22 | 5.04 |
| 2 | captured F-TEID address through the reserved test into the F-TEID list enable | 7.28 | 1.29 | 5.98 |
| 3 | lane RAM read address through the view into the state | 7.19 | 1.84 | 5.36 |
| 4 | lane RAM read address through the view into the state | 7.54 | 1.84 | 5.70 |
| 5 | lane RAM read address through the view into `address_chunk` | 7.31 | 1.84 | 5.47 |
| 6 | queue count through the byte count of the clock into `limit_8` | 7.23 | 2.22 | 5.01 |

### Trials not kept

| Trial | LUT4 | Against |
|---|---|---|
| view as a case on head[1:0] for each view byte | 4,141 | 4,079 (step 30) |
| view as a 16:1 byte select from the flat queue | 4,167 | 4,079 (step 30) |
| hash string through a registered source number into one flat byte select | 3,446 | 3,429 (step 34) |
| F-TEID list in lookup-table RAM, read out in order at finish | 3,348 | 3,346 (step 35) |
| IPv6 fold loaded on its first chunk instead of a clear | 3,352 | 3,345 (step 36) |
| parser state left in its binary encoding | 3,106 | 3,118 (step 39) |
| header key bytes selected from one 64-bit vector | 3,106 | 3,066 (step 40) |
| F-TEID list in lookup-table RAM, entries past the count zeroed in the request | 3,035 | 3,066 (step 40) |
| queue read pointers incremented each by its own decode of the grant | 3,125 | 3,066 (step 40) |

yosys builds the view of step 30 as eight `$shiftx` cells with a 103-bit
input and a 32-bit shift amount, but folds the constant parts away. The
usual case form was 62 LUT4s larger, and a flat 16:1 select 88 larger. The
F-TEID list in RAM saved 94 LUT4s of logic but needed 16 RAM blocks (96).
Its second form, which leaves the zero fill to the request register, was 31
LUT4s smaller, within the scatter, and adds two clocks to a frame without a
hash string, so it was not kept. The binary state encoding was within the
scatter and was not timed.

### Where the rest goes

Taking a function out of step 40 and synthesizing again gives its share:

| Taken out | LUT4 saved |
|---|---|
| flow hash (CRC, byte select, order compares and the MAC captures they alone use) | 429 |
| F-TEID captures, list and count | 357 |
| counters | 117 |
| the two 48-bit order compares alone | 71 |

The F-TEID list costs 192 LUT4s in its insertion multiplexers (three entries
of 64 bits, each loaded from the capture or from the entry before it), and
the hash byte select has 39 byte sources. Neither has a smaller form that was
found.

### Behaviour and latency

The ports and their protocols are unchanged. The parse, the hash and the
request take the same clocks as at step 30, with two exceptions: the lane
takes no frame for the 8 clocks of the counter sweep after reset, and a frame
whose length fields run past its end now stops at the first element that
cannot fit the saturated limit. With the step 30 testbench and stimulus, the
directed segment's requests came 8 clocks later than at step 30 (the sweep)
up to the frame with a 50,000-byte bearer context, and 5 clocks later from
there on. A counter read returns a count a few clocks behind its events.

The intake rate is unchanged: an element of 0 or 1 bytes still takes four
clocks, 1.0 and 1.25 bytes a clock, below the 1.39 bytes a clock of a
1 Gb/s tap. Elements of 2 bytes or more are taken at 1.5 bytes a clock or
faster.

### Checks at step 40

`make lane-lint lane-test lane-test-wrong lane-model-check` pass on step 40,
with 15,407 checks for 4x4 and 15,413 for 2x6 and 546 frames compared with
the model, and the checker fails 1 check on the corrupted value. `make
lane-test` also passes with `LANE_SEED` 2, 3, 4 and 5. The lane RTL compiles
under Icarus (`iverilog -g2012`), with the same kind of warnings about
constant selects in `always_comb` as before.

The testbench now reads counters on 25% of clocks during the random and back
to back segments, without checking the values, so that register reads meet
counter increments. A copy of the lane that does not hold the increment on a
register read fails 6 counter checks with those reads and passes every check
without them.

The top-level testbench was not run, because other units of the tree were
being changed at the time.

## Result at step 30

Every seed meets 120 MHz, the worst (seed 2) with 9.9% margin and 46.5%
above the core clock.

```
report-1.json: clk 139.63 MHz of 120, TRELLIS_COMB 4289, DP16KD 4
report-2.json: clk 131.89 MHz of 120, TRELLIS_COMB 4289, DP16KD 4
report-3.json: clk 137.65 MHz of 120, TRELLIS_COMB 4289, DP16KD 4
Info:     Total LUT4s:      4079/83640     4%
Info:               DP16KD:       4/    208     1%
Info:           TRELLIS_FF:    3048/  83640     3%
```

Seeds 4 to 6 were run the same way with `LANE_OOC_SEEDS="4 5 6"`.

| Seed | Before (MHz) | After (MHz) | Change |
|---|---|---|---|
| 1 | 108.97 | 139.63 | +30.66 |
| 2 | 110.13 | 131.89 | +21.76 |
| 3 | 112.59 | 137.65 | +25.06 |
| 4 | 114.46 | 134.08 | +19.62 |
| 5 | 118.74 | 140.11 | +21.37 |
| 6 | 117.38 | 140.85 | +23.47 |
| mean | 113.71 | 137.37 | +23.66 |

The before column is step 23, rerun on all six seeds, which reproduced the
earlier figures to the hundredth.

| Resource | Before | After |
|---|---|---|
| LUT4 (nextpnr total, with carry and RAM halves) | 4,285 | 4,079 |
| TRELLIS_COMB | 4,477 | 4,289 |
| LUT4 (yosys) | 3,275 | 3,053 |
| CCU2C | 397 | 405 |
| Flip-flops | 3,052 | 3,048 |
| DP16KD block RAMs | 4 | 4 |
| Distributed RAM write ports (TRELLIS_RAMW) | 36 | 36 |

The limiting paths are now spread over the lane:

| Seed | Path | Delay (ns) | Logic | Routing |
|---|---|---|---|---|
| 1 | queue count through the byte count of the clock into `room` | 7.16 | 2.21 | 4.95 |
| 2 | queue head through the byte view into `address_chunk` | 7.58 | 1.69 | 5.89 |
| 3 | queue head through the byte view into `address_chunk` | 7.26 | 1.68 | 5.58 |
| 4 | queue count through the byte count of the clock into `room` | 7.46 | 2.18 | 5.27 |
| 5 | queue count through the byte count of the clock into `limit_left` | 7.14 | 2.35 | 4.78 |
| 6 | lane buffer read port into the two-word output register file | 7.10 | 4.44 | 2.66 |

Seeds 2 and 3 end at the F-TEID flag test, the last decision still taken
from the byte view in the clock that reads it. Seed 6 spends 4.26 ns in the
clock-to-output of the unregistered DP16KD read port.

## Steps 24 to 30

Each step was run on seeds 1 to 3, and from step 26 on seeds 4 to 6 as
well. The lane testbench and lint passed after every step.

| Step | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | LUT4 |
|---|---|---|---|---|---|---|---|---|
| 23 | before | 108.97 | 110.13 | 112.59 | 114.46 | 118.74 | 117.38 | 4,285 |
| 24 | element decode a clock after the element header, EtherType tested from its register | 124.08 | 120.19 | 115.51 | | | | 4,117 |
| 25 | free pointer of the fill test registered | 122.26 | 102.36 | 115.06 | | | | 4,076 |
| 26 | limit tests registered for the next clock | 139.78 | 136.93 | 137.76 | 133.90 | 137.06 | 131.08 | 4,168 |
| 27 | IPv4, IPv6 and GTPv2-C version tests and the reserved F-TEID address test registered | 133.32 | 122.99 | 129.99 | 129.28 | 126.50 | 135.03 | 4,114 |
| 28 | destination decoded one-hot when the response arrives | 138.12 | 134.70 | 131.72 | 130.14 | 135.46 | 131.54 | 4,107 |
| 29 | address order of the hash string compared a clock before the load | 134.52 | 126.33 | 132.38 | 135.83 | 131.94 | 129.43 | 4,072 |
| 30 | fragment offset test registered at capture (kept) | 139.63 | 131.89 | 137.65 | 134.08 | 140.11 | 140.85 | 4,079 |

Step 24 takes the byte view out of the element decode. The element header
state now only captures the type, length and instance, and a new decode
state forms the take tests, the byte need and the fit test from those
registers on the next clock. The previous element is committed by then, so
the tests no longer exclude a commit in flight. The EtherType and the VLAN
TPIDs are compared in a state of their own after the two bytes are taken.
All three seeds then ended at the lane buffer fill test (8.06 to 8.66 ns),
from the slot ring head through the ring count, the free pointer multiplexer
and the 12-bit subtractor into `buffer_full`.

Step 25 registers the free pointer. It is then a clock older than the write
pointer, which can only overstate the fill, so the drop rule is unchanged.
This exposed the path that the view paths had hidden, from `limit_left`
through the limit tests (`limit_4`, `limit_8`, `bound_4`) and the byte count
of the clock into the 18-bit limit subtractor:

```
clk-to-q  0.40  0.40 Source parser.limit_left_TRELLIS_FF_Q_11.Q
...
setup     0.00  9.77 Source parser.limit_left_TRELLIS_FF_Q_14.M
3.21 ns logic, 6.56 ns routing                                     seed 2
```

Step 26 registers the three limit tests for the next clock. The lane takes at
most twelve bytes a clock, so a limit of 32 or more stays at eight or more,
and the registered test needs only the sign, a zero test of bits 17 to 5 and
a 6-bit subtraction of the byte count from bits 4 to 0. A limit loaded from a
header (the IP total length, the GTPv2-C message length, a bearer context
length, the frame start) is not a subtraction, so the tests are stale on the
clock after the load. The message limit, the bearer context and the frame
start load the tests with the limit. After the IP length loads the next state
never reads the tests. The testbench fails 273 checks when the bearer context
load is taken out. Taking out the message limit load passes, although the
three new directed cases with a message length that ends at or just after the
GTPv2-C header reach that clock, because the fit test of the element still
rejects the element that the stale test lets the parser read.

Two trials measured what each part of steps 24 to 26 contributes, on seeds 1
to 3:

| Trial | Seed 1 | Seed 2 | Seed 3 | LUT4 |
|---|---|---|---|---|
| steps 25 and 26 on step 23, decode not moved | 116.25 | 119.95 | 118.55 | 4,256 |
| step 26 without the EtherType state | 127.67 | 128.57 | 130.62 | 4,288 |

Steps 27 to 30 took the paths that step 26 left. Step 27 tests the IP and
GTPv2-C versions from registers on the clock after the header word, which
moves the decision into the next state at no extra clock, and keeps a
reserved-address flag beside the F-TEID address. Four of its six seeds then
ended at the response path, from the order pointer through the slot analyzer
and disposition RAM and the destination compare into the queue write
pointers. Step 28 removed that path by storing the destination one-hot when
the response arrives. Steps 29 and 30 moved the two 48-bit address order
tests of the hash string into the finish state and the 13-bit fragment offset
test to its capture. Steps 26 to 30 lie within the scatter of the seeds (123
to 141 MHz), so their order among themselves is not significant. Step 30 is
kept because it is smaller than step 26 and every step after 26 removes a
path that was critical on some seed.

No earlier case had a wrong IPv6 or GTPv2-C version, so an IPv6 header with
version 4 and a version 1 header on the GTP-C port were added with step 27.
With the IPv6 or the GTPv2-C version test forced to pass, the testbench fails
3 or 8 checks.

A further trial took the F-TEID flag test of seeds 2 and 3 off the byte view
by choosing the address state from registered flags a clock later, which
costs a clock for every F-TEID without an IPv4 address. It gave 130.48,
134.95, 133.49, 133.39, 130.33 and 138.26 MHz on seeds 1 to 6 with 4,065
LUT4s, no better than step 30 within the scatter, and was not kept.

The parse takes one more clock per information element and one per EtherType
or tag. The latency was measured on the lane testbench's directed and
counters frames with no stalls, on a copy of the testbench that logs the
first and last word of each frame (the copy is not committed):

| Measure | Before | After |
|---|---|---|
| last word to request, 1514-byte G-PDU | 15 clocks | 15 clocks |
| last word to request, GTPv2-C messages | 15 to 24 clocks | 15 to 25 clocks |
| receive clocks, 155-byte create session response | 54 | 63 |
| receive clocks, 64 directed and counters frames | 2,636 | 2,696 |

The parser holds the receive stream while it works through small elements,
so a control message takes longer to enter, while its request follows the
last word 0 to 2 clocks later than before. A message made only of empty
elements is now taken at one byte a clock, against 1.33 before. Both are
below the 1.39 bytes a clock of a 1 Gb/s tap at the core clock, so such a
message backs up into the MAC receive FIFO, as it already did.

## Checks at step 30

On the kept source `make lane-lint lane-test lane-test-wrong
lane-model-check` pass, with 15,407 checks for 4x4 and 15,413 for 2x6 and 546
frames compared with the model, and `make lane-test` also passes with
`LANE_SEED` 2, 3 and 4. The lane compiles under Icarus.

The top-level testbench (`make test-top-all`) gave 56 passed and 10 expected
failures on the tree as it stood when step 30 was made. A later run on the
tree as it then stood gave 46 failed, 10 passed and 10 expected failures, and
a copy of that tree with the step 23 lane failed the same 46 cases with the
same first mismatches, so the lane change is not their cause.

## Steps 1 to 23

The first version kept absolute byte positions and compared them with 17-bit
limits in every state, decoded each element in the clock that read its
header, and applied one "enough bytes" test to every capture enable. It
reached 69.35 MHz. The lane logic was then restructured in the steps below,
each rerun on the same settings. The lane testbench passed after every step.
Step 23 reached 108.97 to 118.74 MHz, and at that point five of the six
critical paths ran from the queue head through the byte view into the
element decode (`dispatch_need`, through the IMSI length and take tests) or
the parser state, with 2.2 to 2.6 ns of logic and 5.8 to 6.9 ns of routing.
The sixth ended at the lane buffer fill test.

| Step | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 |
|---|---|---|---|---|---|
| 1 | first version | 69.35 | | | 5,113 |
| 2 | limits kept as counts from the queue head, element header registered | 74.74 | | | 4,960 |
| 3 | element decode registered | 78.00 | | | |
| 4 | byte test written per state | 79.80 | | | |
| 5 | message length limit applied a clock late | 83.52 | | | |
| 6 | VLAN tag taken in two 2-byte steps | 80.27 | | | |
| 7 | egress want bits and queue heads registered, slot read a clock after the grant | 103.31 | 97.40 | | |
| 8 | view as a word select and a byte shift, element need registered | 101.40 | 102.05 | | 4,142 |
| 9 | byte count decoded as a thermometer code | 93.42 | 91.73 | | 3,981 |
| 10 | plain captures loaded without the byte test | 99.53 | 95.37 | | 4,402 |
| 11 | byte tests per state in every arm, the shared test only ends a starved parse | 107.69 | 106.66 | | 4,907 |
| 12 | element commit on the clock after the element, finish split in two clocks | 107.93 | 107.18 | | 4,064 |
| 13 | byte queue in flip-flops, slot-full flag registered, no F-TEID clear at frame start | 107.25 | 109.34 | 115.73 | 4,402 |
| 14 | IPv6 F-TEID fold loads on its first chunk instead of a clear | 118.69 | 114.55 | 114.88 | 4,389 |
| 15 | skip test back on a carry chain | 121.05 | 115.25 | 107.28 | 4,357 |
| 16 | limits moved by whole elements (reverted) | 100.17 | 105.56 | 105.71 | 4,175 |
| 17 | limits saturated at 4,095 bytes, 14-bit subtractors (reverted) | 107.99 | 109.71 | 105.97 | 4,243 |
| 18 | step 15 rewritten for Icarus (no `inside`, no enum conditional operators, packed F-TEID list) | 107.16 | 113.51 | 106.21 | 4,312 |
| 19 | receive ready from a registered room flag | 110.45 | 108.10 | 111.09 | 4,207 |
| 20 | counter, port name and F-TEID fixes, finished-parse register, drop decided at the last word | 100.09 | 115.82 | 108.55 | 4,193 |
| 21 | IP limit loaded from a registered length, GTP message and sequence number captured without a view-dependent enable, protocol tests registered | 115.98 | 119.49 | 114.09 | 4,391 |
| 22 | receive handshake from registers (accepting flag, frame-length flag, registered fill test) | 116.52 | 109.79 | 113.64 | 4,415 |
| 23 | skip test registered for the next clock, both outcomes formed before the write enable | 108.97 | 110.13 | 112.59 | 4,285 |

Step 7 removed the other long path, from the crossbar grant through the
queue of slot numbers and the slot table into the word count. Step 14 also
ran seed 4 at 116.51 MHz, step 15 seed 4 at 114.84 MHz, and step 18 seeds 4
to 6 at 108.77, 114.19 and 113.30 MHz. Step 19 takes the queue room test
off the receive handshake, which had put the head register on the path to
every queue write enable. Step 16 took the skip comparison off the limit
subtractors but put a wider multiplexer in front of them and lost 15 MHz, so
it was reverted. Step 17 shortened the limit subtractors from 18 to 14 bits
and lost on every seed, which points at placement and routing of the wide
byte-count fan-out rather than at the subtractor itself. Blank cells were not
recorded, because those logs were overwritten by the next step. A trial of
`--router router2` on the step 14 netlist gave 92.99 MHz on seed 2 and was
not pursued.

Step 20 changed function, not timing, and its seeds show the placement noise
of a larger netlist. Its critical paths ran from the queue head through the
byte view into the sequence number enable (seed 1), into the IP limit load
(seed 2), and from the protocol through the consumed count into the limit
subtractor (seed 3). Step 21 removed the first two kinds. The IP total length
is now captured plainly and loaded into the limit on the next clock, and the
GTP-U message and the GTPv2-C message and sequence number are taken in the
clock after the header test, so no view comparison drives a wide enable.
Step 22 then removed the receive handshake paths that seeds 2 and 3 of step
21 showed (state decode into `in_ready`, the 12-bit frame length compare into
the parser cancel). Step 23 removed the skip comparison from the consumed
count. The comparison is made a clock early from the length the current
state hands to the skip, so the consumed count of a skip clock is selected by
a register. A first form of step 23 put the queue write enable in front of an
adder and made that the critical path on two seeds (117.83, 115.21, 116.81,
then 109.25, 111.20 and 106.30 on seeds 4 to 6). The kept form compares
both cases before the enable picks one. Before the F-TEID mask of step 20 was
rewritten for Icarus it gave 114.71, 114.98, 106.67, 113.25, 110.35 and
111.12 MHz on seeds 1 to 6, and step 23 the figures in the before column of
the table above.

## Open

* The lane is 3,066 LUT4s against the estimate of 2,400 (4,079 at step 30).
  With four lanes in the 4x4 variant this adds about 2,700 LUT4s to the
  plan's total.
* Elements of 0 and 1 bytes are taken at 1.0 and 1.25 bytes a clock, below
  the 1.39 bytes a clock of a 1 Gb/s tap.
* The counter increment waits while a register read holds the RAM read port.
  Register requests every clock would starve it, and a second event on a
  waiting counter would be lost. The host port cannot issue requests that
  fast.
* The F-TEID flag test in the dispatch state is the last decision taken from
  the byte view in the clock that reads it (seeds 2 and 3). Moving it to the
  next clock did not help (see the trial above).
* The lane buffer read port is not registered in the block RAM. It now
  feeds the egress output register directly.
* No run in the full device was made, and the netlist was not simulated. Only
  the RTL testbenches were run.
* The limit tests are stale for one clock after an IP length load. This is
  safe only because no state that reads them follows such a load. The
  testbench cannot exercise that clock, and no formal check was written.
