SRAM timing budget
==================

The SRAM is a 2M x 36 NoBL pipelined synchronous device on banks 0 and 1 at
1.8 V. Every SRAM output, output enable and input register of the FPGA sits
in an I/O cell clocked by ``sram_core_clk`` (133.33 MHz), because an ECP5
I/O cell has one clock. The SRAM gets its clock from ``sram_clk``, which
leaves through its own ODDRX1F clocked by ``sram_forward_clk``, a second
output of the SRAM PLL that lags ``sram_core_clk`` by the phase chosen
below. There is no return strobe. Read data come back to the FPGA's input
registers a fixed number of ``sram_core_clk`` cycles after the command, and
the one phase must close the address, write and read windows together.

nextpnr-ecp5 accepts ODDRX1F on the top banks. It places it in the I/O logic
of the pin as mode IDDRX1_ODDRX1, so no other way of forwarding the clock is
needed.

Every figure marked *assumed* is taken as stated until the data sheets of the
chosen SRAM, of the ECP5 family and the board layout confirm it. Delays inside
the FPGA are counted from the clock pin of the I/O cell. The primary clock
tree delay is common to every I/O cell of the SRAM and cancels, except for its
skew between cells.

Assumed figures
---------------

====================================  =============  ============================================
Figure                                Value          Source
====================================  =============  ============================================
Clock period T                        7.5 ns         133.33 MHz
SRAM clock to data valid, tCO         4.2 ns max     133 MHz NoBL SRAM (assumed)
SRAM data hold after clock, tOH       1.0 ns min     as above (assumed)
SRAM clock to output on, tCLZ         1.0 ns min     as above (assumed)
SRAM clock to output off, tCHZ        3.0 ns max     as above (assumed)
SRAM setup, address, control, data    1.5 ns min     as above (assumed)
SRAM hold, address, control, data     0.5 ns min     as above (assumed)
I/O cell clock to pad, output         1.8 to 3.0 ns  ECP5 -8, LVCMOS18, output register,
register or ODDRX1F                                  ODDRX1F or tristate register (assumed)
Output skew, clock pin to any pin     0.4 ns         same banks, same cell type (assumed)
Input register setup at the pad       0.3 ns         ECP5 -8, no input delay (assumed)
Input register hold at the pad        0.7 ns         as above (assumed)
Clock tree skew between I/O cells     0.1 ns         ECP5 primary clock network (assumed)
PLL phase error of CLKOS              0.1 ns         ECP5 sysCLOCK PLL table (assumed)
PLL output jitter, peak               0.1 ns         ECP5 sysCLOCK PLL table (assumed)
Board trace, any SRAM signal          0.4 to 0.6 ns  75 mm, matched within 0.1 ns (assumed)
Board skew, clock to any signal       0.2 ns         as above (assumed)
====================================  =============  ============================================

The forwarded clock lags ``sram_core_clk`` by the phase φ. In what follows the
phase error and jitter are counted together as 0.2 ns.

Address, control and write data
-------------------------------

The address and control leave their output registers on edge k of
``sram_core_clk``, and the SRAM takes them on its own edge k, which is the
same I/O cell edge delayed by φ. Both paths go through an I/O cell and a
board trace of the same kind, so only their skews are counted. Write data of
a command on edge k leave on edge k + 2 and are taken on the SRAM's edge
k + 2, which is the same window.

===================================  ================  ================
Address and write window             Setup             Hold
===================================  ================  ================
Launch to SRAM edge                  φ                 T - φ
Output skew                          -0.40 ns          -0.40 ns
Clock tree skew                      -0.10 ns          -0.10 ns
Board skew                           -0.20 ns          -0.20 ns
PLL phase error and jitter           -0.20 ns          -0.20 ns
SRAM requirement                     -1.50 ns          -0.50 ns
Margin                               φ - 2.40 ns       6.10 ns - φ
===================================  ================  ================

Read capture
------------

A read registered by the SRAM on its edge n drives its word from tCO after
edge n + 2 and holds it until tOH after edge n + 3. Seen at the FPGA pad,
relative to edge n of ``sram_core_clk``, the word is valid from

    φ + 0.2 + 0.1 + 3.0 + 0.6 + 2T + 4.2 + 0.6 = φ + 23.7 ns

(late phase, clock tree skew, slow clock output, long trace, SRAM tCO, long
trace back) until

    φ - 0.2 - 0.1 + 1.8 + 0.4 + 3T + 1.0 + 0.4 = φ + 25.8 ns

