Clocking and reset
==================

The 25 MHz oscillator on pin C2 drives three EHXPLLL phase-locked loops. The
core PLL gives the 90 MHz core clock, the transmit PLL the 125 MHz RGMII
transmit clock and its 90-degree copy, and the SRAM PLL the 133.33 MHz SRAM
clock and the forwarded SRAM clock. Each of the eight PHYs returns its own
125 MHz receive clock on a PCLKT pin of its bank. All clocks are listed in
``constraints/npb.lpf`` at their nominal frequency, the SPI clock at its
fastest rate.

Clocks
------

================  ===========  ==============================  =============================================
Clock             Frequency    Source                          Used by
================  ===========  ==============================  =============================================
ref_clk           25 MHz       oscillator, pin C2              PLL inputs only
core_clk          90 MHz       core PLL, CLKOP                 core, register bus, MAC FIFO read and write
                                                               sides in the core domain, status, MDIO
tx_clk            125 MHz      transmit PLL, CLKOP             MAC transmit side, transmit ODDRX1F
tx_clk_90         125 MHz      transmit PLL, CLKOS, 1.8 ns     TXC ODDRX1F only
sram_core_clk     133.33 MHz   SRAM PLL, CLKOP                 SRAM controller and every SRAM I/O register
sram_forward_clk  133.33 MHz   SRAM PLL, CLKOS                 forwarded SRAM clock ODDRX1F only
rx_clk[0..7]      125 MHz      RXC of each PHY, PCLKT pin      MAC receive side, receive IDDRX1F
spi_sclk          25 MHz max   host                            SPI shift register
================  ===========  ==============================  =============================================

The net ``sram_core_clk`` is the SRAM clock inside the device, and the top
level port ``sram_clk`` is the forwarded copy at the SRAM pin.

That is fourteen global clocks (five PLL outputs, eight receive clocks and
the SPI clock) of the sixteen that the ECP5 primary clock network provides.
The oscillator reaches the PLL nearest pin C2 through its dedicated input and
the other two PLLs through the general routing, so the PLLs do not share a
phase relationship that the design relies on. No crossing depends on a
relationship between two PLLs.

Global network allocation
-------------------------

nextpnr-ecp5 gives a clock one of the global networks 8 to 15 only if every
load of the clock is a clock pin of a slice, a distributed RAM or an I/O
logic cell. A clock that also reaches a block RAM clock pin needs one of the
networks 0 to 7. The tool routes the buffers that it inserts itself first, in
rising order of fanout, and buffers instantiated in the design after them.
The shell is arranged so that all fourteen clocks get a network:

* the core, transmit and SRAM clocks, which drive block RAMs, and the three
  small clocks (``tx_clk_90``, ``sram_forward_clk``, ``spi_sclk``) are
  buffered by the tool and take six of the networks 0 to 7;
* each receive clock has its own DCCA in ``npb_top``, which the tool places
  on a clock buffer wired to the PCLKT pin, and drives clock pins only,
  because the receive FIFOs are distributed RAM. These eight take networks
  6 to 13.

A block RAM on a receive clock would leave several clocks without a global
network and the routing would not converge. ``flow/check_routed.py`` checks
that every receive I/O register is clocked through the buffer of its own
pin.

PLL settings
------------

The output frequency is the input frequency times ``CLKFB_DIV`` over
``CLKI_DIV``, with feedback from CLKOP. The VCO runs at the output frequency
times the output divider. The limits assumed are those of the ECP5 family data
sheet, sysCLOCK PLL table: phase detector input 3.125 MHz to 400 MHz, VCO
400 MHz to 800 MHz, output 3.125 MHz to 400 MHz (assumed figures).

=========  ========  =========  =========  ==========  ===========  ============  ===========
PLL        CLKI_DIV  CLKFB_DIV  Phase      Output div  VCO          Output        Exact
                                detector
=========  ========  =========  =========  ==========  ===========  ============  ===========
core       5         18         5 MHz      6           540 MHz      90 MHz        yes
transmit   1         5          25 MHz     5           625 MHz      125 MHz       yes
SRAM       3         16         8.333 MHz  5           666.67 MHz   133.333 MHz   yes
=========  ========  =========  =========  ==========  ===========  ============  ===========

An output's phase is set in whole VCO periods by ``CPHASE`` and in eighths
of a VCO period by ``FPHASE``. Zero phase is ``CPHASE = DIV - 1`` and
``FPHASE = 0``, which CLKOP uses on every PLL, and the lag of an output behind
CLKOP is ``CPHASE - DIV + 1 + FPHASE / 8`` VCO periods. One step is 0.2 ns on
the transmit PLL and 0.1875 ns on the SRAM PLL, 9 degrees on both. This rule
is the one the PLL model below implements. Its primary source is the ECP5 and
ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, whose section on the static
phase settings was not available when the rule was written down and has not
been checked against it.

Output phases
~~~~~~~~~~~~~

