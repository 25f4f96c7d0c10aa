Specification
=============

The distributor takes copies of packet-core traffic from its tap ports and
sends every frame of a subscriber to one analyzer port. GTP frames are steered
by a key (node address and TEID) that the session table maps to a session, and
the on-chip session map gives each session its analyzer. Frames of a key that
is not yet bound wait in a pending queue in the SRAM and are released in order
when the binding lands. Other frames are steered by a flow hash over the live
analyzers.

This chapter is the behaviour authority for the RTL, the Python model and the
testbench. Field layouts are in the data formats chapter, registers and port
timing in the interface chapter, and derived sizes and margins in the budgets
chapter. Constants written ``npb_pkg::X`` are in the SystemVerilog package.

Terms
-----

=============  =============================================================
Term           Meaning
=============  =============================================================
engine order   the order in which the table engine accepts requests: frame
               completion order in the lane buffers, ties taken by lane
               number, with the engine's internal requests placed between
               them as they occur
in service     an analyzer whose filtered link is up and whose hold time has
               elapsed
live           an analyzer in service whose CONFIG enable is set
session        a subscriber's control association, handles 64 to 65,535
reserved       sessions 0 to 63, which carry keys whose pending queue timed
session        out
stale          a session whose epoch differs from its analyzer's down-epoch
flow hash      the hash of the data formats chapter: of the key for GTP
               frames, of the five-tuple or MAC pair otherwise
hash steering  the ``i``-th live analyzer from a hash ``h``, as defined in the
               data formats chapter
fallback       hash steering of a GTP frame by its flow hash, used when its
               key cannot be bound or queued
=============  =============================================================

Every behaviour below is stated as if the engine applied requests one at a
time in engine order. Every request sees the table, the stash, the session
map, the fragment table and the pending state as all earlier requests left
them. The pipeline, bypasses and stalls that give this at 90 MHz are not
visible at the ports.

Parser lane
-----------

Each tap has a lane with an 8 KB lane buffer that holds up to 16 frames. The
lane reads the tap's receive stream 32 bits a clock, stores the frame, and
parses it as it passes. A frame marked bad on its last word is discarded and
counted in BAD. A frame that finds the buffer full is discarded at ingress and
counted in FULL. When a good frame is complete, the lane sends its engine
request, then copies the frame to an egress queue or hands it to the pending
queue manager as the response says. A lane never discards a frame that the
engine answered pending.

A lane holds one engine request and one finished parse behind it. A frame that
completes while both are held, or that arrives while all 16 frame places are
in use, is discarded whole at ingress and counted in FULL.
The engine therefore takes a request from every lane at least once every 60
core clocks (one 64-byte frame time) while the SRAM is within its budget. A
good frame longer than the lane buffer is counted in FULL, and a frame marked
bad only in BAD.

=======================  ====================================================
Item                     Rule
=======================  ====================================================
VLAN tags                TPID 0x8100 or 0x88A8, at most two skipped. A third
                         tag's TPID is taken as the EtherType
IP                       IPv4 with a header length of at least 5 words, or
                         IPv6; any other IPv4 header is not IP and is
                         hashed on its MAC pair
IPv6 extension headers   not followed; the next-header value of the fixed
                         header is taken as the protocol
GTP-U                    UDP destination port 2152, version 1, PT set,
                         message G-PDU (255) or End Marker (254), any
                         TEID, zero included
GTPv2-C                  UDP source or destination port 2123, version 2
REQ_GTPC                 T flag set and header TEID not zero
REQ_GTPC0                create session request with T flag set and header
                         TEID zero
REQ_HASH                 everything else, including GTPv2-C without the T
                         flag and other GTPv2-C messages with a zero TEID
key address              outer destination address, IPv6 folded
reserved addresses       a key whose address is in 224.0.0.0/4 or
                         240.0.0.0/4 is never formed from a frame. Such a
                         frame is REQ_HASH
sender F-TEID            the first top-level F-TEID, when its instance is 0
                         and it is kept (a first F-TEID that is not kept
                         leaves the message without a sender)
F-TEID keys              top-level F-TEIDs in message order, then those in
                         bearer contexts. The first four kept F-TEIDs are
                         used, and FTEID_OVERFLOW counts messages with more
                         than four kept F-TEIDs
F-TEID address           IPv4 when the V4 flag is set, else the IPv6 fold.
                         an F-TEID whose address is in 224.0.0.0/4 or
                         240.0.0.0/4 is not kept
IMSI                     ``imsi[59:0]`` is octets 1 to 7 and the low digit of
                         octet 8; missing octets read as 0xFF. Taken from
                         create session requests only
Cause                    the first top-level Cause with a value, accepted
                         for 16 to 63
EBI                      create session response: the first EBI in its first
                         bearer context. Delete session request: the first
                         top-level EBI
flow hash ports          used for unfragmented packets and first fragments,
                         zero for later fragments
=======================  ====================================================

Parse rate
~~~~~~~~~~

The lane takes a word from the receive FIFO only when the parser can take it,
and the lane buffer is written at the same pace, so the parser must keep up
with the line within every frame. A tap delivers 125 MB/s while a frame
arrives, 1.389 bytes a core clock, and the only slack is the 256-byte receive
FIFO and the parser's byte queue of 12 bytes, 268 bytes in all. The 8 KB lane
buffer gives none. A frame that needs more slack overruns the receive FIFO
and is cut and counted in RX_OVERRUNS, as the section RGMII MAC gives.

The parser reads an element header in one clock. With the element's bytes
waiting in the byte queue, an element takes the clocks below. An element is
taken when the lane captures from it under the rules of the table above. The
seen flags of the IMSI, the Cause, the EBIs and the first F-TEID are set a
clock after their element, so an element of the same kind that follows a
taken one also goes through the full decode. Leaving a bearer context takes
no clock.

==============================================  ==============================
Element                                         Clocks
==============================================  ==============================
value of 0 to 7 bytes, not taken                2
bearer context at the top level, 0 to 3 bytes   2
bearer context at the top level, entered        2, then its elements
1 to 3 bytes left at the end of a context       2
element cut by the end of its context           3, or 4 when bytes of the
                                                context follow its header
taken, or a value of 8 bytes or more            4 or more (header, decode,
                                                dispatch, skip, and the
                                                F-TEID address)
==============================================  ==============================

The slowest sequence is a bearer context of 9 bytes that holds a zero-length
element and one more byte. It takes 6 clocks, 1.50 bytes a clock. Elements of
0 and 1 bytes go at 2.0 and 2.5 bytes a clock, contexts of 8 bytes at 2.0,
elements with 8 bytes of value at 2.4, and F-TEIDs, of which every one with at
least 5 bytes of value is taken, at 2.25 or more. Each is faster than the
line, so the backlog in front of the parser does not grow while it walks the
elements of any message. At most ten elements of a message go through the full
decode only because of the rules above (the five elements taken once and one
follower each), which adds at most 20 clocks to a frame.

A frame of 162 such contexts (1,512 bytes) is parsed in 1,006 clocks from the
clock its first word is offered to its request, against the 1,106 clocks of
its line time with preamble, SFD, FCS and the 12-byte gap (run
2026-12-22-lane-rate). With the 20 clocks above it still ends 80 clocks inside
its line time, so frames of any elements can follow each other at 1 Gb/s and
none overruns the receive FIFO.

