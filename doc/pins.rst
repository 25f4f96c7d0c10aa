Pins and banks
==============

The pinout is the same in both variants. ``constraints/make_lpf.py`` picks
every pin from the Trellis I/O database of the LFE5U-85F in the CABGA554
package and writes ``constraints/npb.lpf``, which is committed and marked as
generated. The script checks that every top-level port has exactly one pin,
that each signal is in its bank and that each receive clock is on a PCLKT pin,
and stops with an error otherwise. The LPF gives every port a ``LOCATE`` and
an ``IOBUF`` with its I/O standard, and every clock a ``FREQUENCY``.

Banks
-----

=======  =====  ==============  ========================================================  =====
Bank     VCCIO  Edge            Contents                                                  Pins
                                                                                          used
=======  =====  ==============  ========================================================  =====
7        2.5 V  left, upper     ports 0 and 1, ref_clk, mdc[0], mdio[0]                   31/32
6        2.5 V  left, lower     ports 2 and 3, phy_reset_n[0], port_led_n[3:0]            33/48
2        2.5 V  right, upper    ports 4 and 5, mdc[1], mdio[1]                            30/32
3        2.5 V  right, lower    ports 6 and 7, phy_reset_n[1], port_led_n[7:4]            33/48
0 and 1  1.8 V  top             the 68 SRAM signals                                       68/72
4        3.3 V  bottom          SPI, host_irq_n, board_reset_n, status_led_n[3:0]         10/14
8        3.3 V  bottom          configuration only                                        0/13
=======  =====  ==============  ========================================================  =====

The I/O standard is LVCMOS25 in banks 2, 3, 6 and 7, LVCMOS18 in banks 0 and
1, and LVCMOS33 in bank 4. No bank mixes 2.5 V and 1.8 V signals. The PHY
interrupts, both MDIO lines, ``spi_cs_n`` and ``board_reset_n`` have the weak
internal pull-up.

Ethernet ports
--------------

Each port has fourteen pins in its own bank. Its RXC is on a PCLKT pin, which
reaches the primary clock network directly. The other pins are taken in
pairs (PIO A and B, or C and D, of one I/O tile), nearest the RXC first, and
a pair never holds I/O registers of two different clocks: RX_CTL shares the
RXC pair, the receive data take two pairs, the transmit data two, TX_CTL is
paired with the PHY interrupt and TXC, on its own clock ``tx_clk_90``, with
the link input.

====  ====  ====  ======  ===============  ====  ======  ===============  =====  ====
Port  Bank  RXC   RX_CTL  RXD[0:3]         TXC   TX_CTL  TXD[0:3]         INT_N  LINK
====  ====  ====  ======  ===============  ====  ======  ===============  =====  ====
0     7     N6    N5      M6 M4 H4 L5      B1    E3      H5 H6 E4 F3      D1     B3
1     7     K4    L4      K5 J4 J6 K6      D4    D2      F5 F4 F2 F1      E1     D3
2     6     H2    H1      K3 L3 K1 L1      U6    R6      N3 M3 P6 N4      T4     U4
3     6     H3    J3      K2 J1 L2 M1      V4    R4      N1 N2 P4 P5      T5     U5
4     2     N21   N22     M21 M23 H23 L22  B26   E24     H22 H21 E23 F24  D26    B24
5     2     K23   L23     K22 J23 J21 K21  D23   D25     F22 F23 F25 F26  E26    D24
6     3     H25   H26     K24 L24 K26 L26  U21   R21     N24 M24 P21 N23  T23    U23
7     3     H24   J24     K25 J26 L25 M26  V23   R23     N26 N25 P23 P22  T22    U22
====  ====  ====  ======  ===============  ====  ======  ===============  =====  ====

Other pins
----------

==================  =====================================================
Signal              Pins
==================  =====================================================
ref_clk             C2 (ULC_GPLL0T_IN, dedicated input of the PLL nearby)
mdc[0], mdio[0]     C1, C4
mdc[1], mdio[1]     C25, C26
phy_reset_n[1:0]    W23, W4
port_led_n[7:0]     T24, W21, W22, V21, T3, W6, W5, V6
sram_clk            A12 (PCLKT0_0); its pair partner A13 is left unused
SRAM bus            the other 67 signals on banks 0 and 1, address and
                    control nearest A12, data outside them
spi_sclk, cs_n,     AA22, AA23, AB24, AA24
mosi, miso
host_irq_n          AB25
board_reset_n       AA25
status_led_n[3:0]   AE26, AF25, AD25, AE25
==================  =====================================================

``spi_sclk`` is on an ordinary pin, because bank 4 has no clock-capable pin,
and reaches the primary clock network through the general routing. At its
25 MHz the added insertion delay is small beside the SPI mode 0 half period
of 20 ns.

