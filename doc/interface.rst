Interface
=========

The top level ``npb_top`` has one port list for both variants. Pin numbers and
banks are in the pin and bank plan, clocks and resets in the clocking chapter,
and the timing of the RGMII and SRAM buses in their timing budgets. The
behaviour behind every port is in the specification chapter, and the register
map in the register map chapter.

Parameters
----------

==================  =======  ==================================================
Parameter           Default  Meaning
==================  =======  ==================================================
ANALYZERS           4        4 or 6. Selects which Ethernet ports are taps and
                             which are analyzers, as listed in the data
                             formats chapter
SRAM_FORWARD_PHASE  261      lag of ``sram_clk`` behind the internal SRAM
                             clock in degrees, rounded to a 9-degree step
                             (clocking chapter, Output phases)
==================  =======  ==================================================

Top-level ports
---------------

==================  ====  =====  ========  ===================================
Port                Bits  Dir    Standard  Function
==================  ====  =====  ========  ===================================
ref_clk             1     in     2.5 V     25 MHz oscillator, plus or minus
                                           100 ppm, PLL input only
board_reset_n       1     in     3.3 V     board reset, active low,
                                           asynchronous, low for at least
                                           100 ns
rgmii_rxc           8     in     2.5 V     receive clock of each PHY, 125 MHz
                                           plus or minus 100 ppm
rgmii_rx_ctl        8     in     2.5 V     RX_DV on the rising edge, RX_DV
                                           XOR RX_ER on the falling edge
rgmii_rxd           32    in     2.5 V     4 bits a port, low nibble on the
                                           rising edge
rgmii_txc           8     out    2.5 V     125 MHz transmit clock, 1.8 ns (81
                                           degrees) after the data
rgmii_tx_ctl        8     out    2.5 V     TX_EN rising, TX_EN XOR TX_ER
                                           falling. TX_ER marks a transmit
                                           FIFO underrun
rgmii_txd           32    out    2.5 V     4 bits a port, low nibble on the
                                           rising edge
phy_int_n           8     in     2.5 V     PHY interrupt, active low,
                                           asynchronous
phy_link            8     in     2.5 V     PHY link indication, high when up,
                                           asynchronous
phy_reset_n         2     out    2.5 V     left (ports 0 to 3) and right
                                           (ports 4 to 7) PHY reset, active
                                           low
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
                                           domain is out of reset. Falls on
                                           the sixth SRAM clock edge after
                                           the reset ends, rises on the sixth
                                           after it begins or after the last
                                           held write is sent, whichever is
                                           later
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
right. The PHY interrupts, both MDIO lines, ``spi_cs_n`` and ``board_reset_n``
have the weak internal pull-up.

The transmit clock is ``ref_clk`` times five, so the transmit line rate has
the tolerance of the oscillator. A receive clock that stops holds its receive
domain in reset until it has run steadily again (clocking chapter, Receive
clock presence). STATUS[15:8] shows which receive clocks are present.

Reset and power-up
~~~~~~~~~~~~~~~~~~

Any low level on ``board_reset_n`` sets every reset synchronizer at once,
because the pin acts on their asynchronous set inputs. The 100 ns minimum is
a margin chosen over that set, not a figure derived from the design. The pin
does not reset the PLLs, whose reset inputs are tied low, so every clock keeps
running through a board reset. ``base_reset`` ends two core clocks after
``board_reset_n`` is high and the core PLL is locked, and every other domain
leaves reset as the clocking chapter gives.

==================  ===========  =============================================
Output              Reset        Level in reset
==================  ===========  =============================================
rgmii_txc           none         keeps toggling
rgmii_tx_ctl,       transmit,    low. A transmit reset stops a frame on the
rgmii_txd           core         line within two ``tx_clk`` cycles without
                                 TX_ER, and a core reset ends it through an
                                 underrun (RGMII)