The control rate does not relieve the parser, because the token bucket of the
section Control rate acts at the engine, after the parse, and a tap may carry
GTPv2-C frames at any rate.

Session table engine
--------------------

Table layout
~~~~~~~~~~~~

The table holds 256K buckets of two slots in the lower half of the SRAM. A key
is mixed by ``key_mix`` into an 18-bit primary bucket ``b = mix[17:0]`` and a
46-bit tag ``t = mix[63:18]``. Its alternate bucket is
``b ^ alternate_step(t)``. A key that lives in its alternate bucket is a guest
there. The 16-entry stash holds whole mixes with their slot contents on chip.

A slot matches a key in its primary bucket when its state is not empty, the
tags are equal and ``alternate`` is 0. It matches in the alternate bucket when
its state is not empty, the tags are equal and ``alternate`` is 1. A stash
entry matches when its whole mix is equal.

==============  =====  ===========================  ===========================
Slot kind       state  handle, generation           Live while
==============  =====  ===========================  ===========================
bound           1      session 64 to 65,535,        the map entry is valid
                       its generation               with the same generation
fallback        1      reserved session 0 to 63,    until the scrubber clears
                       idle count                   it
connection key  1      session, its generation      as bound
delete key      3      node tag and EBI,            the session named by the
                       generation of the session    key address is valid with
                       named by the key address     that generation
pending         2      pending queue, zero          its queue is live for
                                                    this key
==============  =====  ===========================  ===========================

The engine knows a connection or delete key from its address (224.0.0.0/4)
whenever it looks one up. A slot or stash entry is stale when it is bound to a
handle of 64 or more whose map entry is invalid or has another generation. A
slot is free for an insert when it is empty, or when it is stale and
``alternate`` is 0. Fallback and delete-key slots are never free. The scrubber
clears them, a fallback slot once it has been idle long enough and a delete
key once its session is gone. A stale guest is free only once empty, because
its removal must lower the overflow count of its primary bucket, which the
engine has not read. Step 2 of Insert is the one place where the engine reads
that bucket and takes a stale guest's slot. A stash entry is free when it is
empty or stale. A slot whose read failed parity is treated as empty.

The free slot of a bucket is slot 0 when it is empty, else slot 1 when it is
empty, else slot 0 when it is stale with ``alternate`` 0, else slot 1 when it
is. The free stash entry is the lowest-numbered empty entry, else the
lowest-numbered stale one.

Overflow count
~~~~~~~~~~~~~~

Each bucket keeps an overflow count of two bits, the ``overflow`` bit of
slot 0 as its low bit and that of slot 1 as its high bit. It counts the keys
whose primary is the bucket and that are guests in their alternate bucket. It
saturates at 3, which then stays until a flush.

When a key becomes a guest, the count of its primary goes up by one unless it
is 3. When a guest leaves its slot, whether moved home, emptied by the engine
or the scrubber, or dropped by an insert, the count of its primary goes down by
one unless it is 3. A slot written into a bucket carries that bucket's count
bit for its position, so that both bits hold the count as it stands after
each step. An emptied slot keeps its bit.

Lookup
~~~~~~

A lookup reads the primary bucket. When the key has no live match there and
the primary's overflow count is not zero, it reads the alternate bucket. A
slot of the primary whose read failed parity has lost its count bit, so the
lookup then takes the count as 3 and reads the alternate bucket. The stash is
searched on every lookup. The lookup takes the first live match in the order
primary slot 0, primary slot 1, alternate slot 0, alternate slot 1, and the
stash entries from the lowest-numbered up. A match that is not live counts as
a miss, and a key can then be inserted again beside it, since the scrubber
clears the old copy.

When the first live match is a guest that is not pending and its primary has a
free slot, the key is moved home before the match is used. It is written into
the primary's free slot with ``alternate`` 0, the guest slot is emptied, and
the primary's count goes down. The lookup then goes on with the primary slot as
its match, whatever the request (a lane lookup, a binding or a removal). A
key that carries traffic therefore reads one bucket a lookup again soon after
its primary has room.

LOOKUPS counts every probe the engine makes for a frame (header key, IMSI key,
each F-TEID key, connection and delete keys, and the sender F-TEID and IMSI
keys once when a session is found and again when they are bound), HITS those
that found a live slot, and ALTERNATE_READS those that read the alternate
bucket, including those that moved their key home.

A hit on a bound slot resolves its session. A stale session is rebound first
(see Rebinding), and the session's idle count is cleared. A hit on a fallback
slot resolves its reserved session, and a non-zero idle count in the slot is
written back as zero.

Insert
~~~~~~

An insert follows a missed lookup and places the key in the first of these
that succeeds:

1. The free slot of the primary bucket.
2. The slot of a guest in the primary bucket. Guests that are not pending are
   taken in the order slot 0, slot 1, and the primary bucket of each is read.
   A stale guest is dropped. A live guest moves into the free slot of its
   primary with ``alternate`` 0 when that bucket has one, and is otherwise
   passed over. When a guest is dropped or moved, the count of its primary
   goes down and the new key takes the guest's old slot with ``alternate`` 0.
   RELOCATIONS does not count it.
3. The free slot of the alternate bucket, with ``alternate`` set. The
   primary's count goes up.
4. One relocation. The candidates are the residents that live in their own
   primary bucket and are not pending, in the order primary slot 0, primary
   slot 1, alternate slot 0, alternate slot 1. The target of each candidate,
   its own alternate bucket, is read in that order until one has a free slot.
   The candidate is written there with ``alternate`` set, and the count of the
   bucket it left goes up. The new key takes the candidate's old slot, with
   ``alternate`` set and the primary's count raised when that slot is in the
   new key's alternate bucket. RELOCATIONS counts one.
5. Two relocations. The candidates of step 4 are taken again in the same
   order, each with the target bucket that step 4 read. For each, the
   residents of the target that live in their own primary bucket (the target)
   and are not pending are taken in the order slot 0, slot 1, and the
   alternate bucket of each is read until one has a free slot. That resident
   is written there with ``alternate`` set, and the target's count goes up.
   The candidate is written into the resident's old slot with ``alternate``
   set, and the count of the candidate's primary goes up. The new key takes
   the candidate's old slot as in step 4. RELOCATIONS counts two.
6. The free stash entry. No count changes.

When all six fail the table is full. The key is not inserted, INSERT_FAILS
counts it, ``irq_events[1]`` pulses, and the frame is steered by fallback.
INSERTS counts keys inserted.

The alternate bucket is read in step 3 only when the lookup did not read it,
and the targets of step 5 are not read again. All reads of an insert see the
table as the lookup left it, because nothing is written until a step
succeeds. An insert reads at most 13 buckets beyond its lookup. Each slot of the
primary bucket holds either a guest, whose primary step 2 reads, or a
candidate, whose target step 4 reads and whose target's residents step 5
follows, so the most is one in step 3, four in step 4 and eight in step 5,
with no guest and a lookup that read the primary only. Pending slots are never
moved, because a pending queue records the bucket of its slot.

