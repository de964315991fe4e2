.. ===========================================================================
.. integration.rst    Integration datasheet of the rld_top hard macro
.. ===========================================================================

===========================================
Reverse-Link Demodulator Integration Notes
===========================================

1 Design
========

``rld_top`` demodulates the cdma2000 1xEV-DO reverse link of four users
received on two antennas. It removes the long and short PN codes and the
Walsh covers of the pilot, RRI, DRC, ACK and data channels, weights the
fingers by their channel estimates, and sends the RRI, DRC and ACK results to
the MAC processor. Data symbols are combined with earlier H-ARQ subpackets in
six SRAMs and streamed to the turbo decoder on command. The block also carries
the forward-link modulator's 128-bit transmit bus from its east edge to its
west edge through two flop stages. It is one flat hard macro in IHP SG13G2
with eight kit SRAMs, runs at 108.1344 MHz and is configured over the modem's
register ring. Its function is given in the Reverse-Link Demodulator
Specification and its ports, registers and protocols in the Reverse-Link
Demodulator Interface.

The figures in this version come from run 012, the release candidate on the
frozen outline. Its database was rebuilt from synthesis by the flow and RTL
of commit ``1e2c5a9``, and its ECO ran three rounds with the flow of commit
``959a0bf``. The hand-off views were built from the final database by ``make
views``, and the abstract LEF and both Liberty views of that run are
those of commit ``0d80680``. The tables taken from the database were printed
by ``scripts/integration_figures.tcl`` of commit ``f5a8bc0``, and the model
comparison was run with ``scripts/compare_models.tcl`` of the same commit. A
figure is the flow's own unless a sign-off run is named. Figures of runs 005
and 009 are given only for comparison and are marked as such.

Release 1.1 changes some of these figures: section 10 gives those of run
015, whose views are the ones in the repository. Sections 1 to 9 describe
release 1.0.

The released database of release 1.0 is run 013's, which is run 012's final database with
31 buffers placed beside SRAM input pins by the ``pins`` stage of commit
``77d5c36``. The views of release 1.0 are run 013's (commit
``4a660da``). Its abstract LEF equals run 012's, and the buffers leave the
outline, pins, straps, chains and clock tree as tabled here.

The static IR drop, the power, the checks and the open items come from run
013's sign-off run, ``signoff run signoff/rld.toml -j 7 --record`` in both
modes on that database at commit ``4a660da``. Its verdict is SIGNOFF PASS,
with an empty pending list. Where a section names run 012's sign-off run
(the run before it, at commit ``0d80680``, which ended SIGNOFF FAIL on 8
SRAM slew pins and a stale pending row), run 013's run gave the same
figure within 0.1%, except setup (+0.356 ns against +0.360 ns), fast hold
(+0.082 ns against +0.084 ns) and the farthest port register (0.371 ns
against 0.369 ns from the mean).

1.1 Outline
-----------

The outline is given below, with the origin at the die's lower left corner.
It was printed by ``scripts/integration_figures.tcl`` on run 012's final
database and is the same as run 009's.

====  ==========  ===========  ===============
Area  Width (um)  Height (um)  Lower left (um)
====  ==========  ===========  ===============
Die   2038.08     3262.14      0.00, 0.00
Core  1997.76     3224.34      20.16, 18.90
====  ==========  ===========  ===============

This is the outline frozen with the RTL. It holds the routed area of run 005
at 53% utilization as a 1.6:1 rectangle with its long side north-south.
Run 012 fills it to 53.21%, standard cells and SRAMs over the core, both in
its sign-off run and in ``scripts/check_layout_targets.tcl`` of the
project's own checks (``scripts/run_own_checks.sh``) on the final database.
That check allows at most 53%, so it fails. Run 009's sign-off run gave
53.06%. The tables of sections 1.2, 2, 5 and 6 are printed by the script with
the command below, in which ``INPUT_DB`` named run 012's final database. With
``CORNER=slow`` or ``CORNER=fast`` it prints instead the clock table of
section 3.2 and the pass-through slack of section 6 for that corner.

::

    INPUT_DB=build/rld/final/rld_top.odb openroad -no_init -no_splash -exit \
        scripts/integration_figures.tcl

The block uses Metal1 to TopMetal1. TopMetal2 over the block is left to the
chip's power grid. The abstract LEF of run 012 has obstructions on Metal1 to
TopMetal1 and no shape above TopMetal1, and run 012's sign-off routing check
found no signal or supply net of the block above TopMetal1.

1.2 Pins
--------

Every signal pin lies on the die edge, on Metal3 on the west and east edges
and on Metal4 on the north and south edges. The pin shapes of run 012 are
listed below. Every pin of this section lies where it lay in run 009.

======  ============  =============  ====
Layer   Width x (um)  Height y (um)  Pins
======  ============  =============  ====
Metal3  0.72          0.20           362
Metal4  0.20          0.72           124
======  ============  =============  ====

In the tables that follow, a position is the pin's centre along its edge, y
on the west and east edges and x on the north and south edges. Each bus
except the scan pins runs from bit 0, whose position is given, to its top bit
at the other end of its span.

The west edge faces the radio interface. Antenna samples enter here and the
pass-through bus leaves here, as listed below (run 012).

=========================  ===  ====  ======  ==================  ==========  =============
Port                       Dir  Pins  Layer   Position (um)       Pitch (um)  Bit 0 at (um)
=========================  ===  ====  ======  ==================  ==========  =============
``txbus_out_data[127:0]``  out  128   Metal3  758.94 to 918.96    1.26        918.96
``txbus_out_valid``        out  1     Metal3  920.22              -           -
``ant_data[31:0]``         in   32    Metal3  1598.10 to 1637.16  1.26        1637.16
``ant_strobe``             in   1     Metal3  1638.42             -           -
=========================  ===  ====  ======  ==================  ==========  =============

The east edge faces the modulator, whose transmit bus enters here. The
soft-symbol port to the turbo decoder also leaves on this edge. Its pins are
listed below (run 012).

========================  ===  ====  ======  ================  ==========  =============
Port                      Dir  Pins  Layer   Position (um)     Pitch (um)  Bit 0 at (um)
========================  ===  ====  ======  ================  ==========  =============
``txbus_in_data[127:0]``  in   128   Metal3  292.74 to 452.76  1.26        452.76
``txbus_in_valid``        in   1     Metal3  454.02            -           -
``soft_last``             out  1     Metal3  821.94            -           -
``soft_ready``            in   1     Metal3  823.20            -           -
``soft_valid``            out  1     Metal3  824.46            -           -
``soft_data[63:0]``       out  64    Metal3  825.72 to 905.10  1.26        905.10
``soft_interlace[1:0]``   out  2     Metal3  906.36 to 907.62  1.26        907.62
``soft_user[1:0]``        out  2     Metal3  908.88 to 910.14  1.26        910.14
========================  ===  ====  ======  ================  ==========  =============

