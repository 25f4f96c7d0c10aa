Data formats
============

The formats below are shared by the RTL, the Python model and the testbench.
The SystemVerilog types are in ``rtl/pkg/npb_pkg.sv`` and the GTP message
codes in ``rtl/pkg/gtp_pkg.sv``. Bit 0 is the least significant bit, and a
multi-byte field in a frame is in network order.

Ports, taps and analyzers
-------------------------

Each variant maps the eight Ethernet ports to taps and analyzers as below.
Tap and analyzer numbers are used in every register, counter and log.

========  ======================  ==========================
Variant   Taps (tap: port)        Analyzers (analyzer: port)
========  ======================  ==========================
4x4       0:0, 1:1, 2:4, 3:5      0:2, 1:3, 2:6, 3:7
2x6       0:0, 1:4                0:1, 1:2, 2:3, 3:5, 4:6, 5:7
========  ======================  ==========================

Frame streams
-------------

The receive stream (``stream32_t``) carries one frame without preamble, SFD
and FCS, 32 bits a word, with the first byte of the frame in ``data[31:24]``.
``bytes`` gives the valid bytes of the last word (0 means 4), and ``status``
on the last word is good, FCS error, length error (outside 64 to 1518 bytes
with FCS) or overrun (cut by a full receive FIFO). The stream has a valid and
ready handshake.

The egress write stream (``stream64_t``) carries 64 bits a word, first byte in
``data[63:56]``. ``length`` (bytes, without FCS) and ``source`` (tap number)
are valid on the first word. ``bytes`` gives the valid bytes of the last word
(0 means 8).

Keys and hashes
---------------