The reads of a step therefore do not depend on one another, and the engine
issues them together, one pair a clock: the primaries of step 2 with the
alternate bucket of step 3, then the targets of step 4, then the alternate
buckets of step 5. The reads of a step start once every read of the step
before has been answered. The buckets are taken in the order of the steps as
they arrive, so the outcome is that of reading them one after another. When a
step succeeds, the reads it has not yet issued are dropped.

Binding a key
~~~~~~~~~~~~~

Binding key ``k`` to session ``s``:

===========================  ================================================
State of ``k``               Action
===========================  ================================================
unbound                      insert a bound slot for ``s``
bound to ``s``               none
bound or fallback, other     rewrite the slot for ``s``. KEYS_MOVED counts it
session                      unless ``k`` is a connection or delete key
pending or draining on       queue ``q`` takes session ``s`` (see Pending
queue ``q``                  queues). The slot stays pending
===========================  ================================================

Internal requests
~~~~~~~~~~~~~~~~~

Besides lane requests the engine applies these, each in its place in engine
order:

* drain ends from the pending queue manager,
* slot changes proposed by the scrubber, applied only when the slot still holds
  the contents the scrubber read,
* stash returns at the scrubber's stash checks (see Return),
* a table flush.

The engine answers each lane request with one ``engine_response_t``. The
disposition is discard when no analyzer is live (counted in NO_ANALYZER) or
when a control message finds no token (see Control rate).

Fragment table
~~~~~~~~~~~~~~

The fragment table has 64 entries, indexed by the XOR of the 6-bit groups of
the 80-bit fragment identifier (source, destination, identification, bit 0
upward, the last group padded with zeros). A first fragment writes the entry
of its index with its identifier and either its key (GTP-U) or the analyzer
it was sent to. A later fragment whose identifier equals the entry of its
index is handled as a G-PDU of that key (lookup and pending rules, never a
binding), or sent to that analyzer. A later fragment that misses is steered by
its own flow hash and counted in FRAGMENT_MISSES. The table is cleared by a
flush.

Session map
-----------

The session map has 65,536 entries of 18 bits on chip. Every change to an
entry goes through one read-modify-write port, so no entry is changed twice on
one stale value.

============  ====  ========================================================
Field         Bits  Meaning
============  ====  ========================================================
valid         1     session in use
analyzer      3     analyzer number
epoch         3     down-epoch of the analyzer when the session was bound to
                    it
generation    4     incremented when the session is freed
connections   3     PDN connections, 7 is sticky
idle          4     age sweeps since the last hit, saturating at 15
============  ====  ========================================================

The word is ``{valid, analyzer, epoch, generation, connections, idle}``, valid
in bit 17.

Allocation
~~~~~~~~~~

Handles 64 to 65,535 are allocated round-robin: the pointer moves from the last
allocated handle to the next invalid entry. A new session gets the analyzer
chosen as in Choice of analyzer, that analyzer's current epoch, zero
connections and zero idle, and counts in SESSIONS_ALLOCATED. When no entry is
invalid, or the lap limit below is reached, the allocation is refused and
SESSION_MAP_FULL counts it. With no live analyzer nothing is allocated and
nothing counted.

Freeing
~~~~~~~

A session is freed when its last PDN connection is removed (SESSIONS_FREED),
when ageing reaches the limit (SESSIONS_AGED), and by a flush. Freeing clears
``valid``, increments ``generation``, and takes one session and one cost off
its analyzer's count and virtual load. Its slots stop being live at once
because their generation no longer matches, and the scrubber clears them
later.

Generation wrap
~~~~~~~~~~~~~~~

A slot names its session by handle and 4-bit generation. If a handle were
freed and reallocated 16 times before the scrubber visited an old slot of it,
the old slot would be live again and steer a stranger's key to the new
session. The scrubber visits every slot once a second. With round-robin
allocation a handle comes round again only after the pointer has passed every
other handle, so 16 reuses in one second need 16 laps of the ring in that
second. At the control rate of 150,000 allocations a second, that happens only
when fewer than 9,375 handles are free on each lap, a map more than 86% full.

To rule the hazard out, the allocator counts the pointer's wraps from 65,535
to 64 since the last scrubber pass ended (a pass ends when the stash has been
examined, and a flush clears the count). Once the count reaches seven, every
allocation is refused until the pass ends. The time from freeing a handle to
the next scrubber visit of any of its slots overlaps at most two passes, so
the pointer wraps at most 14 times in it and the handle is reallocated at most
15 times, one short of the 16 that would bring its generation back. At 150,000
allocations a second the limit is reached only when fewer than 21,429 handles
are free on every lap (more than 44,043 live sessions). With the scrubber
disabled no pass ends, so allocation stops after seven wraps.

Ageing
~~~~~~

While AGE_PERIOD is not zero, an age sweep starts at every multiple of
AGE_PERIOD seconds after the core leaves reset and visits every valid
non-reserved session through the map port in handle order, within 1 ms. It
increments ``idle``. When AGE_LIMIT is not zero and ``idle`` reaches it, the
session is freed and counted in SESSIONS_AGED.

Scrubber
~~~~~~~~

The scrubber reads every bucket once a second through SRAM client 2, bucket
``b`` at ``b``/262,144 of the second from reset, and examines the stash after
the last bucket. That examination ends a pass. It also checks the stash after
every 4,096th bucket for returns (see Return). It never writes the SRAM. It
proposes each change to the engine as bucket, slot, expected contents and
replacement. For a delete-key slot it recovers the key by inverting
``key_mix``, to find the session named by the key address.

The scrubber starts no bucket from a core reset or a CONTROL[0] write until
the flush ends, and its schedule runs on, so the buckets and stash checks that
fall due in that time are skipped. A bucket already begun at the write is
finished, and those of its changes that the engine has not applied before the
flush starts are dropped.

==================================  =========================================
Slot found                          Change
==================================  =========================================
bound to a handle of 64 or more,    cleared to empty, keeping its overflow
or a delete key, and not live       bit. When it was a guest, the count of
                                    its primary goes down
fallback                            idle count incremented, saturating at 15,
                                    cleared when it reaches AGE_LIMIT, never
                                    when AGE_LIMIT is 0
pending, or live and not fallback   none, but see Return below
==================================  =========================================

Return
~~~~~~

Keys do not leave their alternate bucket by themselves, so under churn the
share of guests, and the cost of a lookup, would grow. Lookups move guests
home (see Lookup), inserts move them out of the way (step 2 of Insert), and
the scrubber returns the rest. For every live guest other than a pending one
that it finds, the scrubber also reads the key's primary bucket. When the
primary has a free slot, it proposes a return. The engine, when both slots
still hold what the scrubber read, writes the key into the free slot of its
primary with ``alternate`` 0, empties the guest slot, and lowers the primary's
count. RELOCATIONS does not count these returns.

Stash entries return through the insert order. After bucket 4,095 and after
every further 4,096th bucket up to bucket 262,143, the engine takes each live
stash entry that is not pending through steps 1 to 5 of Insert with its slot
contents, lowest-numbered entry first. The entry is emptied when a step places
it, and stays as it is when none does. After the last bucket each entry's
return follows its examination. The checks within a pass clear and age
nothing. The scrubber proposes each return as bucket, entry and expected
contents, and the engine reads the entry's primary bucket and applies the
return only while the entry still holds those contents. RELOCATIONS counts
the moves of steps 4 and 5 here as well. INSERTS and INSERT_FAILS do not count
returns.