The north edge faces the MAC processor and carries the result and command
ports, listed below (run 012). They lie west of the H-ARQ SRAM strip, which is
flush with the north-east corner of the core and starts at x = 1,233.44 um.

======================  ===  ====  ======  ==================  ==========  =============
Port                    Dir  Pins  Layer   Position (um)       Pitch (um)  Bit 0 at (um)
======================  ===  ====  ======  ==================  ==========  =============
``mac_cmd_ready``       out  1     Metal4  927.84              -           -
``mac_cmd_valid``       in   1     Metal4  929.28              -           -
``mac_res_ready``       in   1     Metal4  930.72              -           -
``mac_res_valid``       out  1     Metal4  932.16              -           -
``mac_cmd_data[31:0]``  in   32    Metal4  933.60 to 978.24    1.44        978.24
``mac_res_data[31:0]``  out  32    Metal4  979.68 to 1024.32   1.44        1024.32
======================  ===  ====  ======  ==================  ==========  =============

The south edge faces the register ring. It also holds the clocks, resets and
test pins, listed below (run 012). The scan pins are spread along the edge,
one ``scan_in`` and ``scan_out`` pair near the flops of each chain, and their
positions are given with the chains in section 5.

=======================  ===  ====  ======  =================  ==========  =============
Port                     Dir  Pins  Layer   Position (um)      Pitch (um)  Bit 0 at (um)
=======================  ===  ====  ======  =================  ==========  =============
``scan_in[7:0]``         in   8     Metal4  174.72 to 1860.96  varies      174.72
``scan_out[7:0]``        out  8     Metal4  176.16 to 1862.40  varies      176.16
``ring_in_valid``        in   1     Metal4  556.32             -           -
``ring_in_data[15:0]``   in   16    Metal4  557.76 to 579.36   1.44        579.36
``ring_out_valid``       out  1     Metal4  580.80             -           -
``ring_out_data[15:0]``  out  16    Metal4  582.24 to 603.84   1.44        603.84
``ring_clk``             in   1     Metal4  605.28             -           -
``ring_rst_n``           in   1     Metal4  606.72             -           -
``clk``                  in   1     Metal4  1017.12            -           -
``rst_n``                in   1     Metal4  1018.56            -           -
``test_mode``            in   1     Metal4  1020.00            -           -
``scan_en``              in   1     Metal4  1021.44            -           -
=======================  ===  ====  ======  =================  ==========  =============

Inputs are timed as driven by sg13g2_buf_2 and outputs as loaded by 15 fF.
The external budget of each port is given in the Reverse-Link Demodulator
Interface, section 1, and counts from the mean clock arrival at the block's
registers (section 3.2).

2 Power
=======

The block has two supply nets, VDD and VSS. The SRAMs' ``VDD!`` and
``VDDARRAY!`` join VDD and their ``VSS!`` joins VSS, so the block has no
separate array supply. The grid has 0.44 um Metal1 rails along the rows and
2.0 um Metal5 straps at a 20 um pitch over the SRAMs, which cross the SRAMs'
upright Metal4 supply bars. Vertical TopMetal1 straps, 4.0 um wide with
4.0 um between a VDD and a VSS strap and 75.6 um from one strap of a net to
the next, cross both and are the block's supply pins. Those of run 012 are
listed below, the same as run 009's.

===  =========  ======  ==========  ============  ===========  ==========  ================
Net  Layer      Straps  Width (um)  First x (um)  Last x (um)  Pitch (um)  y extent (um)
===  =========  ======  ==========  ============  ===========  ==========  ================
VDD  TopMetal1  27      4.00        48.16         2013.76      75.60       18.68 to 3243.87
VSS  TopMetal1  27      4.00        40.16         2005.76      75.60       18.27 to 3243.46
===  =========  ======  ==========  ============  ===========  ==========  ================

The straps run the full core height, so a horizontal TopMetal2 strap of the
chip's grid placed anywhere over the core crosses all 54 of them and connects
to each strap of its own net through TopVia2 at the crossing.

2.1 Static IR drop
------------------

The block's share of the static IR drop is 3% of the supply on each of VDD
and VSS, counted from its TopMetal1 pins to the cells. The drop of the chip's
grid down to those pins adds to it, so the chip's own budget must leave room
for the block's 3% on each rail.

Run 013's sign-off run analysed the drop at the typical corner (1.20 V) with
the power of the functional workload run of the testbench on the final
netlist and extracted parasitics. Each net is fed only where the chip's
TopMetal2 straps are assumed to cross the block's TopMetal1 straps of the
same net. The assumed chip grid runs east-west with one VDD and one VSS
strap every 200 um, VDD at y = 50 + 200k um and VSS at y = 150 + 200k um
from the die's lower edge. The feed points are written by
``scripts/power_feeds.tcl`` from the database into
``signoff/power_feeds.toml``. On run 012's final database the script gives
432 points on each net, where 16 chip straps of the net cross its 27
TopMetal1 straps (VDD at y = 50 to 3,050 um, VSS at y = 150 to 3,150 um).
These are the same points as on run 009's database. A chip grid with a wider
pitch than 200 um needs the analysis again. The results of the ir check are
listed below.

===  ==========  =========  =========  ====================
Net  Worst (mV)  Worst (%)  Limit (%)  Worst at x, y (um)
===  ==========  =========  =========  ====================
VDD  1.04        0.087      3          1069.20, 937.95
VSS  0.901       0.075      3          635.76, 1856.37
===  ==========  =========  =========  ====================

Both worst points lie on buffers of the ``core_clk`` tree, the VDD point just
south-west of the H-ARQ SRAM strip and the VSS point just north of the
window SRAMs. Run 009 gave 2.24 mV on VDD and 0.988 mV on VSS, both in the
clock tree just west of the H-ARQ SRAM strip. With the same grid's feeds,
run 005's database gave 1.36 mV on VDD and 2.06 mV on VSS, and with each
strap fed along its whole length 1.34 and 2.03 mV, so most of the drop lies
below TopMetal1.

The power of the same analysis, from run 013's sign-off run, is listed below
by group. It covers the workload run of 1,875,688 ns at the typical corner,
without glitch power.