phy_reset_n         base_reset   low, and for 900,001 core clocks (10.0 ms)
                                 after ``base_reset`` ends
mdc, mdio           core         ``mdc`` low and ``mdio`` released from the
                                 second core clock of the reset. A running
                                 frame is cut off
sram_clk            none         keeps toggling
sram_ce_n,          SRAM         the writes that the sequencer holds when the
sram_we_n,                       reset begins are still sent. Then
sram_dq                          ``sram_ce_n`` and ``sram_we_n`` are high and
                                 ``sram_dq`` is released
sram_oe_n,          SRAM         high, from the edge given in the port table
sram_cen_n
sram_address        none         no reset, holds an undefined value
spi_miso            none         not reset. Chip select high clears it, and a
                                 read that overlaps a core reset returns zero
host_irq_n          core         high
port_led_n,         base_reset   dark. A core reset alone leaves them running
status_led_n
==================  ===========  =============================================

``phy_reset_n`` goes low only with ``base_reset``, that is for a board reset
or a loss of lock of the core PLL, and not for a core soft reset or any other
domain reset. The first MDIO frame should be started after it rises.

PHY link and interrupt
~~~~~~~~~~~~~~~~~~~~~~

Each ``phy_link`` pin passes a two-flop synchronizer and then the link
register in the core domain. Only ``base_reset`` clears the link register, so
it keeps following the pins through a core reset. The link register drives
STATUS[23:16], the analyzer's STATE[0] and the analyzer's 10 us link filter
(specification, Liveness). The port LEDs take the synchronized pins directly.

IRQ_STATUS[0] is set by any change of a synchronized ``phy_link`` pin, before
the filter, and by any falling edge of a synchronized ``phy_int_n``, on all
eight ports. An interrupt that stays low sets the bit once, and a change
during a core reset sets nothing. ``phy_int_n`` has no other use.
``host_irq_n`` is a register loaded from IRQ_STATUS and IRQ_ENABLE, so it
follows them one core clock later, and it is high during a core reset.

Status outputs
~~~~~~~~~~~~~~

=================  ===========================================================
Output             Lit (low) while
=================  ===========================================================
port_led_n[p]      the port's synchronized PHY link is up, except for 12.5 ms
                   (1,125,001 core clocks) after each frame that the port
                   passes to the core or takes whole into its transmit FIFO.
                   Every frame restarts the dark time, so steady traffic
                   keeps the LED dark
status_led_n[0]    every PLL is locked and no clock domain is in reset. A
                   receive domain held for an absent receive clock counts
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

A frame whose transmit FIFO runs dry before its last word, an underrun, gets
one more byte time with TX_EN and TX_ER set and then ends, and the MAC skips
the rest of its words. The start threshold keeps this to a core stall of more
than 2 us within a frame (clocking chapter, Port FIFOs), and to a core reset,
which empties the FIFO. A frame whose words have all been read, so that only
padding or FCS remains, completes.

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
transaction, framed as in the data formats chapter. Flip-flops in the fabric
take ``spi_mosi`` on the rising edge, and ``spi_miso`` leaves from a flip-flop
clocked on the falling edge. The high time of ``spi_sclk`` bounds the path
from the bit counter, on the rising edge, to that flip-flop. Chip select high
clears the shift logic and ``spi_miso`` asynchronously. No reset acts on the
``spi_sclk`` side.

======================================  =======================================
Item                                    Value
======================================  =======================================
``spi_sclk`` frequency                  at most 25 MHz
``spi_sclk`` high time and low time     at least 20 ns each
``spi_cs_n`` low to first rising edge   at least 40 ns
last rising edge to ``spi_cs_n`` high   at least 40 ns
``spi_cs_n`` high between transactions  at least 200 ns
rising edge of bit 40 to bit 31 on      8.5 bit times, 340 ns at 25 MHz
``spi_miso``
rising edge of bit 40 to read data      5 to 6 core clocks, 7 (78 ns) when the
ready                                   synchronizer resolves a clock late
rising edge of bit 0 to write executed  3 to 5 core clocks (56 ns)
======================================  =======================================

