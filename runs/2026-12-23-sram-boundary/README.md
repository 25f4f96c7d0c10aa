# SRAM controller: registered client boundary and held writes across a reset

The tree is 7574154 with the changes below, not committed when these runs
were made.

## Cause

In the 2x6 route of a838750 sram_core_clk failed at 118.01 MHz. Since the
write runs the command register of the SRAM sequencer took the next command
in the clock of a start, so the held-write test, the start of a read and the
command queue's read enable (the clock enable of its 100-bit output
register) were one path, placed along the whole SRAM region.

```
clk-to-q 0.40 0.40 Source sram.sram_run_TRELLIS_FF_Q.Q
routing 2.13 2.53 Net sram.sram_run (91,2) -> (44,2)
routing 1.91 6.62 Net sram.queue_take (49,3) -> (90,3)
routing 1.68 8.47 Net sram.command_queue.load_output (90,3) -> (60,3)
```

In the same route core_clk's worst path ran from the pending queue
manager's reset register through its port's combinational request valid,
the controller's client arbiter and into the count of outstanding reads
(11.14 ns).

A write held while later reads passed it was cleared with the sequencer
when the SRAM domain was reset (design review row S5). The reads that
passed it could already be answered.

## Change

SRAM side:

* A next register sits between the queue's output register and the command
  register. The queue's read enable is the next register's emptiness, a
  register. The command register loads from the next register when it holds
  a command, and from the queue's output register otherwise.
* The next register keeps its own comparison with the held writes, and a
  write held while it waits is compared with it in that clock. Each pair
  comparison is built from kept two-bit groups and kept partial products,
  because synthesis otherwise chained them (up to seven LUTs).
* `sram_run` no longer takes part in the start or the take. It empties the
  command and next registers one clock after the hold.
* The 70 write data bits of the command register load whenever no write
  waits in it, and `current` loads on every clock, so the start of a read
  no longer drives their enables. Client and tag of the stage register come
  from `second_word`, and the run limit `run_spent` is a register.
* The read words are taken from the input registers into fabric registers
  before the parity is formed, because the input registers span the top
  edge. This adds one SRAM clock to every read.
* Held writes, the run and the pair in progress are not cleared by a hold.
  With the command register empty, the run starts and sends them. CEN# and
  OE# rise five clocks after the reset once no write is held and no pair is
  half sent (S5).

Core side and clients:

* Each client's request lands in two registers of that client, and
  `request_ready` is their registered room flag. The arbiter serves the
  landing registers. Ready is low from the second clock of a hold until the
  second clock after the restart (the first clock after it before), and a
  request taken in the first clock of a hold is dropped and replayed.
* `read_credit` is a register.
* The command queue takes at most 13 commands (`QUEUE_LIMIT`, a new
  parameter of `sram_async_fifo`), so that a write has at most 31 newer
  requests of its client behind it even when the pending port's two output
  registers are counted: 8 passing reads, 3 held writes, the command, next
  and queue output registers, 13 queued, 2 landing and 2 port registers.
* `pending_sram_port` issues into two output registers, and the SRAM request
  and valid leave from the first. Stream and sequencer see a registered room
  flag as ready. A restart empties the registers, and the replay covers
  them because they were journalled at issue. The manager's check of its
  reads ahead now takes the writes as issued (`issue_write`, `issue_pair`),
  the moment it saw before.
* `table_port` already drove its request from registers, and is unchanged.

## Timing

`make sram-ooc` (177.02 MHz SRAM side, 120 MHz core side) and `make sram-io`
(the controller on its own pins, seed 1). The before column is 7574154 run
on the same machine with the same commands.

| Run | Seed | core_clk before | core_clk after | sram_clk before | sram_clk after |
|---|---|---|---|---|---|
| out of context | 1 | 160.13 MHz | 152.67 MHz | 181.06 MHz | 205.59 MHz |
| out of context | 2 | 167.48 MHz | 159.80 MHz | 189.93 MHz | 208.59 MHz |
| out of context | 3 | 159.13 MHz | 153.82 MHz | 183.32 MHz | 194.74 MHz |
| on its pins (`sram-io`) | 1 | 148.39 MHz | 130.91 MHz | 190.55 MHz | 177.40 MHz |

Out of context the SRAM side gains 12 to 19 MHz. On its pins it passes by
0.38 MHz only, and is worse than before. The worst path there is now the
hazard test, the start of a read and the command register's enable, with
the command's pair bits placed beside the address pins:

