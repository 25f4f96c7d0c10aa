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

Every figure marked *(assumed)* is an estimate that no data sheet has yet
confirmed. It stays in force until the data sheet of the chosen SRAM, the
ECP5 and ECP5-5G Family Data Sheet and the board layout replace it. The
source column names where the value comes from and, for an FPGA figure, the
data sheet entry that will replace it. Delays inside the FPGA are counted from
the clock pin of the I/O cell. The primary clock tree delay is common to every
I/O cell of the SRAM and cancels, except for its skew between cells. The
margins in this chapter were derived by hand in run 2026-12-22-io-windows.

Figures
-------

====================================  =============  ============================================
Figure                                Value          Source
====================================  =============  ============================================
Clock period T                        7.5 ns         133.33 MHz
SRAM clock to data valid, tCO         4.2 ns max     typical of 133 MHz pipelined NoBL parts
                                                     (assumed until the part is chosen)
SRAM data hold after clock, tOH       1.0 ns min     as above (assumed)
SRAM clock to output on, tCLZ         1.0 ns min     as above (assumed)
SRAM clock to output off, tCHZ        3.0 ns max     as above (assumed)
SRAM setup, address, control, data    1.5 ns min     as above (assumed)
SRAM hold, address, control, data     0.5 ns min     as above (assumed)
I/O cell clock to pad, output         1.8 to 3.0 ns  estimate (assumed), replaced by the data
register or ODDRX1F                                  sheet's clock to output of the PIO output
                                                     register with the LVCMOS18 adder, minimum
                                                     and maximum
Output skew, clock pin to any pin     0.4 ns         estimate for one cell type on banks 0 and 1
                                                     (assumed)
Input register setup at the pad       0.3 ns         estimate (assumed), replaced by the data
                                                     sheet's setup of the PIO input register
                                                     without input delay
Input register hold at the pad        0.7 ns         as above, hold (assumed)
Clock tree skew between I/O cells     0.1 ns         estimate of the primary clock network skew
                                                     (assumed)
PLL phase error of CLKOS              0.1 ns         estimate (assumed), replaced by the phase
                                                     accuracy in the data sheet's sysCLOCK PLL
                                                     timing table
PLL output jitter, peak               0.1 ns         estimate (assumed), replaced by the output
                                                     jitter in the same table
Board trace, any SRAM signal          0.4 to 0.6 ns  75 mm, matched within 0.1 ns (assumed, no
                                                     layout yet)
Board skew, clock to any signal       0.2 ns         as above (assumed)
====================================  =============  ============================================

The data sheet's I/O figures are expected to be given from a clock input pin
of the device rather than from the clock pin of the I/O cell (not yet
checked), so converting them is part of replacing the estimates.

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
The window is 2.10 ns wide at the pad, so the two read margins add up to
1.10 ns for any φ.

Choice of phase
---------------

The three windows, as functions of φ, are:

===================  ================  ================  ====================
Window               Setup margin      Hold margin       Range of φ
===================  ================  ================  ====================
Address and control  φ - 2.40 ns       6.10 ns - φ       2.40 to 6.10 ns
Write data           φ - 2.40 ns       6.10 ns - φ       2.40 to 6.10 ns
Read data, c = 4     6.00 ns - φ       φ - 4.90 ns       4.90 to 6.00 ns
===================  ================  ================  ====================

The address window is centred at 4.25 ns and the read window at 5.45 ns, and
one phase cannot centre both. A DQ pin carries its write data register, its
output enable register and its input register in one I/O cell with one clock,
so the write and read windows of a pin are always set by the same φ. The
address and control pins could only move apart from the data pins on a third
PLL output, and the path from the controller's registers to their I/O cells
would then cross between two phases of the clock. nextpnr does not know the
phase between two PLL outputs and would not time that path, so the design
does not use it. An input delay (DELAYG) of about 1.2 ns on every DQ input
would move the read window alone and let φ centre the address and write
windows. The delay's own spread over process, voltage and temperature would
then come off the read window, which is already the narrowest, and no figure
for that spread is at hand, so the design does not use the delay either.