=============  ==========
Group          Power (mW)
=============  ==========
Sequential     42.09
Combinational  7.01
Clock          52.68
SRAM macros    1.53
Total          103.30
=============  ==========

Of the total, 79.85 mW is internal, 23.42 mW switching and 0.03 mW leakage
power. Run 009 gave 102.58 mW. The SRAM figure rests on the kit's scalar
power values (section 8.2), so it is an estimate.

3 Clocks
========

3.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other, and two
modes. Their constraints are listed below.

============  ============  =====  ==============  ===============  ==============  ============
Clock         Port          Mode   Period          Setup unc. (ns)  Hold unc. (ns)  Relation
============  ============  =====  ==============  ===============  ==============  ============
``core_clk``  ``clk``       func   9.2477 ns       0.28             0.05            88 a chip
``ring_clk``  ``ring_clk``  func   50 ns (20 MHz)  1.0              0.05            Asynchronous
``core_clk``  ``clk``       shift  40 ns (25 MHz)  0.28             0.05
``ring_clk``  ``ring_clk``  shift  40 ns (25 MHz)  1.0              0.05
============  ============  =====  ==============  ===============  ==============  ============

The core period is 0.05 ps under 1/108.1344 MHz. Timing is signed off at the
slow corner (1.08 V, 125 C) with 5% OCV derates on cells and nets, and hold
also at the fast corner (1.32 V, -40 C). The typical corner is timed as well.
Both clocks must run during reset.

3.2 Insertion delay
-------------------

The budgets of the data ports count from the mean arrival of the port's clock
at the block's registers, at every corner. For a port timed against a
neighbour's registers, the chip's tree must therefore reach the ``clk`` pin
earlier than the neighbour's registers by the block's mean insertion delay at
each corner. The slow and fast figures below differ by a factor of 2.2 to
2.4, so the balance must hold at both corners.

The insertion delays from each clock pin are listed below. They were measured
by ``scripts/integration_figures.tcl`` on run 012's final database with the
final stage's extraction at each corner, each corner in an OpenROAD run of its
own (``CORNER=slow`` and ``CORNER=fast``), under the functional constraints.
Late arrivals carry the 5% late derate and early ones the 5% early derate.
The SRAM rows hold the clock pins of the six single-port and the two
dual-port SRAMs.

========  ======  ========  ======  =====  ========  =========  ========
Clock     Corner  Sinks     Derate  Pins   Min (ns)  Mean (ns)  Max (ns)
========  ======  ========  ======  =====  ========  =========  ========
core_clk  slow    register  late    13648  3.592     4.119      4.660
core_clk  slow    register  early   13648  3.173     3.651      4.133
core_clk  slow    sram      late    10     2.543     2.851      3.087
core_clk  slow    sram      early   10     2.264     2.535      2.742
ring_clk  slow    register  late    158    0.615     0.621      0.627
ring_clk  slow    register  early   158    0.533     0.539      0.543
core_clk  fast    register  late    13648  1.616     1.844      2.074
core_clk  fast    register  early   13648  1.411     1.619      1.818
core_clk  fast    sram      late    10     1.187     1.287      1.376
core_clk  fast    sram      early   10     1.050     1.135      1.211
ring_clk  fast    register  late    158    0.253     0.260      0.266
ring_clk  fast    register  early   158    0.217     0.222      0.226
========  ======  ========  ======  =====  ========  =========  ========

The port budgets count from the mean arrival that the sign-off command's
procedures find. Run 012's sign-off clocks check gives it below, with the
port register farthest from it.

========  ========  =========  ==============  ========================
Clock     Corner    Mean (ns)  Port registers  Farthest from mean (ns)
========  ========  =========  ==============  ========================
core_clk  slow      3.887      467             0.369
core_clk  typical   2.489      467             0.226
core_clk  fast      1.733      467             0.167
ring_clk  slow      0.581      35              0.005
ring_clk  typical   0.367      35              0.006
ring_clk  fast      0.241      35              0.006
========  ========  =========  ==============  ========================

The farthest port register of ``core_clk`` is in the pass-through's west
stage (``u_passthru.txbus_out_data[38]``), which arrives early at every
corner. The sign-off mean of ``core_clk`` lies between the early and late
register means of the previous table (3.887 ns against 3.651 and 4.119 ns at
the slow corner, 1.733 ns against 1.619 and 1.844 ns at the fast corner),
and within 0.002 ns of the mean that the flow's final stage reports. In run
009 it did not lie between them at the fast corner (1.888 ns against 1.954
and 2.238 ns). The methods have not been reconciled, and the port budgets
use the sign-off figure.

The SRAM clock pins are given an early arrival on purpose, which covers the
hold requirement of the SRAM inputs (Reverse-Link Demodulator Specification,
section 11.2). They do not affect the ports. The register sinks of
``core_clk`` spread 1.068 ns at the slow corner with the late derate, against
1.750 ns in run 009 and 0.964 ns in run 005. In run 009 the registers behind
the finger-state and H-ARQ capture gates came 0.5 to 0.7 ns after the
ungated mean at the tree stage, because each gate hangs at a leaf of the
register tree (Run 009: Field Clock Gates, Lane Region at Placement, section
Clock tree). The spread of run 012 was not broken down by gate. The spread
is open (section 9).

3.3 Ring clock crossing
-----------------------

The ring node runs on ``ring_clk`` and the registers on ``core_clk``. Their
only crossing is a register access, made by a four-phase handshake. The
synchronizers of the crossing are listed below. Each is a ``rld_sync`` of two
flops.

==================================  ============  ============================
Instance                            Clock         Carries
==================================  ============  ============================
``u_regs.u_request_sync``           ``core_clk``  Request of the ring node
``u_ring_node.u_ack_sync``          ``ring_clk``  Acknowledge of the registers
``u_ring_node.u_core_reset_sync``   ``ring_clk``  Core reset state
==================================  ============  ============================

The ring node holds the address, write data and direction stable while its
request is high, and the registers hold the read data and error flag stable
while their acknowledge is high. The request synchronizer runs free of the
core reset, so a core reset never drops an acknowledge while the ring node
may still sample it. One access takes about six ring cycles. Inside the
block, every path between the two clocks is bounded to one core period
(9.2477 ns) without clock latency and has no hold check. These paths need no
constraint at chip level beyond treating ``clk`` and ``ring_clk`` as
asynchronous. The sign-off crossings check of run 012 passed 8 of 8 items. It
checks structure only, and the stability of the held words rests on the
testbench.

4 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous, and may change at any time. Each passes a
``rld_reset_sync`` of three flops in its own domain, which takes both edges of
the pin on a clock edge. The sequence of each domain is given below, with the
edges of its own clock.

