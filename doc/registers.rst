Register map
============

Registers are 32 bits wide at 16-bit word addresses. Counters are free-running
32-bit counts that wrap and are never cleared by a read. Every counter is
zero after a core reset, and nothing else clears one, neither a flush nor a
reset of another domain. Bits outside a register's fields read zero. A write to
a read-only register or an unmapped address is ignored, and a read of an
unmapped address returns zero. The interface chapter gives the rules for
reads and writes that meet other events.

Global registers
----------------

=======  ===============  ====  ===============================================
Address  Name             Type  Contents
=======  ===============  ====  ===============================================
0x0000   ID               RO    0x4E504231
0x0001   VARIANT          RO    [3:0] taps, [7:4] analyzers, [15:8] revision
                                (value 1)
0x0002   RESET            RW    [0] core soft reset (pulse, reads 0),
                                [1] SRAM domain, [2] transmit domain,
                                [15:8] receive domain of port 0 to 7.
                                These bits hold their domain in reset while
                                set. Bits [7:3] are stored and read back and
                                reset nothing
0x0003   CONTROL          RW    [0] flush table (write 1, reads 1 from the
                                write or a core reset until the table flush
                                ends), [1] scrubber enable (reset 1), loaded
                                by every write. Age sweeps run whatever its
                                value
0x0004   STATUS           RO    [2:0] PLL lock (core, transmit, SRAM),
                                [15:8] receive clock present,
                                [23:16] PHY link, [24] flush busy
0x0005   PENDING_TIMEOUT  RW    [14:0] timeout in microseconds, 1 to 30,000
                                (reset 30,000). Zero is stored as 1, and
                                any larger written word reads back 30,000
0x0006   AGE_LIMIT        RW    [3:0] sweeps without traffic before a session
                                is freed, 0 never (reset 4)
0x0007   HOLD_TIME        RW    [15:0] recovery hold time in microseconds
                                (reset 2,000); reads back as written, and
                                a value below 1,000 is used as 1,000
0x0008   IRQ_STATUS       W1C   [0] PHY pin event, [1] table full,
                                [2] SRAM parity error, [3] pending overflow
                                (reset 0). Bit 0 is set by a change of any
                                synchronized phy_link pin and by a falling
                                edge of any synchronized phy_int_n
0x0009   IRQ_ENABLE       RW    as IRQ_STATUS (reset 0). host_irq_n is low
                                while any enabled bit is set
0x000A   MDIO             RW    [31] start and busy, [30] read, [29] right
                                side, [25:21] PHY, [20:16] register,
                                [15:0] data. A write with [31] clear starts
                                nothing
0x000B   PARITY_ERRORS    RO    SRAM words read with bad parity
0x000C   AGE_PERIOD       RW    [15:0] seconds between age sweeps (reset 60);
                                0 stops the sweeps
=======  ===============  ====  ===============================================

Analyzer registers
------------------

Analyzer ``a`` has the block at ``0x0100 + 16a``.

======  ===============  ====  ================================================
Offset  Name             Type  Contents
======  ===============  ====  ================================================
0       CONFIG           RW    [0] enable (reset 1), [7:4] weight (reset 1);
                               a weight other than 1, 2, 3, 4, 6 or 12 is
                               ignored
1       STATE            RO    [0] link up (synchronized input, before the
                               10 us filter), [1] live, [2] in hold time,
                               [3] in service,
                               [7:4] down-epoch
2       SESSIONS         RO    [16:0] bound sessions
3       VIRTUAL_LOAD     RO    [19:0] virtual load
4       TX_FRAMES        RO    frames sent
5       TX_BYTES         RO    bytes sent, without FCS
6       DROPS            RO    frames dropped by the egress queue, and
                               pending log records dropped while their
                               session is on this analyzer
7       RELEASED         RO    frames released from the pending log
8       FALLBACK         RO    frames sent by the fallback hash
======  ===============  ====  ================================================

Port registers
--------------

Port ``p`` has the block at ``0x0200 + 16p``.

======  ===============  ====  ================================================
Offset  Name             Type  Contents
======  ===============  ====  ================================================
0       RX_FRAMES        RO    good frames received
1       RX_BYTES         RO    bytes of good frames, without FCS
2       RX_FCS_ERRORS    RO    frames with RX_ER, and other frames of 64 to
                               1518 bytes with a bad FCS
3       RX_LENGTH        RO    frames without RX_ER shorter than 64 or longer
                               than 1518 bytes, whatever their FCS
4       RX_OVERRUNS      RO    frames cut by a full receive FIFO
5       TX_FRAMES        RO    frames written whole into the transmit FIFO
6       TX_BYTES         RO    their bytes, without FCS
7       RX_PARTIAL       RO    partial frames dropped across a reset
======  ===============  ====  ================================================

Lane registers
--------------

Lane ``l`` (tap ``l``) has the block at ``0x0300 + 16l``.

======  ===============  ====  ================================================
Offset  Name             Type  Contents
======  ===============  ====  ================================================
0       FRAMES           RO    frames parsed
1       BAD              RO    frames discarded as marked bad
2       FULL             RO    frames discarded for a full lane buffer
3       GTPU             RO    G-PDU and End Marker frames
4       GTPC             RO    GTPv2-C frames
5       OTHER            RO    frames steered by the flow hash
6       FRAGMENTS        RO    IPv4 fragments other than the first
7       FTEID_OVERFLOW   RO    messages with more than four F-TEIDs
======  ===============  ====  ================================================

Table registers
---------------

Block at 0x0400.

======  ==================  ====  =============================================
Offset  Name                Type  Contents
======  ==================  ====  =============================================
0       LOOKUPS             RO    key lookups
1       HITS                RO    lookups that found the key
2       INSERTS             RO    keys inserted
3       INSERT_FAILS        RO    keys not inserted for a full table
4       RELOCATIONS         RO    entries moved to their alternate bucket
5       STASH               RO    [4:0] stash entries in use
6       ALTERNATE_READS     RO    lookups that read the alternate bucket
7       SESSIONS_ALLOCATED  RO    sessions allocated
8       SESSIONS_FREED      RO    sessions freed by their last connection
9       SESSIONS_AGED       RO    sessions freed by ageing
10      SESSION_MAP_FULL    RO    allocations refused for a full session map
11      REBIND_MOVES        RO    sessions moved to another analyzer
12      KEYS_MOVED          RO    bound keys moved to another session
13      FRAGMENT_MISSES     RO    later fragments with no first fragment
14      CONTROL_DROPS       RO    control messages dropped above the control
                                  rate
15      NO_ANALYZER         RO    frames discarded with no live analyzer
======  ==================  ====  =============================================

Pending registers
-----------------

Block at 0x0500.

======  ==================  ====  =============================================
Offset  Name                Type  Contents
======  ==================  ====  =============================================
0       QUEUES              RO    [15:0] pending queues in use
1       ENQUEUED            RO    frames written to the log
2       RELEASED            RO    frames released to their session's analyzer
3       TIMEOUTS            RO    queues released by the timeout
4       TIMEOUT_FRAMES      RO    frames released by the timeout
5       EARLY_TIMEOUTS      RO    queues timed out early for a full log or pool
6       RECORD_DROPS        RO    records dropped from a full log
7       LOG_USED            RO    [19:0] pairs of the log in use
======  ==================  ====  =============================================