The phase is therefore chosen for the largest smallest margin. The read setup
margin, 6.00 ns - φ, is always 0.10 ns below the address and write hold
margin, so the optimum is the centre of the read window, 5.45 ns. The SRAM
PLL runs its VCO at 666.67 MHz, so its output phase moves in eighths of the
1.5 ns VCO period, 0.1875 ns or 9 degrees. The steps next to the optimum give:

=====  ==========  =============  ============  ==========  =========  ========
Steps  φ           Address setup  Address hold  Read setup  Read hold  Smallest
=====  ==========  =============  ============  ==========  =========  ========
27     5.0625 ns   2.66 ns        1.04 ns       0.94 ns     0.16 ns    0.16 ns
28     5.2500 ns   2.85 ns        0.85 ns       0.75 ns     0.35 ns    0.35 ns
29     5.4375 ns   3.04 ns        0.66 ns       0.56 ns     0.54 ns    0.54 ns
30     5.6250 ns   3.23 ns        0.48 ns       0.38 ns     0.73 ns    0.38 ns
=====  ==========  =============  ============  ==========  =========  ========

Step 29 lies 0.0125 ns from the centre of the read window:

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

A VCO of 800 MHz (CLKOP_DIV 6) would give steps of 0.15625 ns, and its step
nearest the centre (35 steps, 5.46875 ns) is 0.019 ns away, no closer than
step 29.

The read margins add up to 1.10 ns whatever the phase: the 2.10 ns during
which the word is valid at the pad, less the 1.00 ns that the input register
needs. Moving φ only shares them out, so a wider read window must come from
the figures. Each of these widens it by the amount given:

=============================================  =======================
Change                                         Read window gained
=============================================  =======================
0.1 ns less spread of the I/O clock to pad     0.1 ns
0.1 ns less SRAM tCO, or 0.1 ns more tOH       0.1 ns
0.1 ns closer trace matching                   0.2 ns (out and back)
0.1 ns less PLL phase error and jitter         0.2 ns
=============================================  =======================

The spread of the I/O cell clock-to-pad delay (1.2 ns) and the SRAM tCO are
the largest terms and are the figures to confirm first. An SRAM of a faster
speed grade, run at 133.33 MHz, has a shorter tCO and would widen the window
by the difference.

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
a write costs idle clocks. The sequencer therefore holds up to four writes
(``WRITE_SLOTS``) while later reads go ahead, and sends the held writes in
one run when any of these occurs:

* the next read is to the pair of a held write,
* eight reads (``READ_RUN``) have passed the oldest held write,
* the next request is a write and all four slots are in use,
* no request is waiting.

Reads wait while a run of writes is sent, and a write that arrives during
the run joins it. A run of k read pairs and k write pairs costs 4k + 2
clocks.

=====================================  =========================  ==========
Request sequence                       Clocks                     Efficiency
=====================================  =========================  ==========
reads only, or writes only             2 a pair                   100 %
read pair and write pair in turn       22 for 5 of each           90.9 %
one write pair among reads             20 for 8 reads and 1       90.0 %
                                       write
=====================================  =========================  ==========

The specification's access budget takes 70 % of the 133.33 MHz clock. Its
4x4 mix of 64-byte frames with 1 Gb/s of them pending needs 79.81 % (106.41M
of 133.33M words a second), and the 2x6 mix 68.65 % (91.53M). Both mixes
hold lookups, key binds, slot clears, scrubber reads and pending 64-byte
records written and read back, with the word rates of the budgets chapter.

``make sram-rate`` offers these mixes to the controller in three forms. With
whole operations, each operation's requests go to its own client in one
piece, and operations are taken in random order in proportion to their word
rates. In the mixed form each request goes to a client picked in proportion
to its word rate, which gives the most read-to-write changes. Both keep the
command queue full and count the words at the pins over 40,000 words. In the
offered form every client has its own port, and operations arrive at the
mix's word rate with exponential gaps, so the queues fill and empty. Its
efficiency is the words issued over the clocks in which the sequencer has a
command, a queued command or a held write. A correlated mix reads pairs just
written. A quarter of its lookups read one of the last four buckets written,
its frames use four queues, and half of its records are read back as soon as
they are written.