===================================  ===========================================
Event                                Edge
===================================  ===========================================
Pin sampled low by the first flop    ``A``
Port handshake flops cleared         ``A+2``, through their D input
All other flops cleared              just after ``A+2``, asynchronously
Pin sampled high by the first flop   ``E``
Asynchronous clear released          after ``E+2``
First edge at which the logic acts   ``E+3``
===================================  ===========================================

A low pulse that covers a full period of its clock is always taken. Each pin
reaches only the first flop of its synchronizer, and the path from the pin is
bounded to 9.2477 ns with no hold check. In ``test_mode`` the synchronizers
are bypassed and the pins act directly.

At power-up both clocks are started, and both resets are held low for at
least one full period of their clocks while the clocks run. They may then be
released in either order. The first ``ant_strobe`` sampled at edge ``E+3`` of
the core reset or later is sample 0. To make sample 0 a known strobe,
``rst_n`` rises after the previous strobe and at least four cycles before the
strobe that is to be sample 0. The first MAC command can be taken at edge
``E+4`` at the earliest. After a ring reset the node has no address, the
first ring frame that can be taken has its first word sampled at edge
``E+4``, and the host enumerates the ring again.

Each domain can be reset alone. A core reset clears the core domain and its
configuration, while the ring node keeps passing frames on and answers every
access to the block with the error status. A ring reset clears the ring node,
while the core runs on. An access that the core had already seen completes,
and no other access is made. The outcomes of accesses that meet a reset are
given in the Reverse-Link Demodulator Interface, section 6.5.

No port offers or accepts a transfer while the logic behind it is in reset.
From edge ``A+2`` of the core reset ``mac_res_valid``, ``mac_cmd_ready``,
``soft_valid`` and ``txbus_out_valid`` are low and ``ant_strobe`` is ignored.
From edge ``A+2`` of the ring reset ``ring_out_valid`` is low and
``ring_out_data`` reads 0. The handshake flops fall on a clock edge, so no
valid or ready output changes between clock edges when a reset is asserted.

5 Scan
======

Every flop is a scan flop, and the chains are stitched by placement in the
layout flow. The test pins are used as listed below.

==============  =========  =====  ==============================================
Pin             func       shift  Effect
==============  =========  =====  ==============================================
``scan_en``     0          1      Selects the scan input of every flop
``test_mode``   0          1      Bypasses both reset synchronizers and enables
                                  the test input of every clock gate
``rst_n``       operating  1      Held inactive while shifting
``ring_rst_n``  operating  1      Held inactive while shifting
``clk``         9.2477 ns  40 ns  Shift clock of chains 0 to 6
``ring_clk``    50 ns      40 ns  Shift clock of chain 7
==============  =========  =====  ==============================================

In shift mode ``scan_in`` has an input budget and ``scan_out`` an output
budget of 10 ns, against the same mean clock arrival as the data ports. In
functional mode the chain pins switch as well and are timed with the
pass-through budget of 4.6 ns.

The eight chains of run 012 are listed below. The table was printed by
``scripts/integration_figures.tcl`` on run 012's final database, which
follows each chain from ``scan_in`` to ``scan_out`` through the scan inputs
and the buffers that repair put on the way. The positions are the x of the
pins on the south edge.

=====  =========  =====  ====================  ==============  ===============
Chain  Clock pin  Flops  Buffers on the chain  scan_in x (um)  scan_out x (um)
=====  =========  =====  ====================  ==============  ===============
0      clk        1949   107                   174.72          176.16
1      clk        1951   132                   459.84          461.28
2      clk        1949   93                    744.96          746.40
3      clk        1950   128                   1064.64         1066.08
4      clk        1949   265                   1290.72         1292.16
5      clk        1951   303                   1575.84         1577.28
6      clk        1949   147                   1860.96         1862.40
7      ring_clk   158    3                     714.72          716.16
=====  =========  =====  ====================  ==============  ===============

The 13,806 flops agree with the scan shift simulation
(``scripts/scan_shift_sim``) of the project's own checks on run 012's final
database, which shifted through all eight chains and passed. Run 009 had
13,742 flops. A load of the longest chain takes 1,951 shift cycles. No chain
ends on the first stage of a synchronizer. The SRAMs are not in the chains,
and their BIST pins are tied off.

Only the ``func`` and ``shift`` modes are constrained. A capture cycle, with
``scan_en`` low and ``test_mode`` high, is not timed as a mode of its own, and
no ATPG pattern set or fault coverage figure exists in this version.

6 Pass-Through Bus
==================

``txbus_out_data`` and ``txbus_out_valid`` equal ``txbus_in_data`` and
``txbus_in_valid`` delayed by exactly two ``core_clk`` cycles. A word present
on the east pins in cycle ``n`` is present on the west pins in cycle ``n+2``.
Both data stages are clocked through clock gates enabled by their valid, so
while ``txbus_out_valid`` is low ``txbus_out_data`` holds the last word that
passed with valid high. The pins of run 012 are summarized below.

=============================  ====  ==================  ==========
Pins                           Edge  Position y (um)     Budget (ns)
=============================  ====  ==================  ==========
``txbus_in_data[127:0]``       East  292.74 to 452.76    4.6
``txbus_in_valid``             East  454.02              4.6
``txbus_out_data[127:0]``      West  758.94 to 918.96    4.6
``txbus_out_valid``            West  920.22              4.6
=============================  ====  ==================  ==========

The specification places the first stage at the east pins and the second at
the west pins. In run 012, as in run 009, the placer put both data stages
side by side next to the east pins, south of the H-ARQ SRAMs and 47 to 394 um
from the east edge, and only the output valid flop at the west pins. Each
``txbus_out_data`` bit therefore runs at least 1,644 um from its flop to the
west edge, against 1,601 um in run 009 and 1,231 um in run 005. The flops of
run 012 are listed below, printed by ``scripts/integration_figures.tcl`` on
its final database (lower left corners of the cells).

==========  =====  ==================  ================
Stage       Flops  x (um)              y (um)
==========  =====  ==================  ================
East data   128    1648.32 to 1982.40  294.84 to 506.52
East valid  1      1625.76             430.92
West data   128    1644.00 to 1991.04  294.84 to 555.66
West valid  1      20.16               899.64
==========  =====  ==================  ================

Run 012's sign-off run found no port that meets logic without a buffer of
its own, so no port drives a flop directly.