Asynchronous pins
-----------------

nextpnr has no input or output delays and no false paths, so the
asynchronous pins are bounded by design and by a check on routed delays
rather than by exceptions. Every asynchronous input enters one two-flop
synchronizer in the core domain, and every slow output leaves from a flop
in the core domain with no logic after it.

The check (``flow/check_report.py``, run after every place and route) reads
the routed delay of each of these nets from the nextpnr report and fails when
one of them exceeds one core clock period, 11.1 ns. It also fails unless it
finds exactly the 18 input and 18 output nets below, so a renamed net never
passes silently.

===================  =========  ==========================================================
Pins                 Direction  Bound
===================  =========  ==========================================================
phy_link[7:0]        in         pad to first synchronizer flop at most 11.1 ns
phy_int_n[7:0]       in         pad to first synchronizer flop at most 11.1 ns
mdio[1:0]            in         pad to first synchronizer flop at most 11.1 ns
port_led_n[7:0]      out        flop to pad at most 11.1 ns
status_led_n[3:0]    out        flop to pad at most 11.1 ns
phy_reset_n[1:0]     out        flop to pad at most 11.1 ns
mdc[1:0], mdio[1:0]  out        flop to pad at most 11.1 ns
===================  =========  ==========================================================

With these bounds a change on a link or interrupt pin is seen by the core
logic within 11.1 ns of routing, at most one core period of sampling and two
periods of synchronizer, 44.4 ns in all. The link filter of the core (10 us)
dominates the response to a link change.

The board reset pin ends only on the asynchronous set inputs of the reset
synchronizers, which nextpnr does not time, so it has no routed-delay figure.
It needs none: its assertion may arrive at any time, and each domain leaves
reset two of its own clocks after the pin is released, whatever the routing.

MDIO timing follows from the same bounds. The MDIO master runs at 90 MHz with
a half period of 20 core clocks for MDC (2.25 MHz, under the 2.5 MHz of IEEE
802.3 clause 22). The data line changes on the core clock on which MDC falls
and MDC rises 20 clocks (222 ns) later. With both outputs within 11.1 ns of
their flops, the setup and the hold time at the PHY are each at least
222 - 11.1 = 211 ns, against the 10 ns the standard requires. In a read the
PHY drives the line at most 300 ns after MDC rises. The master uses the
synchronized input two clocks before the next rising edge, which samples the
pin at least 35 core clocks (389 ns) after the previous rising edge, less
11.1 ns for the MDC output and 11.1 ns for the MDIO input, so 366 ns against
300 ns.

Floorplan
---------

The shell occupies four fixed regions beside its pins, and the core takes
the rest of the device between them. The regions are the same in both
variants. ``flow/regions.py`` defines them in tile coordinates of the
LFE5U-85F (x from 0 to 126, y from 0 to 95, block RAM rows at y 22, 46, 70
and 82) and ``flow/floorplan.py`` applies them before placement through
nextpnr's region constraints.

============  ==========================================  =======  ==========  ===============
Region        Tiles                                       LUTs     Block RAMs  Cells
============  ==========================================  =======  ==========  ===============
ports_left    x 1 to 14, y 1 to 94                        8,840    8           ports 0 to 3
ports_right   x 112 to 125, y 1 to 94                     8,840    8           ports 4 to 7
sram          x 15 to 111, y 1 to 5, and x 58 to 69,      3,296    5           SRAM controller
              y 21 to 23
host          x 88 to 107, y 80 to 94                     2,080    0           host port
core          the rest of x 15 to 111, y 1 to 94          60,584   187         npb_core and the top-level glue
============  ==========================================  =======  ==========  ===============

A shell region keeps only the block RAM columns that its units need (ports
x 6 and below, and x 118 and above, SRAM x 58 to 69; the host port has none)
and hands the others to the core region. The receive clock presence
detectors sit with their ports. The status, management, register bus and
reset glue at the top level is placed in the core region. Every movable cell
must have a region, because the annealing refinement of nextpnr swaps a cell
with the occupant of its target bel without testing the occupant's region,
and a cell pushed out of its region can stall it.

The packer ties some cells together: a flip-flop fed through its slice's
DI input, the cells of one carry chain and the cells of a wide multiplexer.
Such a group must lie in one region, or the legalizer cannot place it, so the
floorplan script gives each group the region of most of its named cells, and
the core region on a tie. This moves a few LUTs at each boundary, such as the
output multiplexer of a receive FIFO whose flip-flop is in the core.
``flow/check_routed.py`` checks every placed cell against its region, with
the same rule, and fails on any cell outside it.