Analyzer assignment and health
------------------------------

Liveness
~~~~~~~~

An analyzer's link changes state when ``analyzer_link`` has held its new value
for 10 us. When the link comes up, the hold time (HOLD_TIME, never less than
1,000 us) starts, and the analyzer is in service when it ends. An analyzer
whose link is up when the core leaves reset is in service at once. The core
reset is released only after the pin synchronizers have filled, so the link
input is valid on the first clock after it. Disabling
an analyzer only stops new sessions and hash steering to it. Its sessions stay
on it.

When an analyzer in service loses its link, its down-epoch advances, it leaves
service, and a rebind pass starts. The down-epoch is a 4-bit count
(STATE[7:4]), and a session keeps its low three bits. An analyzer not in
service never advances its epoch. A pass takes at most 0.8 ms even at the full
lookup load (budgets chapter), less than the hold time. An epoch therefore
cannot advance again before every session stamped with the previous one has
moved, and the 3-bit epoch in the map cannot wrap onto a stale session.

Choice of analyzer
~~~~~~~~~~~~~~~~~~

Each analyzer keeps a true session count and a 20-bit virtual load. A session
bound to the analyzer adds one to the count and ``weight_cost(weight)`` to the
load, and a session leaving it subtracts them.

======  ===  ===  ===  ===  ===  ===
Weight  1    2    3    4    6    12
Cost    12   6    4    3    2    1
======  ===  ===  ===  ===  ===  ===

A weight write sets the virtual load to the count times the new cost, formed
by shift and add. A weight outside the table is ignored. A new or rebound
session goes to the live analyzer with the smallest virtual load, ties to the
lowest analyzer number. Reserved sessions are counted in no load.

A weight write holds the map port until the virtual loads have been formed
again with the new costs. Every session operation that enters the map after
the write therefore chooses with the new weights. The operations already in
the map pipeline when the write lands, at most five, choose with the previous
ones. That is well inside the 1 us that the Contention section of the
Interface chapter allows for a session chosen near a weight write.

The map takes in a change of liveness or enable a clock after it lands,
together with the down-epochs of the same clock, and every choice and the
epoch it stamps come from that one view. A session is therefore never stamped
with the new epoch of an analyzer that has left service. A session placed in
the clock of a loss can still go to the lost analyzer, but with its old epoch,
so it is stale and moves again at its next use or when the pass reaches it.

Reserved sessions
~~~~~~~~~~~~~~~~~

Reserved sessions are invalid after reset and after a flush. When reserved
session ``r`` is first used, and whenever it is stale, it is placed on the
analyzer chosen by hash steering with ``h = r << 10``, which is the
``((r * n) >> 6)``-th of the ``n`` live analyzers, and takes its epoch. This
spreads the 64 reserved sessions evenly over the live analyzers. A frame sent
through a reserved session has disposition fallback and counts in the
analyzer's FALLBACK.

Rebinding
~~~~~~~~~

A stale session is moved to the analyzer chosen as in Choice of analyzer, or
for a reserved session as in Reserved sessions, and stamped with its epoch.
REBIND_MOVES counts every such move, reserved sessions included. A lookup that
meets a stale session moves it before its frame is steered. The rebind pass
walks the map from where the previous pass stopped, two entries a clock, in
clocks the engine leaves free, and moves every stale session it meets. Every
further link loss of an analyzer in service extends the pass to one full turn
from the entry it has reached. The lookup and the pass share the map port, so a
session is moved once, whichever reaches it first. With no live analyzer a
stale session stays where it is and its frames are discarded.

A frame answered before the epoch advance may still be copied to the lost
analyzer's port, which sends it whatever the link state. Every frame answered
after the advance goes to a survivor. The testbench allows 1 us after the
filtered loss for frames already past the decision.

A release that meets a stale session moves it through the map port as a lookup
does, before it sends the record.

A recovered analyzer keeps no old session, because every session bound to it
before the loss carries an old epoch. It receives only sessions created or
rebound after it is live again.

Key states
----------

==========  ==================================================================
State       Table and queue
==========  ==================================================================
unbound     no live slot
pending     pending slot, its queue not yet given a session
draining    pending slot, its queue given a session and releasing
bound       bound slot of a valid session that is not stale
fallback    fallback slot
stale       bound or fallback slot whose session is stale
rebind      the step that moves a stale session, not a resting state
==========  ==================================================================

==========  ===========================  ==========  ==========================
From        Event                        To          Action
==========  ===========================  ==========  ==========================
unbound     G-PDU or End Marker          pending     queue allocated, pending
                                                     slot inserted, frame
                                                     queued
unbound     G-PDU, table full, no        unbound     frame by fallback
            queue, or flush in its
            queue drain
unbound     message binds the key        bound       bound slot inserted
pending     G-PDU or End Marker          pending     frame queued
pending     message binds the key        draining    queue takes the session
pending     timeout, early timeout, or   draining    queue takes reserved
            flush walk of the                        session
            manager                                  ``flow_hash[5:0]``
draining    G-PDU or End Marker          draining    frame queued
draining    message binds the key        draining    queue takes the new
                                                     session
draining    drain end                    bound or    slot rewritten for the
                                         fallback    queue's session, queue
                                                     freed
bound       any frame                    bound       frame to the session's
                                                     analyzer
bound       message binds the key to     bound       slot rewritten
            another session
bound       session freed                unbound     slot cleared later
bound       analyzer in service loses    stale
            its link
stale       lookup or rebind pass        bound or    rebind
                                         fallback
fallback    any frame                    fallback    frame through the
                                                     reserved session
fallback    message binds the key        bound       slot rewritten
fallback    idle count reaches           unbound     slot cleared by the
            AGE_LIMIT                                scrubber
==========  ===========================  ==========  ==========================

A draining queue whose session ``s`` is freed before its drain ends takes
reserved session ``s[5:0]`` at its next record, so the key ends in the
fallback state. The low bits of the freed handle are used because the
descriptor no longer holds the key's ``flow_hash[5:0]`` once a message has
bound it. Its later records count as timed out, but TIMEOUTS does not count the
queue.

Message actions
---------------

Binding messages are create session (32, 33), modify bearer (34, 35), create
bearer (95, 96), update bearer (97, 98) and modify access bearers (211, 212)
requests and responses. Delete session request and response (36, 37) change
PDN connections. Every other GTPv2-C message with a header TEID is steered by
its header key.

Session of a message
~~~~~~~~~~~~~~~~~~~~

For REQ_GTPC the header key is looked up. A bound slot gives its session,
rebound first when it is stale. A pending, draining or fallback header key, or
none, counts as unknown. For an
unknown header key, and for REQ_GTPC0, the session is found or opened in this
order:

1. For a create session request with an IMSI, the session of the IMSI key if
   it is bound.
2. With a sender F-TEID, the session of the sender F-TEID key if it is bound.
3. A new session.

For REQ_GTPC the header key is then bound to that session. When no session can
be found or opened, the message binds nothing and is steered by fallback.

Actions
~~~~~~~

=================================  ==========================================
Message                            Action once the session is known
=================================  ==========================================
create session request (32)        bind the IMSI key and every F-TEID key
create session response (33)       bind every F-TEID key. When accepted,
                                   add a PDN connection
