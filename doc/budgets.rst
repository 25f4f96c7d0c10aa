Budgets
=======

The sizes and margins below follow from the specification's rates and the
rules of the specification chapter. A 64-byte frame occupies 84 bytes of line
time (1,488,095 frames a second at 1 Gb/s) and a 1518-byte frame 1,538 bytes
(81,274 frames a second). Word counts are 36-bit SRAM words, and every SRAM
request is a word pair.

SRAM accesses
-------------

The SRAM gives 93.33M word accesses a second at 70% of 133.33 MHz, the floor
kept for interleavings that the clients do not promise. The SRAM controller
holds writes while later reads go ahead and sends them in runs, and with its
command queue full the mixes below reach 89.79% to 93.78% of the clock and
strict alternation 90.91% (SRAM timing budget, Efficiency, run
2026-12-22-sram-grouping). At 89.79% the SRAM gives 119.7M words a second.
No worst mix below fits in 93.33M, and every one fits in 119.7M (see Worst
mixes). The mixes were built from the word counts of this chapter, not from
the clients' traffic at the top level.

Cost of each operation
~~~~~~~~~~~~~~~~~~~~~~

=====================================  =====  ================================
Operation                              Words  Made of
=====================================  =====  ================================
lookup of a bound key                  4.53   1.127 buckets and 0.013 pairs
                                              of moves home
lookup of an absent key                8      both buckets, every overflow
                                              count saturated
record of a 64-byte frame              18     header pair and 60 bytes in 8
                                              pairs
record of a 1518-byte frame            382    header pair and 1,514 bytes in
                                              190 pairs
enqueue beyond the record              8      descriptor read and write,
                                              previous header read and write
release beyond the record              0      the active set holds the
                                              descriptor
queue, once                            8      descriptor written at creation
                                              and read at admission, pending
                                              slot inserted and rewritten at
                                              drain end
insert beyond its lookup               3.10   0.224 buckets and 1.103 pairs
key bind                               11.10  lookup of an absent key and
                                              insert
binding message, worst                 82.60  create session request with an
                                              unknown header key: eight
                                              lookups of absent keys, six
                                              inserts
create session request, no header key  71.50  seven lookups of absent keys,
                                              five inserts
scrubber                               4      per bucket, 262,144 buckets a
                                              second
scrubber clear                         2      per slot, at most one per key
                                              bound
scrubber clear in an alternate bucket  +8     primary bucket read and its
                                              overflow count written back
scrubber return check                  4      primary bucket read for each
                                              key in its alternate bucket,
                                              at most a quarter of 262,144
                                              keys a second
=====================================  =====  ================================

A pending frame costs its record twice (in and out) and either the enqueue
extras or, when it is the only frame of its queue, the queue's own 8 words:
44 words for a 64-byte frame and 772 for a 1518-byte frame. The IMSI key and
the connection key of the PDN accounting add 22.20 words to a create session
exchange. The descriptors add 4 words to every pending frame after the first
of its queue, beside the 4 of the link update.

The pending queue manager reads a frame's descriptor and the previous header
before it takes its lock, and the header of an active queue's next record
while it stages the record before it. These reads replace the reads made
under the lock one for one. A read ahead costs its 2 words again when its
pair is written before it is used, and is lost when the queue turns out to
hold no record. The tail walk reads the header at the log tail only when the
release has not found that record at the head of an active queue, so records
released in log order cost nothing beyond the record. In the unit testbench
(64-byte frames of 48 keys, run 2026-12-22-pending-reads-ahead) an enqueue took 25.96
words and a released record 18.67, against 25.96 and 22.44 before that run.
The difference is mostly the tail walk's header reads, which the table above
never counted.

Table under churn
~~~~~~~~~~~~~~~~~

The lookup and insert figures are those of the reference model of the
specification's table at 262,144 keys, which fill half of its slots, under
churn at the control rate. Each round removes a random key and inserts a new
one, 150,000 rounds a second against the scrubber's pass of one second, and
is followed by 28 lookups of random bound keys, 4.2M a second, about the
lookups of bound frames in the mixes (run 2026-12-23-budgets, seed 1, two
turnovers of the keys).

A lookup of a bound key reads 1.127 buckets, because 12.8% of the keys are
guests. That guest share is the one used throughout this chapter. The 10.4%
that a Poisson bucket load of 1 gives with primary-first placement holds only
for a freshly filled table. One lookup in 150 (0.66%) moves its key home, at
2.5 pairs a move, or 2 pairs when the counts are saturated.