A write is executed when its 64th bit, bit 0, is received. A read is issued at
the rising edge of bit 40, the last address bit and the 24th bit received, and
its data leave on ``spi_miso`` from the falling edge after bit 32, which puts
out bit 31. The read passes two synchronizer flops, the register bus
request, the owning unit's read register, its region's read register and the
host port's read register, and the times in the table leave at least 262 ns
to spare (run 2026-12-23-read-path). A
transaction cut short by ``spi_cs_n`` going high has no effect, and the next
transaction starts clean because chip select clears the shift logic.

The register bus never carries requests in two consecutive core clocks. The
host port issues at most one request a transaction, and transactions are more
than 230 clocks apart. The table engine relies on this rule, because its
counters keep their upper 25 bits in a distributed RAM that a single adder
updates in the clocks without a request, and the engine stops a simulation
that breaks it.

The host changes ``spi_mosi`` on the falling edge, so at 25 MHz it is stable
for 20 ns on each side of the rising edge that takes it. ``spi_miso`` changes
after each falling edge and holds until the next one, and its delay plus the
host's setup time must fit in the low time of ``spi_sclk``. The routed-delay
check of the pin and bank plan (Asynchronous pins) does not cover the SPI
pins, so the setup and hold of ``spi_mosi`` at the device and the output delay
of ``spi_miso`` have no figure.

MDIO
~~~~

The MDIO register starts one clause 22 frame on the left or right bus. ``mdc``
runs at 2.25 MHz (a half period of 20 core clocks) during the frame only, and
only on that side. The master drives ``mdio`` push-pull, changing it with the
falling edge of ``mdc``. It releases the line during the turnaround and data
of a read and between frames, where the pull-up holds it high. In a read the
master takes each data bit from the pin five core clocks (56 ns) before the
flip-flop of ``mdc`` rises. The frame ends on the falling edge of ``mdc`` after
the last bit, where ``mdio`` is released, so the last bit keeps the full hold
time. MDIO[31] reads 1 from the write that starts the frame until it ends. A
read's data are in MDIO[15:0] when MDIO[31] reads 0. A core reset cuts off a
running frame. The pin and bank plan bounds the routed delays of ``mdc`` and
``mdio`` and derives the setup and hold at the PHY from them (Asynchronous
pins).

Registers
---------

The register map chapter lists every register with its address, type, fields
and reset value. These rules apply to all of them.

=======================================  ======================================
Case                                     Result
=======================================  ======================================
read of a counter in the clock it        the value before the increment. The
increments                               lane counters trail their events by
                                         up to 10 core clocks, and the pending
                                         block counters and the analyzer
                                         RELEASED by up to 15 (2x6 variant:
                                         17), so a read can miss the events of
                                         that time
read of a lane counter up to 8 core      may return the count from before the
clocks, or of a pending block counter    reset, because their RAM is cleared
or analyzer RELEASED up to 16 core       one count a clock after it. Only a
clocks, after a core reset ends          board reset or a loss of core PLL
                                         lock can be followed by a read so
                                         soon
read during a flush                      executed as usual. CONTROL[0] and
                                         STATUS[24] read 1, and SESSIONS,
                                         VIRTUAL_LOAD and STASH read zero once
                                         the flush has cleared them. A flush
                                         clears no counter
IRQ_STATUS write of 1 in the clock a     the bit stays set
new event for that bit occurs
write of MDIO with bit 31 clear, or      ignored
while MDIO[31] reads 1
write of CONFIG with a weight outside    the weight and the virtual load are
1, 2, 3, 4, 6, 12                        unchanged. The enable bit is taken
write of PENDING_TIMEOUT                 applies to every pending queue from
                                         the next 8 us tick, including queues
                                         created before the write