The worst slack of each part of the pass-through is listed below. It was
printed by ``scripts/integration_figures.tcl`` with ``CORNER=slow`` and
``CORNER=fast`` on run 012's final database, with the final stage's
extraction and the functional constraints.

==================  ================  ===============  ================  ===============
Segment             Setup, slow (ns)  Hold, slow (ns)  Setup, fast (ns)  Hold, fast (ns)
==================  ================  ===============  ================  ===============
Pins to east stage  +1.264            +1.095           +3.087            +0.343
East to west stage  +6.449            +0.391           +8.034            +0.124
West stage to pins  +2.968            +0.491           +3.869            +0.148
==================  ================  ===============  ================  ===============

Run 012's sign-off slack check reads the west stage to its pins lower, at
+2.768 ns at the slow corner (``txbus_out_data[17]``), which is the block's
worst output setup slack. The difference from the table has not been traced.
In run 009 the flow's own timing gave +1.414 ns into the east stage and
+1.884 ns from the west stage to its pins at the slow corner.

The data flops have no reset, so ``txbus_out_data`` is unknown after power-up
until the first word has passed. The valid flops are cleared by the core
reset. The last word passed is the one sampled at edge ``A``, words sampled at
edges ``A+1`` to ``E+2`` are dropped, and words sampled from edge ``E+3`` on
pass again. The word sampled at edge ``A+1`` can still reach
``txbus_out_data`` with ``txbus_out_valid`` low. A ring reset has no effect on
the bus. The testbench compares both outputs with a two-stage model in every
cycle of every run, and several runs, ``passthru`` among them, drive random
words on the bus.

7 Views
=======

The views below are handed to chip integration. ``make views`` builds them
from the final database of the release.

========================  ===============  ==================================================
View                      Corner or mode   Contents
========================  ===============  ==================================================
GDS                       -                Layout with fill, the kit's cell and SRAM layouts
                                           merged
Abstract LEF              -                Outline, pins and an obstruction on every layer
                                           that the block occupies
Netlist                   -                Verilog without supply connections, filler cells
                                           removed
Netlist with power        -                Verilog with VDD and VSS connections, filler
                                           cells removed
SPEF                      slow, fast       Extraction with the kit's rules, capacitance
                                           scaled 1.12 (slow) and 0.88 (fast)
SDC                       func, shift      Stand-alone constraints of each mode
Liberty                   slow, fast       Timing model of the block with its extraction,
                                           one corner per OpenROAD run, inputs with no
                                           drive of their own so that the chip's drivers
                                           count
========================  ===============  ==================================================

The slow views use the cells at 1.08 V and 125 C and the SRAMs at 1.08 V and
125 C. The fast views use the cells at 1.32 V and -40 C and the SRAMs at
1.32 V and -55 C, the closest pair in the kit.

The views of run 012 were built by ``make views`` on its final database, and
the checks of that target passed. Their results are listed below as the
checks' logs give them.

=========  ===========================================================  ======
Check      Result on run 012's views                                    Status
=========  ===========================================================  ======
Physical   LEF of 2,038.08 x 3,262.14 um with 488 pins, 27 straps of    pass
           each supply, obstructions on Metal1 to TopMetal1
GDS        Top cell ``rld_top``, 2,038.08 x 3,262.14 um                 pass
Timing     Power netlist, SPEF and stand-alone SDC give the project's   pass
           own slack in both modes at both corners (func setup
           +0.1588 ns slow, hold +0.0333 ns fast)
Logical    Netlist, SDC and both Liberty views read together, 662 arcs  pass
           for 486 signal ports
=========  ===========================================================  ======

At the slow corner the timing check agrees with the final stage of the flow
(setup +0.159 ns, hold +0.256 ns). At the fast corner it gives setup
+3.168 ns and hold +0.033 ns, where the final stage gave +3.087 ns and
+0.081 ns on the same netlist and SPEF, and run 012's sign-off run gave
+3.222 ns and +0.084 ns. The difference has not been traced, so the lower
hold figure should be assumed. On run 013's views, which are the ones
committed, the check gives fast hold +0.032 ns and sign-off +0.082 ns.

7.1 Liberty against the netlist
-------------------------------

The timing models were compared with the block's own timing on one port
path of each kind by ``scripts/compare_models.tcl``, the script of ``make
model-check``, with both sides under the model's conditions: no port budget,
derate or uncertainty, ideal drivers and a 15 fF output load. The figures
below come from run 012's views, on which the script was run directly at each
corner. The difference is the model minus the power netlist with its SPEF.

======  ========  ===================  ==============  ======  =======  ======
Corner  Clock     Check                Port            Model   Netlist  Diff
======  ========  ===================  ==============  ======  =======  ======
slow    core_clk  setup at input       ant_data[0]     -2.748  -2.748   0.000
slow    core_clk  hold at input        ant_data[0]     2.931   2.931    0.000
slow    core_clk  clock to output max  soft_valid      5.784   5.797    -0.014
slow    core_clk  clock to output min  soft_valid      5.784   5.565    +0.218
slow    ring_clk  setup at input       ring_in_valid   0.770   0.770    0.000
slow    ring_clk  hold at input        ring_in_valid   -0.526  -0.526   0.000
slow    ring_clk  clock to output max  ring_out_valid  0.939   0.953    -0.013
slow    ring_clk  clock to output min  ring_out_valid  0.939   0.920    +0.019
fast    core_clk  setup at input       ant_data[0]     -1.302  -1.302   0.000
fast    core_clk  hold at input        ant_data[0]     1.386   1.386    0.000
fast    core_clk  clock to output max  soft_valid      2.461   2.465    -0.005
fast    core_clk  clock to output min  soft_valid      2.461   2.360    +0.101
fast    ring_clk  setup at input       ring_in_valid   0.298   0.298    0.000
fast    ring_clk  hold at input        ring_in_valid   -0.204  -0.204   0.000
fast    ring_clk  clock to output max  ring_out_valid  0.399   0.403    -0.005
fast    ring_clk  clock to output min  ring_out_valid  0.399   0.388    +0.011
======  ========  ===================  ==============  ======  =======  ======

Setup and hold at the inputs agree. A model holds one clock-to-output value,
the late one, so against the early path it is 0.218 ns late at the slow
corner and 0.101 ns at the fast corner (0.190 and 0.098 ns in run 009). A
chip-level hold check on the block's outputs therefore sees up to 0.218 ns of
margin that the block does not have.

``make model-check`` on run 013's views, the committed ones, gave every row
within 0.005 ns of the table (``ant_data[0]`` at the slow corner: setup
-2.753 ns and hold 2.936 ns on both sides), with the same clock-to-output
differences of +0.218 ns (slow) and +0.101 ns (fast).