A key (``key_t``) is the 32-bit node address and the 32-bit TEID. An IPv6
address is folded by XOR of its four 32-bit words. An IMSI key has the address
``{4'hF, imsi[59:32]}`` and the TEID ``imsi[31:0]``, where ``imsi`` holds the
fifteen TBCD digits of the IMSI element as carried, padded with filler digit
``F``. Addresses in 240.0.0.0/4 are never GTP nodes, so the two key types never
meet.

PDN connections are counted with keys in 224.0.0.0/4, which is multicast and
never a GTP node. For session handle ``h``, the connection key of EPS bearer
``e`` held with node tag ``t`` is address ``0xE0000000 | h`` and TEID
``{16'h0, t[11:0], e[3:0]}``, and the delete key of sequence number ``n`` is
address ``0xE0000000 | h`` and TEID ``0x01000000 | n``. The node tag of
address ``a`` is ``a[11:0] ^ a[23:12] ^ {4'h0, a[31:24]}``.

The table hash ``key_mix`` is a four-round Feistel network on the two halves
(address left, TEID right), with round function
``f(x, c) = rotl(x, 5) ^ rotl(x, 11) ^ (x + c)`` and the constants
``FEISTEL_C0`` to ``FEISTEL_C3``. It is invertible, so the 18-bit bucket number
``mix[17:0]`` and the 46-bit tag ``mix[63:18]`` identify the key exactly. The
alternate bucket is ``primary ^ alternate_step(tag)``, so each bucket is the
alternate of the other.

The flow hash is CRC-32 as used for the Ethernet FCS (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over a byte string:

==================  ==========================================================
Frame               Bytes hashed
==================  ==========================================================
GTP by key          address (4), TEID (4) of the key
IPv4 or IPv6        low address (4), high address (4), protocol (1),
                    port of the low address (2), port of the high address (2)
Other               low MAC (6), high MAC (6), EtherType (2)
==================  ==========================================================

Low and high are ordered by address, then by port, so both directions of a
flow hash alike. Ports are zero unless the protocol is TCP, UDP or SCTP and the
packet is not a later fragment (fragment offset not zero). The EtherType is the
one after any VLAN tags.

The fragment table index is the XOR of the 6-bit groups of the 80-bit fragment
identifier ``{source, destination, identification}``, taken from bit 0 upward,
with the top group padded with zeros.

An analyzer is chosen from a hash ``h`` and the mask of live analyzers as the
``i``-th live analyzer, counted from analyzer 0, with
``i = (h[15:0] * n) >> 16`` and ``n`` the number of live analyzers. The
multiplication is by at most 6 and is built from shifts and adds. With no live
analyzer the frame is discarded and counted.

Session table slot
------------------

The table occupies SRAM words 0x000000 to 0x0FFFFF. Bucket ``b`` is words
``4b`` to ``4b+3``, slot 0 is the pair at ``4b`` and slot 1 the pair at
``4b+2``. A slot (``slot_t``) holds 70 data bits, bits 69 to 35 in the even
word and 34 to 0 in the odd word.

===========  ======  ===========================================================
Field        Bits    Meaning
===========  ======  ===========================================================
tag          69:24   upper 46 bits of the key mix
handle       23:8    session handle, or pending queue number when pending
generation   7:4     session generation; idle-sweep count for a reserved session
state        3:2     0 empty, 1 bound, 2 pending, 3 delete key
alternate    1       the key is in its alternate bucket
overflow     0       one bit of the bucket's overflow count: low bit in slot 0,
                     high bit in slot 1
===========  ======  ===========================================================

The overflow count of a bucket is the number of keys whose primary is the
bucket and that live in their alternate bucket, saturating at 3. A lookup
reads the alternate bucket only when the count is not zero.

Handles 0 to 63 are reserved sessions. A key bound by a timeout is bound to
reserved session ``flow_hash[5:0]``, and the rebind pass moves reserved
sessions like any other.

A delete key's slot has state 3 (``SLOT_SPARE`` in the package), the saved
node tag in ``handle[15:4]`` and EBI in ``handle[3:0]``, and the generation of
the session named by its address. A connection
key's slot holds that session's handle and generation, like any bound slot. A
pending slot has a zero generation.

Session map entry
-----------------

Each of the 65,536 session map entries is 18 bits on chip.

===========  ======  ===========================================================
Field        Bits    Meaning
===========  ======  ===========================================================
valid        17      session in use
analyzer     16:14   analyzer number
epoch        13:11   analyzer down-epoch at bind
generation   10:7    incremented when the session is freed
connections  6:4     PDN connections, 7 sticky
idle         3:0     age sweeps since the last hit, saturating at 15
===========  ======  ===========================================================

SRAM words and client requests
------------------------------

Every SRAM word is 36 bits: ``dq[34:0]`` data and ``dq[35]`` even parity over
them, so the XOR of all 36 bits is zero. Writes are whole words.

A client request (``sram_req_t``) reads or writes one aligned word pair. The
even word carries ``wdata[69:35]`` and the odd word ``wdata[34:0]``. A read
returns one ``sram_rsp_t`` with the same ``tag``, in request order per client,
and ``parity_error`` flags each word whose parity failed. The controller
serves its clients in a fixed order: table engine, pending queue manager,
scrubber.

Pending log record
------------------

The pending region, words 0x100000 to 0x1FFFFF, holds the log and the queue
descriptors.

=====================  ========================================================
Words                  Contents
=====================  ========================================================
0x100000 to 0x1E9FFF   log, ``LOG_PAIRS`` = 479,232 pairs (958,464 words)
0x1EA000 to 0x1FFFFF   45,056 queue descriptors, queue ``q`` at pair
                       ``DESCRIPTOR_BASE/2 + q``
=====================  ========================================================

The log is one circular buffer of records. A record is a header pair
(``record_header_t``) followed by the frame, four bytes in bits 31 to 0 of each
word, first byte in bits 31 to 24, padded to a whole pair. Every record starts
at an even pair offset (a 4-word unit), and the pair that may follow a record
to reach the next unit is skipped, never written. ``next`` is the pair offset
within the log of the next record of the same queue and is valid when
``has_next`` is set. ``arrival`` is the arrival time in microseconds modulo
65,536. ``spare`` is written as zero.

A queue descriptor (``queue_descriptor_t``) holds the 4-word unit offsets of
the queue's oldest unreleased record (``head``) and newest record (``tail``),
the session to release to (``session``, which holds the reserved session
``flow_hash[5:0]`` of the key from creation until a binding), and the bucket
that holds the key's pending slot (``bucket``, the primary bucket when the
slot is in the stash).

Engine request and response
---------------------------

A lane sends one ``engine_request_t`` for each good frame once the frame is
complete in its lane buffer, and gets one ``engine_response_t`` back.

==============  ============================================================
Kind            Meaning
==============  ============================================================
REQ_HASH        no GTP key; steered by ``flow_hash``
REQ_GTPU        G-PDU or End Marker; ``key`` is the outer destination address
                and header TEID
REQ_GTPC        GTPv2-C message with the T flag and a non-zero header TEID;
                ``key`` as for REQ_GTPU
REQ_GTPC0       create session request with a zero header TEID; ``fteid[0]``
                is the sender F-TEID
==============  ============================================================

For GTP requests ``flow_hash`` is the hash of ``key`` (of the sender F-TEID
key for REQ_GTPC0, or of the five-tuple when it has no sender). ``fteid``
holds up to four F-TEID keys in message order, top level first, then those
inside bearer contexts. ``accepted`` is set when a
Cause element is present with a value from 16 to 63. ``bearer`` is the EPS
bearer ID of a create session response's bearer context, or of a delete
session request's linked bearer element, and ``sequence_number`` is the header's
sequence number.

The response gives a disposition (direct, pending, fallback, discard), the
analyzer for direct and fallback, and the pending queue for pending. Discard
is given when no analyzer is live, and to a control message above the control
rate.

Register bus
------------

The host port turns each SPI transaction into one ``reg_request_t`` on the
core clock, a single-cycle ``valid`` with the address, direction and write
data. Every unit that owns registers decodes its own blocks, applies a write
on that clock, and drives ``reg_rdata`` from a register loaded on that clock,
zero for any address outside its blocks. Each floorplan region ORs the read
data of its units into a register of its own on the next clock, and the host
port ORs these words with its own and samples the result on the third clock
after the request.

SPI frame
---------

The host port is SPI mode 0, most significant bit first, with chip select
active low. Every transaction is 64 bits.

=======  =====================================================================
Bits     Contents
=======  =====================================================================
63       1 read, 0 write
62:56    zero
55:40    register address
39:32    turnaround, ignored; the device drives zero
31:0     write data on MOSI, or read data on MISO
=======  =====================================================================

A write takes effect when its 64th bit is received. A transaction that ends
before its 64th bit has no effect.

Core boundary
-------------

The shell instantiates ``npb_core`` with parameter ``ANALYZERS`` (4 or 6,
``TAPS = 8 - ANALYZERS``). Every port of the core is on ``core_clk``.

======================  =========  ============================================
Port                    Direction  Meaning
======================  =========  ============================================
clk                     in         core_clk
reset_root              in         core domain reset, active high,
                                   synchronous. Each unit takes it through a
                                   register of its own (``core_reset_leaf``),
                                   so it acts one clock later
rx_data[TAPS]           in         ``stream32_t`` from each tap's receive FIFO
rx_valid[TAPS]          in
rx_ready[TAPS]          out
tx_data[ANALYZERS]      out        ``stream32_t`` to each analyzer's transmit
                                   FIFO, status always good
tx_valid[ANALYZERS]     out
tx_ready[ANALYZERS]     in
analyzer_link           in         PHY link of each analyzer port, synchronized
sram_request[3]         out        ``sram_req_t``: 0 table engine, 1 pending
                                   queue manager, 2 scrubber
sram_request_valid[3]   out
sram_request_ready[3]   in
sram_response[3]        in         ``sram_rsp_t``
sram_response_valid[3]  in         no backpressure
sram_restart            in         one-clock pulse when the SRAM domain leaves
                                   reset; outstanding requests are reissued;
                                   ``sram_request_ready`` is low in that clock
reg_request             in         ``reg_request_t``
reg_rdata               out        4 x 32 bits, the read data of the lanes,
                                   the table engine, the pending queue
                                   manager and the egress queues, each from
                                   a register
flush_busy              out        a flush is running (STATUS[24])
irq_events              out        [0] change of a filtered analyzer link,
                                   [1] table full, [2] zero (parity is
                                   counted in the shell), [3] pending
                                   overflow, one clock each. The shell uses
                                   [1] and [3] only
any_analyzer_live       out        at least one analyzer is live
                                   (``status_led_n[1]``)
======================  =========  ============================================