write of HOLD_TIME                       applies to hold times that start
                                         after the write
write of AGE_LIMIT                       applies to every session and slot
                                         examined after the write, including
                                         the rest of a running sweep or
                                         scrubber pass
write of AGE_PERIOD                      applies from the next second. Once a
                                         second a sweep becomes due when the
                                         seconds since the last one became
                                         due, that second included, reach
                                         AGE_PERIOD. Zero stops further sweeps
                                         from becoming due
RESET bit 1, 2 or 8 to 15 set            its domain is held in reset until the
                                         bit is cleared. A core reset clears
                                         the register and so releases them
RESET bit 3 to 7 set                     stored and read back, resets nothing
RESET[0]                                 pulses the core reset as the clocking
                                         chapter describes. The SPI
                                         transaction that wrote it completes
                                         normally. Hold bits written with it
                                         reset their domains for only two
                                         core clocks and the release of each
                                         domain's synchronizer, because the
                                         core reset clears the register
=======================================  ======================================

Each register write takes effect at the end of the core clock on which its
owner decodes it, at the time the SPI host port section gives. A register read
returns the register's value on the core clock of its request. STATUS[24] and
STATUS[15:8] follow the flush and the receive clock monitors one core clock
later.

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
queue manager's ``release_data``, ``release_valid`` and ``pending_ready``
leave flip-flops too, as ``make boundaries`` checks for every unit output.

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

The ordered path from the pending queue manager to the table engine follows
the same rule. The manager offers a logged report or a drain end
(``pending_report_valid`` and its fields) from its output register, and
``pending_report_ready`` is a register of the engine. The engine lands each
report in one register and acts on it there, one clock after the manager
hands it over. A logged report is always served in its first clock in that
register, so the ready stays high through a run of logged reports and is low
only while a drain end waits in the register or the engine is in reset.

Contention
----------

These are the places where two requests can meet on one address or resource,
with the outcome. Where the order is free, both outcomes are correct, and the
model and the testbench accept either.

=====================================  ========================================
Requests                               Outcome
=====================================  ========================================
requests of several lanes to the       taken in engine order, which the rows
table engine                           below use: the request that has waited
                                       longest first, and of requests that
                                       arrived in one clock, the lowest lane
                                       first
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
CONTROL[1] cleared during a scrubber   the scrubber finishes the bucket it
pass                                   holds and reads no further bucket. Its
                                       schedule runs on, so setting the bit
                                       again resumes at the bucket then due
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
frames of two lanes for the pending    granted per frame in round-robin
log                                    order, as for an egress queue
control message with no token left     answered discard before any table
                                       access, counted in CONTROL_DROPS
timeout and a binding of one queue     applied in the order the manager sees
                                       them. Within 10 us of the timeout the
                                       order is free
link loss and a lookup of a session    a lookup accepted before the loss takes
on that analyzer                       effect steers to the old analyzer, one
                                       after rebinds the session
host flush during traffic              frames accepted during the queue drain
                                       follow the old table, but a key that
                                       misses takes no queue and goes by
                                       fallback. Frames during the table
                                       flush go by fallback, frames after it
                                       find an empty table
write of 1 to CONTROL[0] during a      one more full flush follows the
table flush, or in the clock it ends   running one. A write before the table
                                       flush starts joins it (specification,
                                       Flush)
link loss during a flush               the flush does not delay the loss
                                       (STATE, epoch), and a rebind pass
                                       starts. The session map takes no scan
                                       while it clears, and the pass then
                                       runs over the cleared map and moves
                                       nothing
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
                                       comes from a client of higher priority
                                       (lower number)
SPI access during a core reset         the SPI side completes. A write has no
                                       effect and a read returns zero
two SPI writes to one register         executed in the order of their
                                       transactions, the later value stays
core reset during an MDIO frame        the frame is cut off (MDIO), and
                                       MDIO[31] reads 0 after the reset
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