The models carry no derate or uncertainty, and VDD and VSS appear in run
012's models as plain input pins of no capacitance, not as power pins. The
output arcs count the output pin's own capacitance in the load, so a chip
tool that leaves it out reads them low. Interpolated once in run 012's tables
at 15 fF, this is up to 0.135 ns at the slow corner and 0.046 ns at the fast
corner, both on ``mac_res_data[7]``, whose pin capacitance is 31.8 fF (slow)
and 25.0 fF (fast). Run 009's tables gave 0.140 and 0.046 ns on
``mac_res_data[5]``. The max rows
of the table show the same effect on ``soft_valid`` and ``ring_out_valid``.

8 Checks
========

8.1 What was checked
--------------------

Run 013's sign-off run checked the final database, GDS and netlists in both
modes and ended SIGNOFF PASS. The checks that bear on the views are listed
below with their results. A status is the check's own, and open means that
every failed item is on the pending list.

==============  =======================================================  ======  ===========================
Check           Compares                                                 Status  Run 013
==============  =======================================================  ======  ===========================
drc             GDS against the kit's KLayout deck                       pass    3 of 3 items, 862 rules
lvs             GDS extracted against the database, pin by pin           pass    11 of 11
routing         Wires against the technology LEF's rules, opens, shorts  pass    6 of 6
antenna         Wires against the technology LEF's antenna rules         pass    1 of 1, no net over a
                                                                                 rule
equiv           Final netlist against the synthesized netlist            pass    6 of 6
rtl             Final netlist against the RTL, register by register      pass    6 of 6, every register
                                                                                 equal
gatesim         Testbench on the synthesized and the final netlist       pass    24 of 24
slack           Setup and hold, three corners, extracted, both modes     pass    36 of 36
electrical      Slew, capacitance, fanout, a buffer at each port         pass    19 of 19
clocks          Built trees, clock slew, port registers near the mean    pass    16 of 16
crossings       Synchronizers of every crossing, final netlist           pass    8 of 8
sdc             Constraints against the locked limits                    pass    21 of 21
parasitics      Every loaded net annotated at every corner               pass    3 of 3
macros          SRAM LEF, Liberty and models against each other          pass    11 of 11
grid, ir        Supply connections and static drop                       pass    7 and 2 items
==============  =======================================================  ======  ===========================

The other checks of the run passed: lock, rebuilt, design, size, bench,
coverage, mutants, structure, placement, power, corners, constrained,
exceptions and goals. The checks frozen, levels, faults and record had
nothing to judge. The bench check measured 96 tap-chips a chip and a worst
ACK latency of 34 cycles, and the mutant check caught 27 of 30 mutants and
19 of 20 in control logic. In run 009's sign-off run ``rtl``, ``antenna``,
``slack`` and ``electrical`` failed and ``clocks`` was open.

The SDC that these checks read is the project's own, which sources the
sign-off command's procedures for the mean clock arrival. The stand-alone SDC,
the abstract LEF and the Liberty views were checked by the checks of ``make
views`` and by the comparison of section 7.1.

8.2 What was not checked
------------------------

The following were not checked in run 013's sign-off run, and figures that
rest on them are estimates.

* The kit's density rules, because the drc check reported that density was
  not checked.
* The inside of the SRAMs. drc and lvs take the kit's SRAMs as black boxes,
  compare their pins and check spacing and shorts to their metal only.
* SRAM timing and power beyond the kit's Liberty views. The kit holds slow
  (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C) views of
  both SRAMs. The fast view is at -55 C while the cells are at -40 C, and the
  power of each access is a scalar value with no slew or load table. The SRAM
  access, setup and hold figures, the SRAM power of section 2.1 and its share
  of the IR drop are therefore estimates.
* Timing in simulation. The gate-level runs use cells with no delay and the
  kit's behavioural SRAM models, and no simulation with back-annotated delays
  was run.
* Scan beyond shifting. equiv and rtl compare with ``scan_en`` low and leave
  the eight ``scan_out`` pins out, and the capture mode is neither
  constrained nor simulated.
* The crossings beyond structure. Data stability and pulse widths rest on the
  testbench, and the shift mode was not searched for crossings.
* Dynamic IR drop and current density. The ir check is static and judges no
  current density, and its feeds assume a chip grid of 200 um pitch
  (section 2.1).

9 Open Items
============

The block is signed off. Run 013's sign-off run ended SIGNOFF PASS, with 30
checks passed and ``frozen``, ``levels``, ``faults`` and ``record`` not
applicable. Run 012's sign-off run had ended SIGNOFF FAIL: ``electrical``
was open on 8 SRAM input pins over their slew limit at the slow corner and 1
at each of the typical and fast corners, which run 013's ``pins`` stage
buffered, and ``clocks`` failed on a pending row for the clock slew under
which nothing failed any more (89.98 ps against 150 ps), which was removed.
The items below stay open although no check fails on them.

The open items are listed below with their state at runs 009 and 012. Each
figure comes from the run's sign-off run unless a stage is named.

==========================  =============================================  =============================================
Item                        Run 009                                        Run 012
==========================  =============================================  =============================================
Setup, slow corner          -0.385 ns, 11 of 28,188 endpoints, -1.373 ns   Met, +0.360 ns, from ``u_harq.stream_qpsk``
                            in all, on the finger-state file's read        to the write enable of ``u_harq3``'s SRAM.
                            decode from ``u_lane0.s2_ctx[4]``. After the   After the ECO +0.159 ns by the flow's own
                            ECO -0.598 ns by the flow's own timing         timing
Hold                        -0.167 ns slow, -0.107 ns typical and          Met, +0.084 ns fast (``ant_data[9]`` into
                            -0.108 ns fast, on 12 or 13 endpoints. The     ``u_sample_in.data_q[9]``), +0.181 ns
                            five worst at each corner are scan inputs      typical and +0.315 ns slow
                            fed by flops of the decoder's gated RRI
                            bins (``u_harq.capture_i[9]``). After the
                            ECO +0.073 ns slow and +0.021 ns fast by
                            the flow's own timing
Slew and capacitance        26 pins over slew at the slow corner (worst    8 pins over slew at the slow corner, all
                            0.842 ns against 0.595 ns at an SRAM data      SRAM address or data inputs (worst 0.667 ns
                            input) and 2 at the typical corner. 7 pins     against 0.595 ns at
                            over capacitance at the slow corner (worst     ``u_window0.u_sram/B_ADDR[5]``). 1 pin at
                            377.6 fF against 300 fF) and 2 at the          the typical corner and 1 at the fast corner
                            typical corner. None at the fast corner        (``u_harq1.u_sram/A_DIN[19]``, 0.498 ns
                                                                           against 0.476 ns and 0.401 ns against
                                                                           0.380 ns). No pin over capacitance
