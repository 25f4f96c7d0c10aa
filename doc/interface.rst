Interface
=========

The top level ``npb_top`` has one port list for both variants. The parameter
``ANALYZERS`` (4 or 6) selects which Ethernet ports are taps and which are
analyzers, as listed in the data formats chapter. Pin numbers and banks are in
the pin and bank plan, clocks in the clocking chapter, and the timing of the
RGMII and SRAM buses in their timing budgets. The behaviour behind every port
is in the specification chapter, and the register map in the register map
chapter.

Top-level ports
---------------

==================  ====  =====  ========  ===================================
Port                Bits  Dir    Standard  Function
==================  ====  =====  ========  ===================================
ref_clk             1     in     2.5 V     25 MHz oscillator, PLL input only
board_reset_n       1     in     3.3 V     board reset, active low,
                                           asynchronous
rgmii_rxc           8     in     2.5 V     receive clock of each PHY, 125 MHz
                                           plus or minus 100 ppm
rgmii_rx_ctl        8     in     2.5 V     RX_DV on the rising edge, RX_DV
                                           XOR RX_ER on the falling edge
rgmii_rxd           32    in     2.5 V     4 bits a port, low nibble on the
                                           rising edge
rgmii_txc           8     out    2.5 V     125 MHz transmit clock, 1.8 ns (81
                                           degrees) after the data
rgmii_tx_ctl        8     out    2.5 V     TX_EN rising, TX_EN XOR TX_ER
                                           falling. TX_ER only ends a frame
                                           cut by a core reset
rgmii_txd           32    out    2.5 V     4 bits a port, low nibble on the
                                           rising edge
phy_int_n           8     in     2.5 V     PHY interrupt, active low,
                                           asynchronous
phy_link            8     in     2.5 V     PHY link indication, high when up,
                                           asynchronous
phy_reset_n         2     out    2.5 V     left (ports 0 to 3) and right
                                           (ports 4 to 7) PHY reset
mdc                 2     out    2.5 V     left and right management clock,
                                           2.25 MHz while a frame runs
mdio                2     inout  2.5 V     left and right management data
port_led_n          8     out    2.5 V     port LED, low is lit
sram_clk            1     out    1.8 V     forwarded 133.33 MHz SRAM clock
sram_address        21    out    1.8 V     word address
sram_dq             36    inout  1.8 V     data, ``dq[35]`` parity
sram_ce_n           1     out    1.8 V     chip enable, low on every access
sram_we_n           1     out    1.8 V     write, low for a write access
sram_adv_ld         1     out    1.8 V     low loads a new address, never
                                           high (no bursts)
sram_oe_n           1     out    1.8 V     output enable, low while the SRAM
                                           domain is out of reset. Falls five
                                           SRAM clocks after the reset ends,
                                           rises five after it begins or
                                           after the last held write is
                                           sent, whichever is later
sram_cen_n          1     out    1.8 V     clock enable, as ``sram_oe_n``
sram_zz             1     out    1.8 V     sleep, always low
sram_bw_n           4     out    1.8 V     byte writes, always all low
spi_sclk            1     in     3.3 V     host SPI clock, at most 25 MHz
spi_cs_n            1     in     3.3 V     host chip select, active low
spi_mosi            1     in     3.3 V     host data in
spi_miso            1     out    3.3 V     host data out, driven low while
                                           chip select is high
host_irq_n          1     out    3.3 V     interrupt, low while an enabled
                                           IRQ_STATUS bit is set
status_led_n        4     out    3.3 V     status LEDs, low is lit
==================  ====  =====  ========  ===================================

Each Ethernet port ``p`` uses ``rgmii_rxd[4p+3:4p]``, ``rgmii_txd[4p+3:4p]``
and bit ``p`` of every other 8-bit port. The management buses, PHY resets and
LEDs of ports 0 to 3 are on the left bank pair and those of ports 4 to 7 on the
right.

Reset and power-up
~~~~~~~~~~~~~~~~~~

While ``board_reset_n`` is low, every output is at its reset value: RGMII
outputs low, ``phy_reset_n`` low, ``mdc`` low, ``mdio`` released, SRAM
``sram_ce_n``, ``sram_we_n`` and ``sram_cen_n`` high with ``sram_dq``
released, ``spi_miso`` low, ``host_irq_n`` high, and every LED dark. The
``phy_reset_n`` outputs stay low for 10 ms after the core PLL locks. The first
MDIO frame should be started after they rise.

Status outputs
~~~~~~~~~~~~~~

=================  ===========================================================
Output             Lit (low) while
=================  ===========================================================
port_led_n[p]      the port's PHY link is up, dark for 25 ms after each frame
                   sent or received, at most once every 50 ms
status_led_n[0]    every PLL is locked and no clock domain is in reset
status_led_n[1]    at least one analyzer is live
status_led_n[2]    IRQ_STATUS[1] (table full) is set
status_led_n[3]    IRQ_STATUS[2] or IRQ_STATUS[3] is set
=================  ===========================================================

RGMII
~~~~~