```
clk-to-q  0.40  0.40 Source controller.command_match_TRELLIS_FF_Q_2.Q
routing  0.79  3.99 Net controller.queue_take_LUT4_Z_D[2] (58,6) -> (61,7)
routing  1.47  5.64 Net controller.queue_take (61,7) -> (88,7)
setup  0.00  5.64 Source controller.command_TRELLIS_FF_Q_96.CE
```

Out of context the worst SRAM path of every seed is a pair comparison into
`command_match` (4.79 to 5.14 ns), and the queue's read enable is on none.
Intermediate versions of this change ranged from 156 to 181 MHz on the pins
with seed 1, and a version that decided the hazard as a register when the
read was loaded was slower (5.79 ns into that register) and was not kept.
The core side's worst path on the pins runs from the reset handshake's
acknowledge through the hold, the arbiter and the credit count into
`read_credit` (7.64 ns).

| Utilisation after packing, seed 1 | Before | After |
|---|---|---|
| TRELLIS_COMB | 1222 | 1916 |
| TRELLIS_FF | 1133 | 1874 |
| TRELLIS_RAMW | 63 | 63 |

## Efficiency and rate

`make sram-rate`, before on 7574154's controller with this tree's testbench:

| Mix | Before | After |
|---|---|---|
| strict alternation | 90.91 % | 90.91 % |
| pending 64-byte, whole operations | 91.42 % | 91.33 % |
| pending 64-byte, requests mixed | 89.79 % | 89.51 % |
| lookups and binds, whole operations | 93.78 % | 93.72 % |
| lookups and binds, requests mixed | 93.54 % | 93.53 % |

`make pending-rate` (60 clocks): 43.6 to 44.1 clocks an enqueue and 45.3 to
46.0 a released record. Its testbench models the SRAM client port itself,
so these figures include the port's output registers but not the
controller's landing registers, its queue limit or the extra read clock.

```
rate: 384 enqueues of 64 bytes in 16924 clocks, 44.1 clocks each
rate: 432 records of 64 bytes released in 19853 clocks, 46.0 clocks each
```

## Held write across a reset

The unit testbench gained a case: a write is held behind twelve reads and
passed by reads of another client, and the SRAM domain is reset in the
clock after the first of those reads is answered. It checks that the write
was still held at the reset and that the pair in the SRAM holds its data
afterwards. The same testbench on the controller of 7574154:

```
FAIL at 200222000: held write across an sram domain reset: pair stored as fffffffff fffffffff
20266 passed, 4 failed
```

The other three failures of that run are the new restart timing (ready in
the clock after the restart, and ready in the hold). A planted fault
`held_lost_at_reset` clears the held writes on the hold again and is caught
(20203 passed, 10 failed). The longest time from a domain reset to CEN# high
seen in the testbench was 12 SRAM clocks.

## Testbench changes

The controller testbench follows the order at the pins and the expected
data from the pushes into the crossing, because requests of different
clients may now leave their landing registers in another order than they
were taken. The replay bound is still counted from the client's port. The
pending testbench (`sim/pending/tb_pending.sv`) picks the header write for a
planted fault when the manager hands it to the port, and its SRAM model
takes no request in the restart clock and the clock after it, as the
controller does.

## Checks

| Command | Result |
|---|---|
| `make sram-lint` | pass |
| `make sram-test`, budget phase | 20213 passed, 0 failed |
| `make sram-test`, zero delays, seed 7 | 19903 passed, 0 failed |
| `make sram-test`, Icarus | 20095 passed, 0 failed |
| `make sram-rate` | 13 passed, 0 failed |
| `make sram-mutants` | 9 of 9 faults caught |
| `make pending-test` | 36 runs exit 0, reversed order expectation caught |
| `make pending-rate` | 44.1 and 46.0 clocks, within 60 |
| `make table-test` | 42 runs pass |
| `make lint` | pass |
| `NPB_TOP_JOBS=2 make test-top VARIANT=2x6` | 57 passed, 1 xfailed, in 767 s |

## Not done or not checked

* The scrubber still forms its SRAM request from its state, so the table
  engine's scrubber request is not from a register.
* Responses and the restart are used in logic by the clients before their
  registers. No client takes them into a register of its own first.
* On its own pins the SRAM side passes 177.02 MHz by 0.38 MHz, not with the
  margin that was sought.
* No full-device route was made, so the effect on the 118.01 MHz of
  sram_core_clk and the 11.14 ns core_clk path is not measured.
* The pending-rate figures do not include the controller's own added
  latency (landing register, next register, read word register).
* `make boundaries`, `host-ooc` and `sram-io-fault` were not run.
* The SRAM budget chapter still gives 29 newer requests and CEN# five clocks
  after the reset.