Buffer at each port         Passes, 0 ports                                Passes, 0 ports
Antenna                     Passes, 0 nets                                 Passes, 0 nets
Clock slew, typical corner  239.36 ps at 1 of 13,742 clock pins            89.98 ps, 0 of 13,806 pins over 150 ps.
                            (``u_window1.rd_data[4]``)                     Its pending row fails the clocks check
RTL proof                   Passes, 13,925 of 13,925 registers             Passes, 13,989 of 13,989 registers
core_clk spread             1.659 ns after the ECO (flow's own),           1.014 ns after the ECO (flow's own),
                            1.750 ns with the late derate (section 3.2)    1.068 ns with the late derate (section 3.2)
Outline                     Frozen outline, die 2,038.08 x 3,262.14 um,    Frozen outline, 53.21% utilization, over
                            53.06% utilization                             the 53% of the project's own layout check
ECO rounds                  One round, 0 routing violations and 66         Three rounds, 0 routing violations and 36
                            electrical violations left (flow's own)        electrical violations left (flow's own).
                                                                           The third round routed 2 nets again
==========================  =============================================  =============================================

Run 013 differs from run 012 in these rows as follows. Its sign-off run
reads setup +0.356 ns and fast hold +0.082 ns, no pin over slew,
capacitance or fanout at any corner (worst slew 0.502 ns at
``u_harq4.u_sram/A_WEN`` against 0.5952 ns), a clock slew of 89.98 ps with
no pending row, and 53.22% utilization. The ``pins`` stage added 31 buffers
after the three ECO rounds and left 0 routing violations.

Mutants that no port-level test can expose are listed with the run table in
the runs folder. Four items follow from this document and are open as well:
the placement of the pass-through stages at their pins (section 6), the
early clock-to-output of the Liberty views, up to 0.218 ns under the model
(section 7.1), the figures of the mean clock arrival (section 3.2), and the
fast-corner slack of the views' timing check against the flow's final stage
(section 7). The chip grid's pitch of 200 um is an assumption of section
2.1. Every coordinate in this version was printed on run 012's final
database, which run 013 changes only by the 31 buffers beside the SRAM pins.

10 Release 1.1: Run 015
=======================

Release 1.1 hands over run 015's database, on the same RTL, constraints,
outline and pins as release 1.0. The flow shares tie cells, builds the
clock tree's leaves from ``sg13g2_buf_4``, keeps ECO rounds by their total
negative slack, and moves early port-register clock groups toward the
register mean in a new stage, ``portclk``. The views in the repository are
run 015's (commit ``deb6625``). This section gives every figure of the
sections above that run 015 changes; a table or figure not named here was
printed again on run 015's final database and is unchanged.

Run 015 was built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean clone: from synthesis to detailed routing at commit ``3c4d73c``, and
from the ECO on, in the same clone, at ``deb6625``. Its sign-off run at
``deb6625`` ended SIGNOFF PASS in both modes, with 29 checks passed and lock, frozen,
levels, faults and record not applicable, and the own checks passed. The tables below were printed by
``scripts/integration_figures.tcl``, ``scripts/plan_figures.tcl`` and
``make model-check`` of ``deb6625`` on its final database and views.

10.1 Unchanged
--------------

The outline (section 1.1), the pin tables and pin shapes (section 1.2),
the TopMetal1 straps (section 2), the power feed points (section 2.1) and
the places of the pass-through flops (section 6) are the same as printed
on run 012's database. The scan chains keep their flops and pins; the
buffers on them differ (section 10.4).

10.2 Power and IR drop
----------------------

The sign-off run analysed the drop as in section 2.1, with the same 432
feed points on each net. Both worst points lie on a clock buffer of the
``core_clk`` tree (``delaybuf_86_core_clk``), north of the window SRAMs.

===  ==========  =========  =========  ====================
Net  Worst (mV)  Worst (%)  Limit (%)  Worst at x, y (um)
===  ==========  =========  =========  ====================
VDD  1.42        0.118      3          739.44, 1798.77
VSS  0.991       0.083      3          739.44, 1795.89
===  ==========  =========  =========  ====================

The power of the same run, over the same workload run of 1,875,688 ns at
the typical corner with 100% annotation of 294,804 pins, is listed below.

=============  ==========  ==================
Group          Power (mW)  Release 1.0 (mW)
=============  ==========  ==================
Sequential     41.68       42.09
Combinational  6.91        7.01
Clock          35.56       52.68
SRAM macros    1.53        1.53
Total          85.68       103.30
=============  ==========  ==================

Of the total, 64.87 mW is internal, 20.78 mW switching and 0.03 mW leakage
power. The smaller clock leaves take 17 mW from the clock network.

10.3 Clocks
-----------

The insertion delays from each clock pin, measured as in section 3.2, are
listed below.

========  ======  ========  ======  =====  ========  =========  ========
Clock     Corner  Sinks     Derate  Pins   Min (ns)  Mean (ns)  Max (ns)
========  ======  ========  ======  =====  ========  =========  ========
core_clk  slow    register  late    13648  3.935     4.424      4.838
core_clk  slow    register  early   13648  3.482     3.926      4.303
core_clk  slow    sram      late    10     2.842     3.207      3.452
core_clk  slow    sram      early   10     2.530     2.853      3.072
ring_clk  slow    register  late    158    0.605     0.617      0.626
ring_clk  slow    register  early   158    0.525     0.535      0.543
core_clk  fast    register  late    13648  1.763     1.973      2.201
core_clk  fast    register  early   13648  1.545     1.736      1.941
core_clk  fast    sram      late    10     1.319     1.449      1.543
core_clk  fast    sram      early   10     1.167     1.279      1.362
ring_clk  fast    register  late    158    0.249     0.260      0.269
ring_clk  fast    register  early   158    0.213     0.221      0.229
========  ======  ========  ======  =====  ========  =========  ========

The core_clk registers arrive about 0.3 ns later at the slow corner and
0.13 ns later at the fast corner than in run 012, because the leaf buffers
are smaller. Their spread with the late derate is 0.903 ns at the slow
corner (run 012: 1.068 ns). The SRAM clock pins lead the register mean by
0.972 to 1.582 ns at the slow corner and 0.430 to 0.654 ns at the fast
corner, against the 0.84 and 0.35 ns that the SRAM input hold needs
(Reverse-Link Demodulator Specification, section 11.2).