The receive side captures ``rgmii_rxd`` and ``rgmii_rx_ctl`` on both edges of
``rgmii_rxc``, with the clock delay added in the PHY. The transmit side
launches data on both edges of ``tx_clk`` and forwards ``rgmii_txc`` from a
copy 1.8 ns (81 degrees) later, so the PHY needs no delay of its own. The skew budget of each
bus is in the RGMII timing budget.

SRAM
~~~~

The SRAM is a pipelined synchronous device with no bus turnaround cycle. Each
clock carries one access, read or write, with a new address. A read returns
its word on ``sram_dq`` two clocks after its address. A write takes its word
two clocks after its address. The device drives ``sram_dq`` only in read data
cycles and the controller only in write data cycles. Every SRAM output, enable
and input register is in an I/O cell on the internal SRAM clock
(``sram_core_clk``). The port ``sram_clk`` is its forwarded copy, whose phase
is set in the SRAM timing budget.

SPI host port
~~~~~~~~~~~~~

The host port is SPI mode 0 (data sampled on the rising edge of ``spi_sclk``
and changed on the falling edge), most significant bit first, 64 bits a
transaction, framed as in the data formats chapter.

======================================  =======================================
Item                                    Value
======================================  =======================================
``spi_sclk`` frequency                  at most 25 MHz
``spi_cs_n`` low to first rising edge   at least 40 ns
last rising edge to ``spi_cs_n`` high   at least 40 ns
``spi_cs_n`` high between transactions  at least 200 ns
read turnaround                         8 bit times, 320 ns at 25 MHz
======================================  =======================================

A write is executed when its 64th bit is received. A read is issued when bit
40, the last address bit and the 24th bit received, arrives, and its data
leave on ``spi_miso`` from bit 31. The core has the turnaround, 8 bit times,
to answer. The read data are ready about 56 ns after bit 40 arrives, 244 ns
before the falling edge that puts bit 31 on ``spi_miso``. A transaction cut
short by ``spi_cs_n`` going high has no effect, and the next
transaction starts clean because chip select clears the shift logic.

MDIO
~~~~

The MDIO register starts one clause 22 frame on the left or right bus. ``mdc``
runs at 2.25 MHz during the frame only. ``mdio`` is driven on the falling edge
of ``mdc`` and sampled on the rising edge, and released during the turnaround
of a read. The frame ends on the falling edge of ``mdc`` after the last bit,
where ``mdio`` is released, so the last bit keeps the full hold time. MDIO[31]
reads 1 until the frame ends. A read's data are in MDIO[15:0] when MDIO[31]
reads 0.

Registers
---------

The register map chapter lists every register with its address, type, fields
and reset value. These rules apply to all of them.

=======================================  ======================================
Case                                     Result
=======================================  ======================================
read of a counter in the clock it        the value before the increment
increments
IRQ_STATUS write of 1 in the clock a     the bit stays set
new event for that bit occurs
write of CONTROL[0] while a flush runs   ignored
write of MDIO while MDIO[31] reads 1     ignored
write of CONFIG with a weight outside    the weight and the virtual load are
1, 2, 3, 4, 6, 12                        unchanged. The enable bit is taken
write of PENDING_TIMEOUT                 applies to every pending queue from
                                         the next 8 us tick, including queues
                                         created before the write
write of HOLD_TIME                       applies to hold times that start
                                         after the write
write of AGE_LIMIT or AGE_PERIOD         applies from the next sweep or
                                         scrubber pass
RESET bit 1 to 15 set                    its domain is held in reset until the
                                         bit is cleared. A core reset clears
                                         the register and so releases them
RESET[0]                                 pulses the core reset as the clocking
                                         chapter describes. The SPI
                                         transaction that wrote it completes
                                         normally
=======================================  ======================================

Each register write takes effect at the end of the core clock on which its
owner decodes it, 4 to 12 core clocks after the 64th bit. A register read
returns the register's value on the core clock of its request.

Unit boundaries
---------------

The egress path crosses three floorplan regions: the parser lanes and the
pending queue manager feed the crossbar, the crossbar feeds the egress queues
and the pending queue manager, and each egress queue feeds the transmit FIFO
of its port. On these boundaries the data, the valid and the ready each leave
a flip-flop. A word moves in a clock in which both its valid and the sink's
ready are high. Because the ready is a register, the sink sets it from its own
state after the current clock, so it promises room for one word in the next
clock. The round trip is one clock, and a sink that stalls therefore holds
two words: its output or input register and one skid register. The pending
queue manager drives ``release_data``, ``release_valid`` and
``pending_ready`` from logic, not from flip-flops.

=====================  ===============================  ==============  ===========================
Boundary               Forward signals                  Ready           Buffer at the sink
=====================  ===============================  ==============  ===========================
lane to crossbar       egress_data, egress_valid        egress_ready    output and skid register
                                                                        of the destination
release to crossbar    release_data, release_valid      release_ready   as above
crossbar to egress     queue_data, queue_valid          write_ready     queue input register
queue
crossbar to pending    pending_data, pending_valid,     pending_ready   in the pending queue
queue manager          pending_queue_number                             manager
egress queue to        tx_data, tx_valid                tx_ready        two-word skid in front of
transmit FIFO                                                           the FIFO
=====================  ===============================  ==============  ===========================