A lookup of an absent key reads the alternate bucket whenever the overflow
count of its primary is not zero, and a count of 3 stays until a flush. Under
churn every bucket reaches 3 in time. In each turnover of the keys about 1.4%
of the buckets not yet saturated become saturated, so after ``t`` turnovers
about ``1 - exp(-0.014 t)`` of the buckets are, and the share does not level
off short of all of them. In the table of 4,096 keys every bucket was
saturated from turnover 570 to the end of the run at 1,000:

==========  ==========  ==========  ==========  ==========
Keys        Turnovers   Saturated   Miss,       Key bind,
                        buckets     buckets     words
==========  ==========  ==========  ==========  ==========
262,144     2           3.3%        1.113       8.98
4,096       10          12.5%       1.200       9.04
4,096       50          50.1%       1.540       9.91
4,096       100         75.7%       1.776       10.52
4,096       200         93.8%       1.943       10.96
4,096       300         98.5%       1.986       11.07
4,096       570         100%        2.000       11.10
262,144     all counts  100%        2.000       11.10
            set to 3
==========  ==========  ==========  ==========  ==========

The miss figures of the small table are the share of buckets with a count
that is not zero, plus one, and the key bind is the mean over the turnovers
before the row. At 150,000 replacements a second a turnover takes 1.75 s, so
half of the buckets are saturated about 90 s after a flush, 98.5% after about
9 minutes and all of them after about 17. The budget therefore takes a lookup of an absent key at 2
buckets, the level that every bucket reaches. Lookups of bound keys do not
change, because a key in its primary bucket is found before the count is
read, and the guest share stays the same.

With every count at 3 an insert reads 0.224 buckets beyond its lookup and
writes 1.103 pairs, against 0.432 and 1.403 two turnovers after a flush,
because step 3 of Insert finds the alternate bucket already read and a count
of 3 is never written. A key bind then costs 11.10 words against 8.98.
31.3% of the inserts find their primary bucket full. The longest insert seen
read 11 buckets beyond its lookup, where Insert allows 15.

The long runs use a table of 4,096 buckets and 4,096 keys, the same load,
with the scrubber's pass at the same share of a turnover (2,344 rounds) and
the same 28 lookups a round. Whether a bucket saturates depends on the keys
whose primary or alternate bucket it is and on the buckets that those keys
can move to, and their number per bucket at one load does not depend on the
size of the table, so neither does the saturated share after ``t``
turnovers. The runs agree where they overlap. After two turnovers 3.3% of the
buckets are saturated in both sizes, and a table of 32,768 keys without the
lookups gives 11.2% and 1.210 buckets a miss after eight turnovers, where
262,144 keys gave 11.2% and 1.209 (run 2026-12-22-table-churn). The last row
is a run at full size with every count set to 3 after the fill. Its slots
follow those of the run without it exactly, because no step of the table
depends on a count other than through whether it is zero, and its hits and
guests agree with that run to four digits.

Control traffic
~~~~~~~~~~~~~~~