The mean arrival that the port budgets count from, and the port register
farthest from it, are given by run 015's sign-off clocks check as below.

========  ========  =========  ==============  ========================
Clock     Corner    Mean (ns)  Port registers  Farthest from mean (ns)
========  ========  =========  ==============  ========================
core_clk  slow      4.177      467             0.289
core_clk  typical   2.668      467             0.195
core_clk  fast      1.856      467             0.144
ring_clk  slow      0.576      35              0.007
ring_clk  typical   0.365      35              0.007
ring_clk  fast      0.241      35              0.007
========  ========  =========  ==============  ========================

For balancing against the chip tree, the core_clk mean is 0.29 ns later at
the slow corner and 0.12 ns later at the fast corner than in release 1.0.
The worst clock slew is 84.01 ps at the typical corner.

The pass-through's two data stages hang on clock gates high in the tree.
On run 015's routed database their 256 flops arrived 0.78 and 0.72 ns
before the register mean at the slow corner, and the first sign-off run
failed the port-register check there (0.793 ns against 0.5 ns). The
``portclk`` stage put six ``sg13g2_buf_2`` ahead of the east gate's clock
pin and five ahead of the west gate's, which brought them to 0.19 and
0.23 ns before the mean by the flow's own timing.

10.4 Scan
---------

The chains keep their flops, clocks and pins (section 5). The buffers that
repair put on them are listed below.

=====  =====  ====================
Chain  Flops  Buffers on the chain
=====  =====  ====================
0      1949   94
1      1951   152
2      1949   83
3      1950   175
4      1949   264
5      1951   259
6      1949   111
7      158    4
=====  =====  ====================

The scan shift simulation of the own checks (``scripts/scan_shift_sim``)
passed through all eight chains on run 015's final database.

10.5 Pass-through slack
-----------------------

The slack of each part of the pass-through, printed as in section 6, is
listed below.

==================  ================  ===============  ================  ===============
Segment             Setup, slow (ns)  Hold, slow (ns)  Setup, fast (ns)  Hold, fast (ns)
==================  ================  ===============  ================  ===============
Pins to east stage  +1.564            +0.582           +3.215            +0.189
East to west stage  +6.493            +0.351           +8.059            +0.102
West stage to pins  +2.327            +0.804           +3.603            +0.267
==================  ================  ===============  ================  ===============

The later clock of both stages gives the inputs 0.3 ns more setup and the
outputs 0.6 ns less than in run 012. The scan inputs of the east stage's
flops, fed by flops of the decoder in the same chain, carry the block's
worst hold at the fast corner in the sign-off run (section 10.7).

10.6 Views
----------

The views of run 015 were built by ``make views`` on its final database,
and the checks of that target passed: the LEF of 2,038.08 x 3,262.14 um
with 488 pins, 27 straps of each supply and obstructions on Metal1 to
TopMetal1; the GDS's top cell of the same size; the power netlist, SPEF
and stand-alone SDC giving the project's own slack in both modes at both
corners (func setup +0.2942 ns slow, hold +0.0226 ns fast, the same as the
project's own timing); and 662 arcs for 486 signal ports in both Liberty
views.

``make model-check`` on run 015's views gave the rows below (model and
power netlist with its SPEF, both under the model's conditions, as in
section 7.1).

======  ========  ===================  ==============  ======  =======  ======
Corner  Clock     Check                Port            Model   Netlist  Diff
======  ========  ===================  ==============  ======  =======  ======
slow    core_clk  setup at input       ant_data[0]     -2.318  -2.318   0.000
slow    core_clk  hold at input        ant_data[0]     2.513   2.513    0.000
slow    core_clk  clock to output max  soft_valid      6.082   6.094    -0.012
slow    core_clk  clock to output min  soft_valid      6.082   5.862    +0.220
slow    ring_clk  setup at input       ring_in_valid   0.769   0.769    0.000
slow    ring_clk  hold at input        ring_in_valid   -0.523  -0.523   0.000
slow    ring_clk  clock to output max  ring_out_valid  0.942   0.955    -0.013
slow    ring_clk  clock to output min  ring_out_valid  0.942   0.923    +0.019
fast    core_clk  setup at input       ant_data[0]     -1.139  -1.139   0.000
fast    core_clk  hold at input        ant_data[0]     1.234   1.234    0.000
fast    core_clk  clock to output max  soft_valid      2.584   2.588    -0.004
fast    core_clk  clock to output min  soft_valid      2.584   2.482    +0.102
fast    ring_clk  setup at input       ring_in_valid   0.296   0.296    0.000
fast    ring_clk  hold at input        ring_in_valid   -0.200  -0.200   0.000
fast    ring_clk  clock to output max  ring_out_valid  0.402   0.407    -0.005
fast    ring_clk  clock to output min  ring_out_valid  0.402   0.391    +0.011
======  ========  ===================  ==============  ======  =======  ======

Setup and hold at the inputs agree, and the early clock-to-output lies
0.220 ns (slow) and 0.102 ns (fast) under the model, as in release 1.0.

10.7 Checks and open items
--------------------------

Run 015's sign-off run passed every check of section 8.1 with the item
counts given there, and additionally the port-register check at all three
corners (section 10.3). Its slack figures in the functional mode are listed
below; the shift mode gives the same hold figures.

========  ==========  =========  =================  ================
Corner    Setup (ns)  Hold (ns)  Output setup (ns)  Output hold (ns)
========  ==========  =========  =================  ================
Slow      0.427       0.260      2.286              0.416
Typical   2.383       0.136      3.108              0.231
Fast      3.245       0.070      3.585              0.116
========  ==========  =========  =================  ================

The worst setup endpoint is the H-ARQ write enable of section 9, and the
worst hold at every corner is a scan input of the pass-through's east
stage (``u_decoder.g_bins[2].drc_bin[286]`` to
``u_passthru.east_data[31]``). No pin is over a slew, capacitance or fanout
limit at any corner (worst slew 0.492 ns at the slow corner, at
``u_harq1.u_sram/A_DIN[13]``). What was not checked is as in section 8.2.

The open items of section 9 stand, with these figures for run 015: setup
+0.427 ns, fast hold +0.070 ns (+0.023 ns by the flow's own timing and the
views' timing check), the core_clk spread 0.903 ns with the late derate at
the slow corner, 52.13% utilization, which now passes the project's own
layout check, and three ECO rounds followed by 44 SRAM pins buffered by the
``pins`` stage and 11 clock buffers by the ``portclk`` stage.