================  ========  ======  ===  ======  ======  =========  =======
Clock             PLL       Output  DIV  CPHASE  FPHASE  Lag        Degrees
================  ========  ======  ===  ======  ======  =========  =======
core_clk          core      CLKOP   6    5       0       0          0
tx_clk            transmit  CLKOP   5    4       0       0          0
tx_clk_90         transmit  CLKOS   5    5       1       1.8 ns     81
sram_core_clk     SRAM      CLKOP   5    4       0       0          0
sram_forward_clk  SRAM      CLKOS   5    7       5       5.4375 ns  261
================  ========  ======  ===  ======  ======  =========  =======

The two shifted outputs are chosen in the timing budgets:

* ``tx_clk_90`` lags ``tx_clk`` by 1.8 ns, which centres the PHY's transmit
  setup and hold window (RGMII timing budget, Transmit). The net keeps its
  name, although the lag is 81 degrees rather than 90.
* ``sram_forward_clk`` lags ``sram_core_clk`` by the top-level parameter
  ``SRAM_FORWARD_PHASE`` in degrees, rounded to the nearest step. The SRAM
  timing budget chooses 261 degrees, 29 steps or 5.4375 ns, which centres the
  read window (SRAM timing budget, Choice of phase).

``tools/check_constraints.py`` (``make ci-constraints``) reads both tables
above and fails unless the dividers, the VCO frequency and the phase of every
enabled output agree with the EHXPLLL parameters in ``shell_clocking`` and
with the default of ``SRAM_FORWARD_PHASE``. The behavioural model
``sim/ecp5/EHXPLLL.sv`` produces these frequencies and phases from the same
parameters and raises LOCK 250 reference cycles (10 us) after a steady
reference. ``sim/shell/tb_clocking.sv`` measures every period and both lags
against the table.

Reset
-----

Each domain has its own reset synchronizer (``shell_reset_sync``), asserted
asynchronously by any of its sources and released after two rising edges of
its own clock. The core reset instead follows ``base_reset`` and is released
four edges after it. Every reset is active high.

===============  ===============  =================================================================
Reset            Clock            Sources
===============  ===============  =================================================================
base_reset       core_clk         board reset pin, core PLL not locked
core_reset       core_clk         base_reset, RESET[0] (core soft reset)
tx_reset         tx_clk           board reset pin, transmit PLL not locked, RESET[2]
sram_reset       sram_core_clk    board reset pin, SRAM PLL not locked, RESET[1]
rx_reset[p]      rx_clk[p]        board reset pin, RESET[8+p], receive clock of port p absent
===============  ===============  =================================================================

``base_reset`` covers the logic that watches clocks and pins: the clock
presence detectors, the pin synchronizers, the PHY reset timer and the LEDs.
A core soft reset leaves them running, so it does not put the receive domains
in reset, and the synchronized PHY link stays valid through it. After a board
reset the two-flop link synchronizer and the link register behind it fill in
three clocks, and the core reset ends one clock later. The health monitor,
which samples the link on the first clock out of reset, therefore sees an
analyzer whose link is up as in service at once.

The RESET register bits 1 to 15 hold their domain in reset while they are
set. Bit 0 is a one-clock pulse, and the core domain stays in reset for the
four clocks of its synchronizer after it. The host port, which drives these
bits, is itself in the core domain.

Receive clock presence
----------------------

A three-bit counter on each receive clock, which has no reset so that it runs
while its domain is in reset, gives a toggle at a sixteenth of the receive
clock. The core domain samples it through three flops. The clock is present
after 255 toggles without a gap (about 8.2 us) and absent after 64 core clocks
(711 ns) without a toggle. An absent clock holds the receive domain in reset,
and the receive FIFO resets with it, so a pulled cable never leaves stale
words behind (see Crossings). STATUS[15:8] shows the presence of each clock.

Behaviour of a domain reset
---------------------------

While a domain is in reset every port into it refuses transfers.

===============  ==========================================================================
Reset            Effect at the shell boundary
===============  ==========================================================================
rx_reset[p]      The receive FIFO of port p resets as a whole. A frame partly delivered
                 to the core is closed with one word of status overrun, counted in
                 RX_PARTIAL. The MAC starts again only at the next rising RX_DV, so the
                 tail of a frame in flight is dropped.
tx_reset         Every transmit FIFO resets as a whole and refuses words until its core
                 side has seen the reset end. A frame that the core had started is then
                 accepted and discarded up to its last word, so no tail reaches the
                 line. A frame on the line when the reset comes stops where it is.
                 TX_FRAMES and TX_BYTES count only frames written whole into the FIFO.
core_reset       Both FIFOs of every port reset. Port counters clear. The receive and
                 transmit MACs finish or abort their current frame (an aborted
                 transmit frame ends with TX_ER).
sram_reset       Handled by the SRAM controller, which pulses ``sram_restart`` to the
                 core when its domain leaves reset.
===============  ==========================================================================

Crossings
---------

Every signal that changes domain is in this table. Each multi-bit crossing is
a Gray-coded pointer or counter, and each single bit passes a two- or
three-flop synchronizer (``shell_sync``).