The testbench fails below 90.90 % for strict alternation, below 79.81 % for
every 4x4 pending mix and below 70 % for the others. An offered mix also fails
when its backlog reaches half of the testbench's rings (2,048 requests).
Figures are from run 2026-12-23-sram-margin.

===============================================  ===========  =======
Mix                                              Efficiency   Floor
===============================================  ===========  =======
strict alternation                               90.91 %      90.90 %
4x4 pending 64-byte, whole                       91.27 %      79.81 %
4x4 pending 64-byte, mixed                       89.35 %      79.81 %
4x4 pending 64-byte, mixed, correlated           89.38 %      79.81 %
4x4 pending 64-byte, offered, correlated         90.14 %      79.81 %
2x6 pending 64-byte, whole                       90.41 %      70 %
2x6 pending 64-byte, mixed                       88.72 %      70 %
2x6 pending 64-byte, mixed, correlated           88.77 %      70 %
2x6 pending 64-byte, offered, correlated         88.70 %      70 %
lookups and binds, whole                         93.60 %      70 %
lookups and binds, mixed                         93.75 %      70 %
===============================================  ===========  =======

The correlated mixes met 23 to 84 reads to the pair of a held write in their
windows, and each is within 0.1 % of the same mix without correlation. The
offered 4x4 mix built a backlog of up to 407 requests ahead of the
controller, and the 2x6 mix up to 135. In the sequence R(A) W(B) R(B) W(C)
R(C) every read is to the pair of the write before it, so each write is sent
alone and, by the clock counts above, the SRAM runs at 66.67 %. No mix of the
budget is built that way and no run offers it, but 70 % is not a floor for
every interleaving.

A held write reaches the pins behind at most 31 newer requests of its
client: eight reads that passed it, three held writes, the command, next and
queue output registers, 13 commands in the crossing queue (its limit), and
the two landing registers of the controller and the two output registers of
the pending port. That is inside the 32 requests that a client replays after
an SRAM reset.

Reset of the SRAM domain
------------------------

The sequencer takes no new command once the SRAM domain reset is asserted,
but it still sends the writes that it holds and finishes a pair that is half
sent. CEN# and OE# rise five clocks after the reset once nothing is held, and
fall five clocks after it is released. The unit testbench saw at most 11
SRAM clocks from the reset to CEN# high (run 2026-12-23-sram-margin). A
request that had not reached the sequencer is lost, and the clients reissue
it after ``sram_restart``.

How the routed design is checked
--------------------------------

nextpnr has no I/O timing, so the pad-side figures above cannot come from its
report. ``make sram-io`` places the controller with its SRAM pins on banks 0
and 1 in a small harness, with seeds 1, 2 and 3, and fails unless in every
seed each of the 61 output, 36 tristate and 36 input registers is in an I/O
cell and the forwarded clock comes from ODDRX1F (``sim/sram/io_check.py``).
The register paths behind the I/O cells are timed by nextpnr like any other
path, against 177 MHz on the SRAM side and 120 MHz on the core side. ``make ci-constraints``
fails unless the CLKOS settings of the SRAM PLL and the default of
``SRAM_FORWARD_PHASE`` agree with the output phase table of the clocking
chapter.

The unit testbench runs the controller against the behavioural SRAM with the
forwarded clock at 5.4375 ns and the SRAM tCO of 4.2 ns, and again with both
at zero. The top-level testbench gets the same 5.4375 ns from the PLL model.
Neither models the I/O cell or board delays, and the behavioural SRAM holds
its data for tCO after the next edge. In simulation, with tCO at 4.2 ns, the
capture on edge n + 4 therefore works for any φ from 3.3 ns to the end of the
period, and a φ beyond one period acts as φ - 7.5 ns. Run
2026-12-22-io-windows confirmed the lower end: the unit testbench fails at
3.2 ns and passes at 3.4 ns and 7.4 ns. The testbenches check the capture
cycle and the turnaround, not the pad margins above.