At the control rate, 150,000 binding messages a second at the worst 82.60
words cost 12.39M. The worst message is a create session request whose
header key is not known. Its header, IMSI and sender F-TEID keys are looked
up to find the session, and then the header, the IMSI and four F-TEID keys
are bound, each bind but the header's with a lookup of its own, as LOOKUPS
counts them. The engine prefetches the primary buckets of a control message
and may save some of these reads, which was not measured. Every key bound
can later need one scrubber clear, and a message binds at most six keys, so
clears cost at most 1.80M. The clears of the 12.8% of keys that are guests
add 0.92M for the overflow count. The scrubber's reads cost 1.05M, and its
return checks at most 0.26M (the model measures 0.16M for the returns,
stash returns and the engine's reads and writes for them). Control and
scrubbing together take 16.42M.

Control messages take line time too. At 150,000 a second and at least 170
bytes of line time each, they use 204 Mb/s of the taps. The mixes below take
that line time from their bound frames, because the messages' own lookups are
in their binding cost.

Worst mixes
~~~~~~~~~~~

Every mix has control at its rate, and bound 64-byte frames fill the rest of
the line. A bound frame costs a lookup of a bound key. Every pending frame is
taken as the first frame of a new key, which costs a lookup of an absent key
and an insert beyond the slot pair that the queue's row holds, 9.10 words.

================================  =========  =======  =======  =======  ========  ======  ======
Mix                               Bound      Lookups  Pending  Control  Total     Of      Of
                                  frames                                          93.33M  119.7M
================================  =========  =======  =======  =======  ========  ======  ======
4x4, 1 Gb/s of 1518-byte pending  4.16 Mpps  19.61M   62.74M   16.42M   98.77M    105.8%  82.5%
4x4, 1 Gb/s of 64-byte pending    4.16 Mpps  32.41M   65.48M   16.42M   114.30M   122.5%  95.5%
2x6, 1 Gb/s of 64-byte pending    1.18 Mpps  18.91M   65.48M   16.42M   100.81M   108.0%  84.2%
================================  =========  =======  =======  =======  ========  ======  ======

No mix fits in the 93.33M of the 70% floor. All three fit only at the
efficiency that the SRAM controller measures (89.79%, 119.7M), the 4x4 mix of
64-byte pending frames with 5.4M to spare. Two turnovers after a flush, with
a miss at 1.113 buckets and a key bind at 8.98 words, the mixes need 95.65M,
108.21M and 94.70M, so none fits at 70% then either. The binding messages
decide the mix with 1518-byte pending traffic: with every lookup at one
bucket it still needs 96.54M, and it would fit with the worst message at
46.3 words.

At 93.33M, beside the bound frames and control of the table, 1518-byte
pending traffic is lossless up to 0.91 Gb/s, and 64-byte pending traffic up
to 0.73 Gb/s in the 4x4 variant and 0.91 Gb/s in the 2x6. Above that the
SRAM saturates, the pending queue manager (second in priority) falls behind,
lanes wait on their handover, and full lane buffers drop frames at ingress
(lane FULL). These are missed targets at the 70% floor and are listed in the
design review table (C6).

The lookups of bound keys are measured at 150,000 new keys a second. The
64-byte mixes insert 1,488,095 pending keys a second, a rate at which the
table was not measured. At 900,000 a second a lookup of a bound key read
1.149 buckets (run 2026-12-22-table-churn).

When every 64-byte pending frame is a new key and the keys are bound out of
arrival order, the record at the log tail is seldom at the head of an active
queue when the tail walk reaches it, so nearly every released record costs a
tail header read. A frame of a new queue has no tail header read ahead
(specification, Enqueue), so no read ahead of an empty queue is lost. The
pending unit testbench measures this mix (case ``new_keys``, run
2026-12-23-pending) at 46.96 words of the pending queue manager a frame, 22.00
to log it and 24.96 to bind and release it, against 47.71 before that change
and the 44 of the table above, which leaves out the descriptor written by a
queue's first enqueue and the descriptor read and written by its binding.
With the measured figure the 2x6 mix needs 69.88M for its pending traffic
and 105.21M in all, 112.7% of the 70% floor and 87.9% of 119.7M. The 4x4 mixes
leave out the same accesses.

Pending log and queue pool
--------------------------

Record lifetime
~~~~~~~~~~~~~~~

Take a key of rate ``r`` that waited ``T`` before its binding, so its backlog
is ``rT``. Let ``d`` be the load of frames sent direct to its analyzer. While
the analyzer is offered no more than its line, ``d`` plus the rates of all the
keys released to it is at most 1. A release may use all of the link that the
direct load leaves, because it writes whenever the egress queue holds less
than two maximum frames (24 us of line) and has its next record staged, so the
analyzer's releases together get at least ``1 - d``.

The release sends the record that arrived first among its active queues. That
is earliest-deadline-first with every deadline at arrival plus ``T``. Sending
every record exactly ``T`` after its arrival would be a feasible schedule,
because the records leaving at any moment arrived ``T`` earlier at a total rate
of at most ``1 - d``. Earliest-deadline-first meets every deadline that any
schedule meets, so each record leaves the log within ``T`` of its arrival.
Records of a key that arrive after the binding are behind at most ``rT`` and
leave sooner. A queue can outlive ``T`` while its key keeps sending, but none
of its records can.

A record that has left the log still waits in the egress queue, at most the
24 KB queue at 1 Gb/s, 197 us. With ``T`` at most 30,000 us plus the 8 us
timeout tick, every record is out of the log within 30,205 us and out of the
box within 30,402 us. The bound holds while at most 64 queues drain at once,
the size of the active set.

Log span
~~~~~~~~

The log holds 958,464 words (479,232 pairs) once the descriptors take 90,112
words at the top of the pending region. Records start on 4-word units, so a
1518-byte frame takes 384 words and a 64-byte frame 20. The worst frame length
for space per line byte is 1517 bytes (384 words for 1,537 bytes).

=======================  ==========  ==========  ==========  ===========
Pending traffic, 1 Gb/s  Words/s     Span in     Log         Margin
                                     30,205 us
=======================  ==========  ==========  ==========  ===========
1518-byte frames         31.21M      942,667     958,464     15,797
                                                             (1.6%)
1517-byte frames         31.23M      943,280     958,464     15,184
                                                             (1.6%)
64-byte frames           29.76M      898,947     958,464     59,517
                                                             (6.2%)
=======================  ==========  ==========  ==========  ===========

Queue pool
~~~~~~~~~~

With every 64-byte pending frame a new key, 1,488,095 queues a second each
live 30,205 us, so 44,948 are live at once. The pool of 45,056 leaves 108. A
key with more than one frame uses one queue for all of them, so fewer queues
are needed at any lower share of new keys.

Latency of a bound frame
------------------------

A bound 1518-byte frame through an idle analyzer port, from its first bit at
the tap to its last bit at the analyzer:

======================================  =========
Step                                    Time
======================================  =========
receive, 1,526 bytes with preamble      12.21 us
last word through the receive FIFO,     0.30 us
lane buffer and flow hash (17 clocks)
engine, behind one binding message of   3.00 us
six keys and two bucket reads
lane copy behind one copy to another    2.27 us
queue (190 words and 14 clocks of
grant and queue pipeline)
egress start, transmit FIFO and         0.30 us
crossing
transmit, 1,526 bytes                   12.21 us
total                                   30.29 us
======================================  =========

The limit is 40 us, so the margin is 9.71 us. The source VLAN tag adds
4 bytes, 32 ns. The engine's 3.00 us holds only when the keys of the message
ahead need few relocation and session map reads, and the worst message takes
far longer (see Engine time of a binding message).

Engine time of a binding message
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst binding message is a create session request with an unknown header
key, an IMSI and four F-TEIDs. The header, the IMSI and the sender F-TEID are
looked up to find the session, a session is allocated, and the six keys are
then bound one after another, each with a lookup and an insert. The prefetch
reads the primary buckets of all six keys ahead, and the lookup queue reads
the header's, so only the alternate buckets and the insert steps wait for the
SRAM. The reads of one insert step are issued together, but each step waits
for the one before it and each key for the key before it.

An insert reads at most 14 buckets with its lookup, because each slot of the
primary bucket holds either a guest, whose primary is read in step 2, or a
candidate, whose target and two step 5 buckets are read. With every overflow
count at 3, as under churn, the lookup reads the alternate bucket, and a key
that fails after step 5 waits for three round trips: the alternate, the four
targets and the eight buckets of step 5. The free slot check of a bucket
reads the session map for each slot that is bound to a full session and
lives in its own primary, and the stash search reads it for each entry bound
to a full session. At a table and stash full of live keys of full sessions a
key therefore makes 44 map reads: both slots of its primary, its alternate,
the four targets and the eight step 5 buckets, and the 16 stash entries.

==============================================  ======  ========
Step                                            Clocks  Time
==============================================  ======  ========
bucket read at the SRAM controller, idle, from  14-15   0.17 us
the first pair taken to the second answered
engine request stage and registered tag         2
compare
one round trip of the engine                    17      0.19 us
message taken, header's primary read through    29      0.32 us
the lookup queue
alternate bucket of 9 lookups (three to find    171     1.90 us
the session, six to bind), 2 clocks to issue
and a round trip each
steps 4 and 5 of six keys, 12 round trips and   222     2.47 us
18 clocks of waiting for the step before
engine states between reads and map reads       649     7.21 us
map reads of the free slot checks, 168 at 9     1,512   16.80 us
clocks
map reads of the stash search, 96 at 10         967     10.74 us
clocks, and the allocation (7)
engine, worst                                   3,550   39.44 us
==============================================  ======  ========

The controller figure was measured with the behavioural SRAM at the phase of
the SRAM timing budget (run 2026-12-23-budgets). A single pair takes 13
clocks. That is 13 SRAM clocks (two in the command queue's synchronizer, its
output register, the command register, the sequencer's stage register, the
I/O register, four to the capture on edge n + 4, the second word, the reply
register and the reply queue's write) and 4 core clocks (two in the reply
queue's synchronizer, its output register and the response register), with
part of a clock of each domain for the phase between them. The later buckets
of a step arrive 2.7 clocks apart at the pins, faster than the engine takes
them, so a step waits only for its first bucket. A map read is the execute's
offer, the map's five stages and its result, and two clocks of the free slot
check (three of the stash search) around it. The clocks of the message's take
and of the engine's states were counted by state in the unit testbench (run
2026-12-23-binding-time). The message reads 88 buckets, 352 words, which take
2.64 us at the pins. A failing insert writes nothing.

A key placed by the last choice of step 5 skips the stash search and the map
reads of the free slot it finds, and its writes (three pairs with saturated
counts, at most seven) take a few clocks each, so it is shorter than a key
that fails. A key placed by step 6 in the last stash entry, found stale, makes
the same reads as one that fails and adds the stash write. A guest in the
primary bucket adds a round trip and three map reads but takes the place of a
candidate, whose target and two step 5 buckets cost six map reads.

The unit testbench measures the message from its presentation to its
response (``binding_clocks``, run 2026-12-23-binding-time). On seeds 1 to 3
of both variants, with the testbench SRAM answering a pair in 13 or 14
clocks, the idle controller's round trip:

=================================================  ===========  ==============
Message                                            Clocks       Time
=================================================  ===========  ==============
six keys fail, live keys of full sessions          3,536-3,543  39.29-39.37 us
six keys fail, fallback slots (no map reads)       1,060-1,065  11.78-11.83 us
six keys placed by the last choice of step 5       2,530-2,540  28.11-28.22 us
six keys fail, live keys, engine of 9d8be9a (one   4,572-4,580  50.80-50.89 us
bucket read at a time)
=================================================  ===========  ==============

The worst message takes 36.44 us more than the engine's allowance. A bound
frame behind it reaches the analyzer 66.73 us after its first bit, against the
limit of 40 us, and the order window below grows to 50.73 us against 20 us.
The map reads are 70% of the time. They are made one at a time, each after
the bucket that names its slot. Without them a failed key still takes about
150 clocks, three round trips and about 100 clocks of engine states, so the
270 clocks of 3.00 us hold fewer than two such keys. This is a missed target
and is listed in the design review table (S6).

Order window
------------

A frame starts its egress copy (or its handover to the pending queue manager)
at most 0.30 + 3.00 + 2.27 + 4 x 2.18 = 14.29 us after its last byte reaches
the tap in the 4x4 variant, and 9.93 us in the 2x6 variant. The four copies
are one frame from each other writer of the egress port, 196 clocks each with
the grant turnaround. It starts at least 0.12 us after (11 clocks of lane
request latency). Two frames of one key from different taps whose last bytes
are 14.17 us apart therefore keep engine order. The specification's window is
20 us, which leaves 5.83 us while the engine stays within its 3.00 us (see
Engine time of a binding message).

Rebind time
-----------

================================================  ==========
Step                                              Time
================================================  ==========
link filter                                       10 us
pass over 65,536 entries, read and write, two     728 us
entries a clock
engine's share of the map port, at most 7.1M      62 us
clocks a second of 90M
total                                             800 us
================================================  ==========

The limit is 1 ms, so the margin is 200 us. A further loss extends the pass
by a full turn from where it is, so every session made stale by an event is
moved within 800 us of that event.

Block RAM
---------

An EBR holds 18 Kbit, used as 2 KB of data.

======================================  ========  =====  =====
Unit                                    Each      4x4    2x6
======================================  ========  =====  =====
MAC transmit FIFOs, 8 ports (receive    1         8      8
FIFOs are in distributed RAM)
parser lane buffers, 8 KB               4         16     8
session map, 65,536 x 18 bits           64        64     64
pending queue manager (queue states,    36        36     36
creation marks, staging, active set,
head headers, replay journal, drain
answers)
table engine (fragment table 5,         12        12     12
control queue keys 4, SRAM port
history 3)
SRAM controller FIFOs, distributed RAM  0         0      0
egress queues, 24 KB                    12        48     72
total in synthesis (of 208)                       184    200
======================================  ========  =====  =====

The table engine's stash and in-flight tracking, and the host port's
registers, are in distributed RAM and registers. The engine's fragment table,
the keys of its control queue and the replay history of its SRAM port moved
to block RAM to relieve the core region's LUTs (run 2026-12-23-core-cuts).
The margins are 24 and 8 EBRs, from synthesis of aa0389e (`make
utilization`). The 2x6 core needs 192 EBRs, so the port regions keep only
11 EBRs beside their pins for the eight transmit FIFOs, and the core region
gets the other 197. The pending queue manager's 36 are 35 of its
out-of-context synthesis in run 2026-12-22-pending-reads-ahead and one for the
drain answer FIFO (run 2026-12-23-pending-rams). The receive FIFOs are 64 words of
distributed RAM because a block RAM clock pin on each of the eight receive
clocks left six clocks without a global network in nextpnr.

Logic
-----

The specification's logic target is near 51,000 LUTs for each variant. The
table below takes the measured out-of-context figure of every unit that has
one (LUT4 after packing in nextpnr, carry and RAM halves included) and the
specification's per-unit estimate otherwise, on the 83,640 LUTs of the
device.

=====================================  =======  ========  ======  ======
Unit                                   Each     Source    4x4     2x6
=====================================  =======  ========  ======  ======
RGMII MAC, FIFOs, counters (8)         2,000    estimate  16,000  16,000
receive FIFO in distributed RAM (8)    300      estimate  2,400   2,400
parser lane and GTP-C extractor        3,066    measured  12,264  6,132
table engine with analyzer             23,406   measured  23,406  23,406
assignment, health and in-flight
tracking
pending queue manager                  8,184    measured  8,184   8,184
SRAM controller with parity            1,500    estimate  1,500   1,500
egress queue                           758      measured  3,032   4,548
egress crossbar (4x4 measured, 2x6     1,808    measured  1,808   1,808
taken as equal)
SPI host port, registers, statistics   1,800    estimate  1,800   1,800
total                                                     70,394  65,778
share of the device                                       84.2%   78.6%
=====================================  =======  ========  ======  ======

The table engine figure is the TRELLIS_COMB count of its out-of-context run
(run 2026-12-22-table-size), the others are LUT4 after packing. The pending
queue manager's is seed 1 of the 4x4 build in run 2026-12-22-pending-reads-ahead.

Both variants are well above the 51,000 LUT target, mainly because the
table engine measures almost three times its estimate. The device would hold
either variant, but the core region of the floorplan holds 53,416 LUTs, and
the 4x4 core fills about 45,000 of them in placement, which leaves little room for routing.
This is a missed target and is listed in the design review table (C15). The
source VLAN tag adds under a tenth to each egress queue, about 300 LUTs in
the 4x4 variant and 450 in the 2x6.

Pins per bank
-------------

Pin numbers are in the pin and bank plan. Each Ethernet port uses 14 pins:
twelve RGMII signals, ``phy_int_n`` and ``phy_link``.

=======  =====  ==============================================  ====
Bank     VCCIO  Signals                                         Pins
=======  =====  ==============================================  ====
7        2.5 V  ports 0 and 1, ``ref_clk``, left ``mdc`` and    31
                ``mdio``
6        2.5 V  ports 2 and 3, left ``phy_reset_n``, four       33
                ``port_led_n``
2        2.5 V  ports 4 and 5, right ``mdc`` and ``mdio``       30
3        2.5 V  ports 6 and 7, right ``phy_reset_n``, four      33
                ``port_led_n``
0 and 1  1.8 V  SRAM: clock 1, address 21, data 36, control 6,  68
                byte writes 4
4        3.3 V  SPI 4, ``host_irq_n``, ``board_reset_n``, four  10
                ``status_led_n``
total                                                           205
=======  =====  ==============================================  ====

Figures that disagree
---------------------

Where a figure of the earlier plan disagrees with an external one of the
product, the external figure is kept and the arithmetic is recorded here.

=====================================  =========================================
Figures                                Arithmetic and outcome
=====================================  =========================================
SRAM: lookups take up to 24M of the    24M is one bucket for each of 5.95M
93M (product), against 1.25 buckets    lookups. Under churn a lookup of a
a lookup (earlier plan)                bound key reads 1.127 buckets and one
                                       of an absent key 2 once the overflow
                                       counts have saturated. The 93.33M
                                       total is kept
pending traffic of 1 Gb/s lossless     fails at 93.33M in every mix (98.77M
beside lookups (product)               with 1518-byte frames, 114.30M and
                                       100.81M with 64-byte frames in the 4x4
                                       and 2x6 variants), holds at the 119.7M
                                       that the controller measures, see C6
4 MB pending store covers 30 ms        the descriptors take 90,112 words, the
(product)                              log keeps 958,464. 30.2 ms of 1517-byte
                                       records needs 943,280, so it holds
RAM estimates of 130 and 146           the 64K x 18 session map alone needs 64
(product), session map "about 40"      EBRs. The totals are 184 and 200 of 208
(earlier plan)
egress residency 0.2 ms (earlier       24,576 bytes at 1 Gb/s is 197 us
plan)
=====================================  =========================================