An egress queue never stalls a copy, so its input register is the whole buffer
on its side. The crossbar's output register adds one clock between a lane or
the release and its destination. The egress queue's transmit register and the
FIFO's skid add two clocks before the transmit FIFO. A lane sees its ready one
clock after it sees its grant. The release has no grant, and its ready rises in
the second clock after the crossbar chooses it. Both readies are low from the
clock after the source's last word. An egress queue's ``write_ready`` is low
during its reset and in the first clock after it. The transmit FIFO's
``tx_ready`` falls in the same clock as the FIFO's reset, because the reset
clears it asynchronously, and rises one clock after the core side has seen the
reset end. A word taken into the skid counts as written into the FIFO, so a
reset empties the skid with the FIFO.

Contention
----------

These are the places where two requests can meet on one address or resource,
with the outcome. Where the order is free, both outcomes are correct, and the
model and the testbench accept either.

=====================================  ========================================
Requests                               Outcome
=====================================  ========================================
frames of one key from two lanes,      engine order, the lower lane first.
complete in one clock                  Each frame sees the state left by the
                                       other
first frames of one new key from two   the first in engine order allocates the
lanes                                  queue and inserts the pending slot, the
                                       second joins the queue
a binding and a lookup of one bucket   engine order. A lookup accepted before
                                       the binding sees the old slot, one
                                       accepted after sees the new slot
relocation during lookups              engine order. Every lookup finds the
                                       moved key in exactly one place, the old
                                       one before the insert and the new one
                                       after
scrubber change and an engine write    the engine applies the change only when
of one slot                            the slot still holds what the scrubber
                                       read, so a reused slot is never cleared
scrubber read of a bucket being        the scrubber may read old or new
written                                contents. The check above makes both
                                       safe
rebind pass and a lookup of one stale  the first to reach the map port moves
session                                it, the second sees it moved. Which one
                                       is first is free
rebind pass and an allocation          a new session takes the current epoch
                                       and is never moved by the pass
age sweep and a lookup of one session  through the map port. A hit before the
                                       sweep clears idle, a sweep that frees
                                       the session first leaves the key
                                       unbound, order free
drain end and a frame of the key       engine order. A frame before the drain
                                       end is answered pending and the drain
                                       end busy, a frame after it is direct.
                                       The design's drain end and the
                                       model's differ by a time that depends
                                       on egress room, staging and older
                                       records of other queues, so either
                                       answer is accepted for a frame
                                       of the key taken after the binding or
                                       timeout and within 200 us of the
                                       model's drain end or of an earlier
                                       such frame. ENQUEUED, RELEASED,
                                       TIMEOUT_FRAMES and the analyzer
                                       RELEASED must lie in the range that
                                       those frames allow. The order of the
                                       key's frames is exact
drain end and a logged report of the   the drain end takes the count when it
same queue                             leaves the ordered path, and the report
                                       behind it waits. A count above zero
                                       gives busy and a later drain end
control message with no token left     answered discard before any table
                                       access, counted in CONTROL_DROPS
timeout and a binding of one queue     applied in the order the manager sees
                                       them. Within 10 us of the timeout the
                                       order is free
link loss and a lookup of a session    a lookup accepted before the loss takes
on that analyzer                       effect steers to the old analyzer, one
                                       after rebinds the session
host flush during traffic              frames accepted before the flush starts
                                       follow the old table, frames during it
                                       go by fallback, frames after it find an
                                       empty table
weight or enable write during traffic  applied between two engine requests. A
                                       session chosen within 1 us of the write
                                       may use either value
two writers to one egress queue        granted per frame in round-robin order.
                                       a copy, once started, is not
                                       interrupted
lane and release for the last space    a lane frame that fits is written. A
of an egress queue                     release waits while the reserve is not
                                       free
SRAM clients                           served in fixed priority (table
                                       engine, pending queue manager,
                                       scrubber) from their landing
                                       registers. Regions are disjoint except
                                       the scrubber's reads of the table
a read and an earlier write to         either may reach the SRAM first. A
another SRAM pair                      write is passed by at most eight reads.
                                       A client's reads keep their order, its
                                       writes keep theirs, and its write never
                                       passes its read. A write of one client
                                       may pass a read of a lower client that
                                       waits for a read credit
a read and an earlier write to the     the write reaches the SRAM first and
same SRAM pair                         the read returns the new data, when
                                       both come from one client or the write
                                       comes from a higher client
SPI access during a core reset         the SPI side completes. A write has no
                                       effect and a read returns zero
SPI access in the first clock after a  executed normally, because the toggle
core reset ends                        reference was loaded from the
                                       synchronized input when the reset ended
first SPI transaction after board      framed correctly, because chip select,
reset                                  not a reset, clears the shift logic
access in the first clock after any    accepted on the first clock on which
domain reset ends                      the port's ready is high. The SRAM
                                       controller's ready is a register and
                                       rises in the second clock after
                                       ``sram_restart``
=====================================  ========================================