other binding messages             bind every F-TEID key
delete session request (36)        write the delete key
delete session response (37)       when accepted, remove a PDN connection
every other message with a header  none
TEID
=================================  ==========================================

The message itself is then steered to the analyzer of its session. A delete
session response that frees the session is steered to the analyzer the
session had.

PDN connections
~~~~~~~~~~~~~~~

PDN connections are counted idempotently with keys whose address is in the
multicast range 224.0.0.0/4, which is never a GTP node address. With ``h`` the
session handle:

===============  ===================================  ========================
Key              Address, TEID                        Slot
===============  ===================================  ========================
connection key   ``0xE0000000 | h``,                  bound to ``h``
                 ``{16'h0, node, EBI}``
delete key       ``0xE0000000 | h``,                  state 3, ``{node, EBI}``
                 ``0x01000000 | sequence_number``     in the handle field
===============  ===================================  ========================

The node is a 12-bit tag of the GTP node that holds the connection on the
other side from the requester, ``a[11:0] ^ a[23:12] ^ {4'h0, a[31:24]}`` of its
address ``a``. For a create session response it is the address of the sender
F-TEID (zero without one), and for a delete session request the address of the
header key, which is the node the request goes to. The tag keeps two
connections with one EBI apart when a subscriber moves to another gateway:
after an SGW relocation the new SGW's accepted response adds a second
connection, and the delete sent to the old SGW removes only the old one.

An accepted create session response inserts its connection key with the EBI
of its bearer context. Only when that key was not live before does
``connections`` go up. A delete session request writes the delete key with the
node and the EBI of its linked EBI element, under the header's sequence
number. An accepted delete session response looks up its delete key and, when
it is live, removes it, then removes the connection key with the saved node
and EBI. Only when that key was
live does ``connections`` go down, and at zero the session is freed. A
repeated response finds no delete key and changes nothing. A count that has
reached 7 no longer changes, and such a session is freed only by ageing. A
response that is not accepted changes nothing.

Control rate
~~~~~~~~~~~~

The engine takes GTPv2-C messages steered by key (REQ_GTPC and REQ_GTPC0) at
up to 150,000 a second, each with up to four F-TEIDs. It keeps one token
bucket for all lanes, holding up to 64 tokens. The bucket is full when the
core leaves reset and gains a token at every 600th core clock after reset,
before any request of that clock takes one. Each such request takes a token
when it is accepted. One that finds none is answered discard before any table
access, binds nothing, and counts in CONTROL_DROPS, and its lane discards the
frame. User frames are never held behind it. A discarded message still counts
in the lane's FRAMES and GTPC, since it was handed to the engine.

Pending queues
--------------

Storage
~~~~~~~

There are 45,056 pending queues (``npb_pkg::PENDING_QUEUES``). Each has a
one-pair descriptor in the SRAM at the top of the pending region and an
on-chip state of free, pending, waiting or active. The log takes the rest of
the pending region as one circular buffer of records in arrival order. A
record is a header pair followed by the frame and starts on a 4-word boundary.
The layouts are in the data formats chapter.

Queue numbers are allocated as a ring in creation order, so the queue at the
allocation point is the oldest queue that may still be live. When it is free
it is taken. When it is pending it is timed out early (EARLY_TIMEOUTS) and the
frame that asked for it goes by fallback. When it is waiting or active, or
free but not yet passed by the timeout walker (the ring lapped within one
timeout), the frame goes by fallback. In the refused cases the key stays
unbound.

The engine starts no frame that may need a queue while the allocation point is
not published, and it must take a request from every lane at least once every
60 core clocks. The next allocation point is therefore published in the clock
after each open. The manager counts up to three queues after the allocation
point that it has read as free, since a free queue changes state only when it
is opened, and up to four opens wait for the walk to write their states and
descriptors. The engine waits for the allocation point only after four opens
that came before the walk applied the first of them, or when the queue after
the allocation point is not free. At one new queue every 60 core clocks, the
rate that the queue pool is sized for, the walk thus has 180 core clocks to
take its turn. No machine of the manager holds the others off while a released
record is read from the log, so the walk waits for its turn at most as long as
one enqueue, staging, binding or tail step takes with its SRAM reads. After an
early timeout the allocation point is published again once the walk has timed
the queue out.

The allocation point, its state and its valid flag come from registers. In the
clock of an open or an early timeout they still show the queue just taken, so
the engine must not look at them in that clock.

Enqueue
~~~~~~~

The engine answers each frame of a pending or draining key with the queue
number and counts one more in-flight frame for the queue. The lane hands the
frame to the pending queue manager, which appends a record, links it from the
previous record's ``next`` field, updates the descriptor's tail, counts it in
ENQUEUED and reports it logged to the engine, which counts one in-flight frame
less. Records of one queue are linked in the order in which the manager
accepts them from the lanes. At most 16 frames a lane are in flight.

The manager must log a 64-byte frame within 60 core clocks on average, the
rate of 1 Gb/s of 64-byte pending frames, whatever the mix of keys. It reads
the descriptor of a frame's queue, and then the header of the queue's newest
record, as soon as the frame reaches its intake, up to two frames ahead of the
frame it links. These reads are made outside the lock that the manager's
machines share, and the enqueue takes the queue's state under the lock before
it uses either of them:

* When the queue has entered the active set since the read ahead, the
  descriptor read ahead is not used. The tail is taken from the active entry,
  the new record is linked after it, and the entry's tail moves to the new
  record. The descriptor in the SRAM is not written.
* Otherwise, when the descriptor's pair was written after its read was
  issued, the descriptor is read again under the lock.
* The header read ahead is used only when it is the header of the tail taken
  in the step above and its pair was not written after its read was issued.
  Otherwise the header of that tail is read under the lock, or taken from the
  descriptor cache when it holds it, so a descriptor read again discards the
  header read ahead with it whenever the tail moved.

A frame whose queue has an entry in the descriptor cache, or is marked active
there, is not read ahead, and neither is a frame that reaches the intake
before the walk has applied the open of its queue. The manager marks the last
queue opened at each value of the low six bits of the queue number until a
record of it is logged, and a frame of a marked queue has only its descriptor
read ahead, because the queue holds no record.

Release
~~~~~~~

A binding sends the queue's session to the manager, and the queue becomes
waiting. Waiting queues enter the active set of 64 queues in creation order as
entries free up. Among active queues whose analyzer's egress queue has room
for their head record, the release sends the record that arrived first, ties
to the earlier-created queue. The room is judged at one moment for every queue
of an analyzer, and the choice is made again after each record is staged,
since the staging moves that queue's head. The choice comes from a sweep of
the active set, four entries a clock. The sweep that starts when a record is
chosen leaves its queue out and takes it in again once the record has been
staged, so the next choice is ready about when the staging ends. A change of
an active entry's head, other than the pop of a staged record, or of what is
known of its analyzer starts the sweep again, so that no choice taken from
the old head is used. Records are copied one at a time.

The header of each active queue's head record is kept on chip. It is read
when the queue enters the active set and, for the next record, when a record
is staged. A link written to a head record after that read is kept with the
queue's entry, so a release normally waits for no header read. The manager
must release 64-byte records at one every 60 core clocks on average. When the
sweep finds the record at the log tail at the head of an active queue, the tail
walk needs no SRAM read for it. The walk looks at the log tail again only when
the tail has moved or a record has been given up, because a record released
elsewhere in the log leaves the record at the tail live.

The analyzer of each record comes from the session map. The session of the
sweep's choice is read before the release asks for the lock, and while a
record is staged the session of the best entry of the round that leaves it out
is read as well. A staging uses such an answer, or the answer that the last
staging used, only while its entry still holds the session that was read and
for at most 1 us after the answer came. Otherwise it reads the session map
under the lock. A binding during a release therefore redirects every record
staged after it.

The enqueue and the release share the lock with the walk, so the rate of
1 Gb/s of 64-byte pending frames holds only when all three together hold the
lock for at most 60 core clocks a frame while frames are logged and released
at that rate. The sum counts the enqueue of the frame, the staging and copy
start of its record, the binding, activation and drain answer of its queue
shared over the queue's records, and the walk's turns shared over the frames.

A release starts a record into an egress queue only while that queue holds
at most two maximum frames (380 words of 8 bytes). The manager stages its next
record meanwhile, and two frames are 24 us of line, so the link does not idle
while a release has records. The rest of the queue stays free for lanes, which
may use all of it. This keeps, with room to spare, the rule that a release
leaves free space for one maximum frame per lane plus one. A record waits for
room and is never dropped by the egress queue.

A released record counts in the analyzer's RELEASED. It counts in the pending
block's RELEASED when the queue's session at that moment came from a message,
and in TIMEOUT_FRAMES and the analyzer's FALLBACK when it is a reserved
session.

Drain end
~~~~~~~~~

When the copy of an active queue's last linked record into the egress queue
has begun, the manager sends a drain end for the queue to the engine on the
same ordered path as its logged reports. The drain end leaves that path into
the engine only when no earlier request for its bucket is between its read
and its write-back. It takes the queue's in-flight count at that moment and
decides on that value, and logged reports behind it wait on the path until it
has left.

* When the count is zero, the engine asks the manager for the queue's
  session as it stands then and rewrites the pending slot in the
  descriptor's bucket (or the stash) for that session, as a bound slot or,
  for a reserved session, a fallback slot with a zero idle count, provided
  the slot still names the queue. It answers done, and the manager frees the
  queue. The drain end carries the queue's session when it was sent, which
  misses a binding that the manager takes after that. The engine hands every
  binding to the manager before it takes a drain end, and while it asks, the
  manager starts no binding and finishes the one it is applying. It answers
  with the newest binding of the queue still waiting in its binding FIFO, or
  else with the session of the queue's active entry, so the slot takes the
  queue's session whichever of a binding and the drain end comes first. The
  answer takes at least four clocks, and more when a binding is being
  applied, up to the descriptor read and write of a binding of a queue that
  is not active.
* Otherwise it answers busy. When a record of the queue was logged after the
  drain end was sent, the manager sends a new drain end as soon as the queue
  has no unreleased record again. Otherwise it sends one after the next record
  is logged and its copy has begun.

A drain end decided with a zero count therefore follows every record of the
queue into the egress queue, and every later frame of the key is steered after
those records. The moment of the drain end depends on the release timing,
which depends on egress room and on the records of other queues, so the frames
of the key that are still answered pending, and with them ENQUEUED and
RELEASED, are not fixed. The order of the key's frames is. The in-flight count
of a queue is at most 16 frames a lane, so the engine can keep it for the
frames in the lane buffers rather than for every queue.

Timeout
~~~~~~~

PENDING_TIMEOUT is used rounded up to a multiple of 8 us (``T8``). A pending
queue created in microsecond ``c`` is timed out at the first multiple of 8 us
after reset that is at or after ``c + T8``, in creation order. The creation
time is taken when the walk applies the open, after the engine's answer and
before any frame of the queue is logged. It takes reserved
session ``flow_hash[5:0]``, which its descriptor holds from creation, becomes
waiting, and drains like any other queue. TIMEOUTS counts it. The key ends in
the fallback state and stays there until a binding message names it. A
binding within 10 us of a queue's timeout may fall on either side of it.

The walk takes a step of a flush only in a clock when neither the enqueue
nor the release asks for the lock. A due timeout, the tail walk and the
allocation point keep their turns. The queues that a flush times out drain at
the usual rate, because the table flush, which takes SRAM client 0 at full
rate and leaves the manager no SRAM access, starts only once the manager
holds no queue.

Log full
~~~~~~~~

The log is full when the next record would overwrite the oldest record still
live. The manager then times out early the oldest queue that is still pending,
and drops the oldest records until the new record fits. A dropped record
counts in RECORD_DROPS and in the DROPS of the analyzer its queue's session
has at that moment (for a queue still pending, the analyzer its reserved
session would be placed on), and
``irq_events[3]`` pulses for each early timeout and each dropped record. While
the manager frees space the lanes wait, and a lane buffer that fills discards
frames at ingress (FULL). This happens only beyond the rates in the budgets
chapter.

Damaged records
~~~~~~~~~~~~~~~

A record header or descriptor read with bad parity, or a header that names
another queue, breaks the link of a queue, so the records behind it cannot be
found. The manager then gives up the rest of that queue and counts one in
RECORD_DROPS for the queue, not one for each record lost, since the count can
no longer be read. ``irq_events[3]`` pulses once.

=======================================  ======================================
Damaged read                             Action
=======================================  ======================================
head header of an active queue, at a     the rest of the queue is dropped, DROPS
release (a prefetched header is read     of the analyzer its session resolves to
again once first)                        counts one, the drain end follows
tail header, at an enqueue               no link is written, the queue starts
                                         again at the new record, and for an
                                         active queue the release sweep starts
                                         again
descriptor                               the queue is marked empty; its session
                                         and bucket are used as read
header at the log tail                   the tail steps one 4-word unit at a time
                                         to the next header that is the head of
                                         its queue
frame data                               released as read, not counted
=======================================  ======================================

A live record that the tail walk steps over is dropped when its queue is next
released. A descriptor whose bucket is damaged makes the drain end miss its
slot. That pending slot is no longer live once the queue is freed, so the
next frame of the key inserts it again, and the old slot stays until a flush.

Egress queue
------------

Each analyzer has a 24 KB egress queue with a 64-bit write port shared by the
lanes and the release, granted per frame in round-robin order. A lane frame is
written only when the whole frame fits, and is otherwise dropped and counted
in the analyzer's DROPS. A copy, once granted, writes one word every clock,
and the queue keeps its write port ready until the copy's last word.
The queue starts a frame toward the MAC transmit FIFO once its copy has begun,
since the copy is faster than the line. Frames leave in the order in which
their copies started. A lane copies its frames for one analyzer in response
order, but never holds a frame for an idle write port behind a frame waiting
for a busy one. The MAC sends whatever the queue gives it whether or not the
analyzer's link is up.

RGMII MAC
---------

Each of the eight ports has a receive side on its own ``rgmii_rxc`` and a
transmit side on ``tx_clk``. The receive side strips preamble and SFD, checks
the FCS and the length (64 to 1518 bytes with FCS), passes the frame through a
256-byte receive FIFO (64 words in distributed RAM, 2 us of line) into the
core domain as it arrives, and marks the last word good, FCS error, length
error or overrun. The lane must read the FIFO at line rate on average and
never stall it for more than 2 us, also while it discards a frame, or the
frame is cut and counted in RX_OVERRUNS. The transmit side takes frames from
a 2 KB transmit FIFO, adds preamble, SFD, padding to 64 bytes and a new FCS,
and keeps a 12-byte gap. Port counters are kept in the core domain at the FIFO
boundaries. The port's TX_FRAMES and TX_BYTES count every frame written whole
into the transmit FIFO, also one that a transmit-domain reset then cuts on the
line or empties from the FIFO. A frame whose writing such a reset cuts counts
in the analyzer's TX_FRAMES but not in the port's.

SRAM controller
---------------

The controller serves three clients with whole-pair requests in fixed priority:
table engine, pending queue manager, scrubber. Responses return in request
order for each client. Reads of one client are executed in the order they are
accepted, and so are its writes, and a write never passes a read of its
client. Writes are held and sent in runs, so a read may reach the SRAM before
an earlier write to another pair, and at most eight reads pass one write. A
read accepted after a write to the same pair returns the new data when both
come from one client or the write comes from a client of higher priority,
which covers the scrubber's reads of the table. Every written word carries
even parity in ``dq[35]``. A read word with bad parity is flagged to its
client, counted in PARITY_ERRORS, and sets IRQ_STATUS[2]. A table slot with
bad parity is treated as empty. A pending record or descriptor with bad
parity is handled as the section Damaged records says.

The request and its valid leave the table engine's and the pending queue
manager's ports from registers. Such a port issues a request into its output
registers (one in the table engine's port, two in the pending queue
manager's), offers the first of them, and gives its own users a registered
room flag as ready. The controller lands each client's request in two
registers of that client before its arbiter, and its ``request_ready`` is the
registered room flag of those two. Responses and ``restart`` leave the
controller from registers. The scrubber's request and valid are registered
from the sweep state that each clock enters, so they change in the clock in
which the state changes. The clients use responses and ``restart`` in logic
before their registers.

==============================  ==============================================
Stage                           Registers and timing
==============================  ==============================================
client output                   one or two requests, the first offered. The
                                client's own ready is a registered room flag
controller landing              two requests a client, taken on ``valid`` and
                                ``ready``, ready one clock behind the room
arbiter to crossing queue       one push a core clock, at most 13 queued
SRAM side                       queue output, next and command registers, then
                                the four held writes
==============================  ==============================================

A write that a client issues reaches the SRAM pins behind at most 31 newer
requests of that client: eight reads that passed it, three other held
writes, the command, next and queue output registers, 13 queued requests,
two landing registers and the client's two output registers. A client
replays every write among its last 32 requests after an SRAM reset (see
Clocking and reset), so a write is never lost even when the SRAM clock stops
before it is sent.

Host port, statistics and MDIO
------------------------------

The host port turns each 64-bit SPI transaction into one register bus request
on the core clock. Counters are 32 bits, wrap, and are never cleared by a
read. A lane takes no frame in the 8 clocks after its reset while its counter
RAM is cleared. The MDIO register runs one clause 22 frame at a time on the
left or the right bus, with MDC at 2.25 MHz (a half period of 20 core clocks,
within the 2.5 MHz of IEEE 802.3 clause 22). ``host_irq_n`` is low while any
bit is set in both IRQ_STATUS and IRQ_ENABLE. IRQ_STATUS[0] is set by a change
of any synchronized ``phy_link`` pin, before the link filter, and by a falling
edge of any synchronized ``phy_int_n``, on all eight ports.

Statistics
~~~~~~~~~~

Most counters count what their name in the register map says. These need a
rule:

==================  ==========================================================
Counter             Counts
==================  ==========================================================
lane FRAMES         good frames the lane hands to the engine, including
                    control messages then discarded above the control rate,
                    but not frames discarded for FULL
lane GTPU           frames handed to the engine with a valid GTP-U header,
                    however steered
lane GTPC           frames handed to the engine with a GTPv2-C header,
                    however steered
lane                messages handed to the engine with more than four kept
FTEID_OVERFLOW      F-TEIDs
lane OTHER          REQ_HASH frames that are not later fragments
lane FRAGMENTS      later IPv4 fragments
analyzer FALLBACK   frames steered by fallback, frames through a reserved
                    session, and records released after a timeout
analyzer RELEASED   every record released from the log to the analyzer
pending RELEASED    records released while their queue's session came from a
                    message
pending QUEUES      queues that are not free
pending LOG_USED    pairs from the oldest live record to the write point
==================  ==========================================================

The lane counters and the event counters of the pending block (ENQUEUED,
RELEASED, TIMEOUTS, TIMEOUT_FRAMES, EARLY_TIMEOUTS, RECORD_DROPS and the
analyzer RELEASED) are each kept in distributed RAM behind one adder, so a
read returns a count a few clocks behind its events, as the interface chapter
gives under Registers. QUEUES and LOG_USED are exact.

Flush
~~~~~

Writing 1 to CONTROL[0] flushes the table. The flush drains every pending
queue first and then clears the table, so the records of the timed-out queues
leave before the table flush starts, and no frame steered by fallback during
the table flush can overtake an earlier record of its key.

The queue drain starts in the clock of the write. The engine works as usual
meanwhile, except that it opens no pending queue. A G-PDU or End Marker of an
unbound key goes by fallback and binds nothing, as when no queue is free. Once
no queue open is in flight, the manager starts its flush walk, which times out
every pending queue (counted in TIMEOUTS) one at a time in queue order. Each
drains to its reserved session as at a normal timeout. Frames of a pending or
draining key are queued behind its records, a binding message still gives a
queue its session, and the drain end rewrites the key's slot. The walk gives
every other turn to a due timeout or to the log tail, so LOG_USED stays exact
while it runs. The queue drain ends when the manager
holds no queue (QUEUES reads 0 and no open waits), so it lasts as long as
the last queue takes to drain. That time depends on when the walk reaches the
queue, on egress room and on the records of other queues. The walk goes on
through the table flush to its last queue, and the table flush does not end
before the walk has, so the walk times out no queue opened after the flush.

The table flush then clears every bucket, the stash and the fragment table,
clears the session map to zero (every session invalid, the reserved ones
included), and returns every session count (SESSIONS) and virtual load to
zero. No counter is cleared. It writes the 524,288 table pairs through SRAM
client 0. Each pair takes two SRAM clocks, so the table flush lasts
524,288 x 2 / 133.33 MHz = 7.86 ms (707,789 core clocks), and the session map
(32,768 words, one a clock) is cleared within it. While it runs, GTP frames
are steered by fallback and bind nothing, REQ_HASH frames go direct as usual,
and later fragments are steered by their own flow hash. CONTROL[0] and
STATUS[24] read 1 from the write until the table flush ends.

A core reset starts the same flush. The manager holds no queue after reset,
so the queue drain ends within a few clocks. The session map then clears
itself first (32,768 clocks, 0.36 ms), and the table flush starts when that
clear ends, so a flush after a core reset ends 740,557 core clocks (8.23 ms)
after the core leaves reset. The pending queue manager also clears its queue
states and active set after a core reset, one queue a clock (45,056 clocks,
0.50 ms), and then walks every queue for the flush. The table flush does not
end before that clear and walk have ended, so no queue is opened before the
queue states are known. Until the clear has ended the release chooses no
record and asks the session map for no session, because the active set still
holds the entries of the previous life. No session is placed before a frame
or message uses it.

A write of 1 to CONTROL[0] before the table flush starts, whether during the
queue drain or during the session map's own clear after a core reset, is
taken by that flush. A write while the table flush runs, or in the clock it
ends, requests one more full flush, however many such writes there are. No
queue is opened during a table flush, so the queue drain of that flush finds
none, and its table flush starts a few clocks after the running one has
ended. Its flush walk starts when the running table flush ends, after the
walk of the running flush has ended, and ends within the new table flush, so
the two flushes end 2 x 7.86 ms after the queue drain of the first ends.

Order guarantees
----------------

Frames of one key from one tap leave their analyzer port in arrival order,
through every release and every change of state. A rebind may send later
frames to another analyzer, and they are not ordered against frames already
sent to the old one.

Frames of one key from different taps leave in engine order when the later
frame's last byte reaches its tap port at least 20 us after the earlier
frame's last byte. Closer frames may leave in either order. The window is
derived in the budgets chapter, and it holds only while the engine answers
within its budget. While the SRAM domain is held in reset the engine takes
no lookup, the lane buffers fill, and once the hold ends each lane copies
its backlog as the egress queues take it. A frame that reaches its tap during
such a hold, or while its lane still holds frames from it, may therefore
leave in either order against frames of the same key from other taps.

Frames of different keys, and a release against direct frames of other keys,
have no order between them.

Protocol models
---------------

The key-state protocol is checked in two Murphi models before the table
engine and the pending queue manager are written. ``make model`` runs them,
the clock-level model in two configurations (both keys in one bucket, one
bucket per key), and each model again with each of its rules switched off.

====================  =====================================  ====================
Model                 Checks                                 Size
====================  =====================================  ====================
key_state, message    ownership of every key by one of no    2 taps, 2 keys of 2
level                 one, a queue or a session. Every       frames, 2 analyzers,
                      frame delivered once. Per-key order    one session and one
                      per tap. Delivery only to analyzers    reserved, 2 queues
                      in service. No deadlock                of depth 3, 2
                                                             bindings, 2 link
                                                             losses
engine_pipeline,      the same, cycle by cycle through the   2 keys, 2 slots, 2
clock level           seven engine stages and the session    frames a key, 1
                      map port, with the rebind pass. A key  binding, 2
                      in at most one slot. Session counts    analyzers, 2
                      equal to the map                       sessions, 2 queues
====================  =====================================  ====================

The clock-level model fixes these rules, which the RTL must follow:

* A request leaves the hash stage only when no earlier request for the same
  bucket is between the return of its read and its write-back. Table contents
  are never bypassed.
* A request reads the session map only when no write to that session is
  pending from the decision or write-back stage or from the rebind pass.
* The rebind pass uses the map port only in clocks that the lookup leaves
  free.
* The in-flight count of a queue goes up at the write-back of a pending answer
  and down when the logged report reaches the engine, each in one clock.
* A drain end takes the in-flight count when it leaves the ordered path, and
  the logged reports behind it wait until it has left (see Drain end).
* After a busy answer, the manager sends the next drain end according to
  whether a record was logged while the first was on its way.

Each rule has a switch that removes it, and with the switch off the model
reports a counterexample, which shows that the checks can fail. The switches
are COUNT_IN_FLIGHT, HOLD_OUTLASTS_PASS, EPOCH_ON_SERVICE_LOSS,
DRAINING_JOINS_TAIL, STALE_LOOKUP_MOVES and SURVIVOR_IN_SERVICE in the message
model, and BUCKET_INTERLOCK, SESSION_INTERLOCK, COUNT_IN_FLIGHT,
DRAIN_END_SNAPSHOT, BUSY_SEES_LATE_RECORDS and COUNT_SINGLE_CYCLE in the
clock-level model. With every rule in place the message model explores
1,628,747 states, and the clock-level model 5,986,580 states with both keys
in one bucket and 13,110,824 with a bucket per key, each in under three
minutes. Two of the
counterexamples found faults in the first version of this chapter, and the
rules above are the fixes (design review rows M1 and M2). Every counterexample
is kept as a directed testbench case.

To stay under five minutes a run, the models leave out some of the design.
The message model has one session beside the reserved one, because three map
entries and three frames a key did not finish in 300 s. The clock-level model
checks deadlock with an idle clock allowed only while something is in flight,
instead of a liveness property, and its pass reads one map entry a clock, not
two. Neither model has the release's use of the map port, the loss of every
analyzer, or cross-tap order inside the 20 us window.

Clocking and reset
------------------

The clocks and their sources are in the clocking chapter. Each domain has its
own reset synchronizer, asserted asynchronously and released on its own
clock. A domain is held in reset by the board reset, by
loss of the lock of the PLL that drives it, by its bit in the RESET register,
and, for a receive domain, by loss of its receive clock (STATUS[15:8]).

==================  ==========================================================
Domain reset alone  Behaviour
==================  ==========================================================
receive, port p     The port's receive FIFO is reset as a whole through its
                    reset handshake. A frame the lane was reading ends with a
                    last word marked overrun, is discarded by the lane, and
                    counts in RX_PARTIAL. The FIFO takes no word until both
                    sides have left reset.
transmit            All eight transmit FIFOs are reset as a whole.
                    ``tx_ready`` is low while the domain is in reset. The rest
                    of a frame that the core had started is taken and
                    discarded once the reset ends, so no tail reaches the
                    line. The analyzer's counters count it as sent, the
                    port's do not. Egress queues keep filling and drop whole lane
                    frames when full.
SRAM                The request and response FIFOs are reset as a whole.
                    The writes that the sequencer holds are sent before
                    CEN# rises, because reads that passed them may already
                    be answered. The requests in the landing registers and
                    in the clients' output registers are dropped.
                    ``sram_request_ready`` is low from the second clock of
                    the hold until the second clock after ``sram_restart``.
                    A request taken in the first clock of the hold is
                    dropped, and so is a request that the arbiter passes to
                    the crossing in that clock. On ``sram_restart`` each
                    client reissues, in
                    original order, every read without a response and
                    every write among its last 32 requests, which includes
                    every dropped request. Replayed writes restore the same
                    contents because every client writes only its own
                    region.
core                Every core unit, the register bus, the port counters and
                    the RESET and CONTROL registers return to reset values.
                    Both crossing FIFOs of every port reset, and a frame
                    being transmitted ends with TX_ER. ``rx_ready`` stays low
                    and no register request is executed until the core
                    leaves reset. The table is then flushed before binding
                    resumes, because the session map no longer matches it,
                    so for 8.23 ms after any core reset, power-up included,
                    GTP frames are steered by fallback (see Flush).
                    The clock presence detectors, pin synchronizers, PHY
                    reset timer and LEDs keep running. Frames in the lane
                    buffers, the egress queues and the pending log are
                    lost.
SPI                 There is no reset on ``spi_sclk``. Chip select high
                    clears the shift logic, so the first word after any reset
                    is framed correctly.
==================  ==========================================================

Each toggle handshake loads its reference from the synchronized input when
its reset ends, so no word is replayed and none is lost across a reset. The
first access after a reset ends is accepted on the first clock on which the
port's ready is high.