which leaves a window of 2.1 ns for an input register that needs 1.0 ns.
Captured on edge n + c of ``sram_core_clk``, the setup margin is
cT - 0.3 ns - (φ + 23.7 ns) and the hold margin is φ + 25.8 ns - cT - 0.7 ns.
With φ inside one period, only c = 4 gives both margins a positive value for
some φ:

==========  ========================  ========================
Capture c   Setup margin              Hold margin
==========  ========================  ========================
3           -1.50 ns - φ              φ + 2.60 ns
4           6.00 ns - φ               φ - 4.90 ns
5           13.50 ns - φ              φ - 12.40 ns
==========  ========================  ========================

The controller therefore clocks the data of the command registered on edge n
into its input registers on edge n + 4 (``CAPTURE_CYCLE`` in
``sram_controller``), and the read window asks for φ from 4.90 ns to 6.00 ns.

Chosen phase
------------

The address window allows φ from 2.40 ns to 6.10 ns and the read window from
4.90 ns to 6.00 ns. The SRAM PLL runs its VCO at 666.67 MHz, so its output
phase moves in eighths of the 1.5 ns VCO period, 0.1875 ns or 9 degrees. The
step nearest the middle of the read window is 29 eighths:

=========================  ===========================================
Setting                    Value
=========================  ===========================================
``SRAM_FORWARD_PHASE``     261 degrees, 5.4375 ns
CLKOS_DIV                  5
CLKOS_CPHASE, FPHASE       7 and 5 (three VCO periods and five eighths
                           after CLKOP, whose CPHASE is 4)
=========================  ===========================================

====================  ==============  ==============
Window at 5.4375 ns   Setup margin    Hold margin
====================  ==============  ==============
Address and control   3.04 ns         0.66 ns
Write data            3.04 ns         0.66 ns
Read data             0.56 ns         0.54 ns
====================  ==============  ==============

The read window sets the phase, and its margins are the smallest. The figures
to confirm first are the spread of the I/O cell clock-to-pad delay and the
SRAM tCO, which enter the read window once each way.

Bus turnaround
--------------

The SRAM drives a read word until tCHZ after its edge n + 3. At the FPGA pad
that is at most φ + 0.3 + 3.0 + 0.6 + 3T + 3.0 + 0.6 = 35.44 ns after edge n.
The FPGA drives the data of a write registered on edge m from edge m + 2, at
the pad 1.8 ns after that edge at the earliest. A write registered on edge
n + 2 would start driving at 31.8 ns, 3.64 ns inside the read word, so the
controller leaves two idle clocks after a read before a write
(``TURNAROUND``), and the first write is registered on edge n + 3 with
3.86 ns to spare.

A read after a write needs no idle clock. The FPGA releases the bus at most
3.0 ns after edge m + 3, and a read registered on edge m + 1 drives it no
earlier than φ - 0.3 + 1.8 + 0.4 + 1.0 + 0.4 = 8.74 ns after edge m + 3.
OE# stays low while the SRAM domain is out of reset, because the device
turns its outputs off by itself in write data cycles.

Efficiency
----------

Each client request is a pair, two SRAM clocks, and only a read followed by
a write costs idle clocks.

===================================  ==================  ===========
Request sequence                     Clocks per 4 words  Efficiency
===================================  ==================  ===========
reads only, or writes only           4                   100 %
one read pair, then writes only      4 + 2 once          near 100 %
read pair and write pair in turn     6                   67 %
===================================  ==================  ===========

The specification's access budget takes 70 % of the 133.33 MHz clock. Pure
alternation of single read and write pairs falls below it, and the
controller keeps every request in order, so it cannot regroup them. The
mixes in the budget read several pairs per lookup and write a pending frame
as a run of pairs, which keeps them above 70 % as long as fewer than one
read-to-write change comes in every 4.7 words (words / (words + 2 changes)
at least 0.7).

Reset of the SRAM domain
------------------------

CEN# and OE# rise five clocks after the SRAM domain reset is asserted and
fall five clocks after it is released. The sequencer stops issuing on the
first clock, so a write registered just before the reset still gets its data
edge while the clock is enabled. A request that had not reached the pins is
lost, and the clients reissue it after ``sram_restart``.

How the routed design is checked
--------------------------------

nextpnr has no I/O timing, so the pad-side figures above cannot come from its
report. ``make sram-io`` places the controller with its SRAM pins on banks 0
and 1 in a small harness and fails unless every one of the 61 output, 36
tristate and 36 input registers is in an I/O cell and the forwarded clock
comes from ODDRX1F (``sim/sram/io_check.py``). The register paths behind the
I/O cells are timed by nextpnr like any other path. The unit testbench runs
the controller against the behavioural SRAM with the forwarded clock at
5.4375 ns and the SRAM tCO of 4.2 ns, and again with both at zero.
