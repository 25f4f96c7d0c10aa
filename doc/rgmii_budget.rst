RGMII timing budget
===================

Each port runs RGMII at 1000 Mb/s: four data bits and a control bit on both
edges of a 125 MHz clock. On receive the PHY delays RXC inside itself, so
the data arrive centred on the clock edges, and the FPGA captures them with
IDDRX1F on the receive clock straight from its PCLKT pin. On transmit the
FPGA launches TXD and TX_CTL from ODDRX1F on ``tx_clk`` and TXC from an
ODDRX1F on ``tx_clk_90``, so the clock leaves 2.0 ns after the data and the
PHY needs no transmit delay of its own. The PHY's transmit clock delay must
therefore be off, by strapping or over MDIO, and its receive clock delay on.

Every figure marked *assumed* below is taken as stated until the data sheets
of the chosen PHY, of the ECP5 family and the board layout confirm it. The
budget is per bus: the five receive signals of a port against its RXC, and
the five transmit signals against its TXC.

Assumed figures
---------------

==================================  ==========  =================================================
Figure                              Value       Source
==================================  ==========  =================================================
Clock period                        8.0 ns      RGMII v2.0, 1000 Mb/s
Clock duty cycle                    45 to 55 %  RGMII v2.0 (assumed)
TsetupT, PHY output, delayed clock  1.2 ns min  RGMII v2.0, internal delay table (assumed)
TholdT, PHY output, delayed clock   1.2 ns min  RGMII v2.0, internal delay table (assumed)
TsetupR, PHY input                  1.0 ns min  RGMII v2.0, internal delay table (assumed)
TholdR, PHY input                   1.0 ns min  RGMII v2.0, internal delay table (assumed)
Board skew, clock to any data bit   0.05 ns     length matching within 7 mm (assumed)
IDDRX1F setup at the pins           0.45 ns     ECP5 data sheet, generic DDR input, clock
                                                centred, PCLK pin (assumed)
IDDRX1F hold at the pins            0.45 ns     as above (assumed)
ODDRX1F output skew within a bank   0.20 ns     ECP5 data sheet, generic DDR output (assumed)
Clock tree skew within a bank       0.10 ns     ECP5 primary clock network (assumed)
PLL output phase error, CLKOS       0.10 ns     ECP5 sysCLOCK PLL table (assumed)
PLL output jitter, peak             0.10 ns     ECP5 sysCLOCK PLL table (assumed)
==================================  ==========  =================================================

Receive
-------

The PHY holds RXD and RX_CTL valid from TsetupT before to TholdT after each
RXC edge at its pins. The board trace skew narrows that window at the FPGA
pins, and the IDDRX1F setup and hold, stated at the pins for a clock on a
PCLK pin, take their part of it. The data and the clock leave the same PHY
clock, so the PHY's clock jitter moves both together and is not counted.

=============================  ========  ========
Receive, per bus               Setup     Hold
=============================  ========  ========
PHY window (TsetupT, TholdT)   1.20 ns   1.20 ns
Board skew                     -0.05 ns  -0.05 ns
Clock tree skew in the bank    -0.10 ns  -0.10 ns
IDDRX1F requirement            -0.45 ns  -0.45 ns
Margin                         0.60 ns   0.60 ns
=============================  ========  ========

Transmit
--------

TXD and TX_CTL change on the rising edge of ``tx_clk`` (low nibble) and on
its falling edge (high nibble). TXC rises 2.0 ns after each data change, in
the middle of the 4.0 ns half period. The hold side also loses the duty
cycle distortion of ``tx_clk``, since the falling edge starts the second half
period.

=============================  ========  ========
Transmit, per bus              Setup     Hold
=============================  ========  ========
Nominal (90 degrees)           2.00 ns   2.00 ns
Duty cycle, 45 % of 8 ns       0 ns      -0.40 ns
ODDRX1F output skew            -0.20 ns  -0.20 ns
Clock tree skew in the bank    -0.10 ns  -0.10 ns
PLL phase error of CLKOS       -0.10 ns  -0.10 ns
PLL jitter                     -0.10 ns  -0.10 ns
Board skew                     -0.05 ns  -0.05 ns
PHY requirement (TsetupR, R)   -1.00 ns  -1.00 ns
Margin                         0.45 ns   0.05 ns
=============================  ========  ========

The hold margin is small with the worst assumed duty cycle. A PLL output has
a duty cycle close to 50 %, so the 45 % of the RGMII limit is the pessimistic
case. If the PHY data sheet asks for more, ``tx_clk_90`` can move by one fine
phase step (0.2 ns) earlier, trading setup for hold.

How the routed design is checked
--------------------------------

The pad side of both buses is fixed silicon, so the budget holds only if
every RGMII data and control pin has its DDR register in its own I/O cell on
the right clock. nextpnr models the primary clock network with no delay and
has no I/O timing, so it cannot report the pad-side figures above.
``flow/check_routed.py`` therefore reads the routed netlist that nextpnr
writes and checks its structure, and fails otherwise:

* every RXD and RX_CTL pin has its input DDR register in its own I/O logic
  cell, clocked through the clock buffer of its own port's RXC pin;
* every TXD and TX_CTL pin has its output DDR register in its I/O logic cell,
  clocked through the buffer of ``tx_clk``;
* every TXC pin has its output DDR register clocked through the buffer of
  ``tx_clk_90``.

The paths behind the I/O cells, from IDDRX1F to the MAC and from the MAC to
ODDRX1F, are ordinary register paths that nextpnr times at 125 MHz, and
``flow/check_report.py`` fails when any clock misses its frequency or when
the log reports a hold violation.