=========================  ================  ================  ======================================
Signal                     From              To                Method
=========================  ================  ================  ======================================
receive frame words        rx_clk[p]         core_clk          asynchronous FIFO, 64 x 36 in
                                                               distributed RAM, Gray pointers
transmit frame words       core_clk          tx_clk            asynchronous FIFO, 512 x 36, Gray
                                                               pointers
transmit complete frames   core_clk          tx_clk            10-bit Gray counter, published two
                                                               clocks after the last word
FIFO reset handshake       both sides        both sides        OR of both domain resets, released
                                                               after four clocks on each side
FIFO reset seen            FIFO side reset   core_clk          two-flop synchronizer
receive clock toggle       rx_clk[p]         core_clk          three-flop synchronizer
PLL lock (three)           asynchronous      core_clk          two-flop synchronizer (STATUS[2:0])
domain in reset            all domains       core_clk          two-flop synchronizer (status LED)
phy_link, phy_int_n        pins              core_clk          two-flop synchronizer
MDIO input                 pin               core_clk          two-flop synchronizer
board_reset_n              pin               every domain      reset synchronizer
RESET register bits        core_clk          every domain      reset synchronizer
SRAM requests, responses   core_clk          sram_core_clk     SRAM controller (its own chapter)
SPI word                   spi_sclk          core_clk          host port (its own chapter)
=========================  ================  ================  ======================================

Port FIFOs
----------

=========  ===========  ==========================  ======================================
FIFO       Size         Memory                      Sizing
=========  ===========  ==========================  ======================================
receive    64 x 36      distributed RAM             absorbs a read stall of 2.0 us
transmit   512 x 36     one DP16KD                  holds a whole 1518-byte frame
=========  ===========  ==========================  ======================================

The receive MAC writes a word every 32 ns and the core can read one every
11.1 ns, so the FIFO only fills while the core stops reading. Its 256 bytes
last 2.05 us at line rate. When a frame finds the FIFO full, the rest of it
is dropped, one word of status overrun follows it as soon as there is space,
and RX_OVERRUNS counts it. Frames that arrive while that word still waits
are dropped whole and counted in the same word, whose data field carries
the number of frames it stands for.

The transmit MAC starts a frame when the FIFO holds the whole frame or at
least 64 words (256 bytes). A started frame drains at 125 MB/s, and the core
refills at up to 360 MB/s and starts only frames whose bytes are already in
its egress queue, so the 256 bytes cover a pause of the core of up to
2.0 us within one frame. The start threshold delays the first byte on the
line by at most 64 core clocks (0.71 us). If the FIFO does run dry in a
frame, the MAC ends it with TX_ER and skips the rest of its words, so the
link partner receives it as an errored frame.

Routed delay of the crossings
-----------------------------

nextpnr times no path between unrelated clocks, so these paths have no
routed-delay limit from the tool. The place and route report check
(``flow/check_report.py``) bounds the worst routed delay of every crossing net
by its capture latency. The delays are read from the router's own net delays
by ``flow/crossing_delays.py``, which nextpnr runs on the routed netlist,
because the detailed timing report lists only part of the nets. A Gray pointer is safe for any skew under one period
of the faster clock. A bit into a synchronizer is bounded by one period of its
destination, which keeps the latencies that the interface chapter gives. Data
that the destination takes two or more clocks after a synchronized pointer or
toggle are bounded by two destination periods.

==========================================  ==============  ==================
Crossing nets                               Clocks          Limit
==========================================  ==============  ==================
receive and transmit FIFO pointers,         rx_clk[p] or    8.0 ns
transmit frame counter                      tx_clk, core
clock presence divider                      rx_clk[p],      8.0 ns
                                            core
SRAM command and reply queue pointers       core,           7.5 ns
                                            sram_core
receive FIFO RAM read data                  to core         22.2 ns
SRAM command queue RAM read data            to sram_core    15.0 ns
SRAM reply queue RAM read data              to core         22.2 ns
SPI word                                    to core         22.2 ns
SPI word toggle                             to core         11.1 ns
SPI read data into the shift register       to spi_sclk     40.0 ns
SRAM reset request and acknowledge          to sram_core    7.5 ns
SRAM reset request and acknowledge          to core         11.1 ns
==========================================  ==============  ==================

The host port takes the SPI word two to three core clocks after the
synchronized toggle, and the word was written on the same ``spi_sclk`` edge as
the toggle. The SPI read data stand still from 78 ns after the rising edge of
bit 40 until they are loaded on the falling edge after bit 32, 262 ns later,
so one ``spi_sclk`` period is a bound well inside that. The transmit FIFO's
data cross inside its DP16KD, so they have no routed crossing net. For the
SRAM queues in distributed RAM the check takes the nets that leave the RAM.
The receive FIFO's RAM outputs pass a read multiplexer first, so the check
takes the nets into its read register, and the nets from the RAM to the
multiplexer are not bounded. The RAM's own write-to-output delay is not a
routed net and is not bounded either. A register's
output net may take the name of a later user, so the pointers are found by
net name or by the name of the register cell. The reply queue's read pointer
does not cross, because the controller credits its reads and leaves that
queue's full flag unused.
