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

These notes describe run 020, a build of commit ``5ea78a1`` from an empty
build folder with ``make views THREADS=8``, and the sign-off run of that
build. A figure is the flow's own unless the sign-off run is named. The
tables taken from the database were printed by
``scripts/integration_figures.tcl`` on the build's final database, with the
final stage's extraction where a corner is named, and the model comparison
by ``make model-check`` on the build's views. The runs that led to this
build are recorded in the runs folder, not here.

1.1 Outline
-----------

The outline is given below, with the origin at the die's lower left corner.

====  ==========  ===========  ===============
Area  Width (um)  Height (um)  Lower left (um)
====  ==========  ===========  ===============
Die   2038.08     3262.14      0.00, 0.00
Core  1997.76     3224.34      20.16, 18.90
====  ==========  ===========  ===============

This is the outline frozen with the RTL, a 1.6:1 rectangle with its long
side north-south. The build fills it to 51.81%, standard cells and
SRAMs over the core, by ``scripts/check_layout_targets.tcl`` of the
project's own checks on the final database (at most 53%). The tables of
sections 1.2, 2, 5 and 6 are printed by the command below. With
``CORNER=slow`` or ``CORNER=fast`` it prints instead the clock table of
section 3.2 and the pass-through slack of section 6 for that corner.

::

    INPUT_DB=build/rld/final/rld_top.odb openroad -no_init -no_splash -exit \
        scripts/integration_figures.tcl

The block uses Metal1 to TopMetal1. TopMetal2 over the block is left to the
chip's power grid. The abstract LEF has obstructions on Metal1 to TopMetal1
and no shape above TopMetal1.

1.2 Pins
--------

Every signal pin lies on the die edge, on Metal3 on the west and east edges
and on Metal4 on the north and south edges. The pin shapes are listed below.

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
pass-through bus leaves here, as listed below.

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
listed below.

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
ports, listed below. They lie west of the H-ARQ SRAM strip, which is flush
with the north-east corner of the core and starts at x = 1,233.44 um.

======================  ===  ====  ======  =================  ==========  =============
Port                    Dir  Pins  Layer   Position (um)      Pitch (um)  Bit 0 at (um)
======================  ===  ====  ======  =================  ==========  =============
``mac_cmd_ready``       out  1     Metal4  927.84             -           -
``mac_cmd_valid``       in   1     Metal4  929.28             -           -
``mac_res_ready``       in   1     Metal4  930.72             -           -
``mac_res_valid``       out  1     Metal4  932.16             -           -
``mac_cmd_data[31:0]``  in   32    Metal4  933.60 to 978.24   1.44        978.24
``mac_res_data[31:0]``  out  32    Metal4  979.68 to 1024.32  1.44        1024.32
======================  ===  ====  ======  =================  ==========  =============

The south edge faces the register ring. It also holds the clocks, resets and
test pins, listed below. The scan pins are spread along the edge, one
``scan_in`` and ``scan_out`` pair near the flops of each chain, and their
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
the next, cross both and are the block's supply pins. They are listed below.

===  =========  ======  ==========  ============  ===========  ==========  ================
Net  Layer      Straps  Width (um)  First x (um)  Last x (um)  Pitch (um)  y extent (um)
===  =========  ======  ==========  ============  ===========  ==========  ================
VDD  TopMetal1  27      4.00        48.16         2013.76      75.60       18.68 to 3243.87
VSS  TopMetal1  27      4.00        40.16         2005.76      75.60       18.27 to 3243.46
===  =========  ======  ==========  ============  ===========  ==========  ================

The straps run the full core height, so a horizontal TopMetal2 strap of the
chip's grid placed anywhere over the core crosses all 54 of them and connects
to each strap of its own net through TopVia2 at the crossing.

2.1 Static IR drop and power
----------------------------

The block's share of the static IR drop is 3% of the supply on each of VDD
and VSS, counted from its TopMetal1 pins to the cells. The drop of the chip's
grid down to those pins adds to it, so the chip's own budget must leave room
for the block's 3% on each rail.

The sign-off run analysed the drop at the typical corner (1.20 V) with the
power of the functional workload run of the testbench on the final netlist
and extracted parasitics. Each net is fed only where the chip's TopMetal2
straps are assumed to cross the block's TopMetal1 straps of the same net.
The assumed chip grid runs east-west with one VDD and one VSS strap every
200 um, VDD at y = 50 + 200k um and VSS at y = 150 + 200k um from the die's
lower edge. The feed points are written by ``scripts/power_feeds.tcl`` from
the database into ``signoff/power_feeds.toml``: 432 points on each net,
where 16 chip straps of the net cross its 27 TopMetal1 straps (VDD at y =
50 to 3,050 um, VSS at y = 150 to 3,150 um). A chip grid with a wider pitch
than 200 um needs the analysis again. The results of the ir check are
listed below.

===  ================  =================  =========  ============================
Net  Worst (mV)        Worst (%)          Limit (%)  Worst at x, y (um)
===  ================  =================  =========  ============================
VDD  0.65              0.054              3          714.22, 1610.77
VSS  0.63              0.052              3          1217.04, 1727.85
===  ================  =================  =========  ============================

The worst point of VDD lies at ``wire30854``, a repair buffer, and that of
VSS at ``clksram_3_rep_3``, a repeater of the SRAM clock branches.

The power of the same analysis is listed below by group. It covers the
workload run at the typical corner, without glitch power.

=============  ================
Group          Power (mW)
=============  ================
Sequential     19.39
Combinational  7.15
Clock          31.25
SRAM macros    1.53
Total          59.31
=============  ================

The workload run lasts 1,875,688 ns, with 100% of 277,522 pins annotated.
Of the total, 40.20 mW is internal, 19.09 mW switching and 0.02 mW leakage
power. The SRAM figure rests on the kit's scalar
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

3.2 The core_clk network
------------------------

``core_clk`` is a network of the flow's own design (Reverse-Link Demodulator
Specification, section 12.4): every register reaches the ``clk`` pin through
the same number of cells, a root buffer at the pin, a trunk, a top buffer,
upper levels, a bottom buffer and a leaf driver, which is either a clock
buffer over up to 8 ungated registers or a copy of the register's clock gate
over up to 3 of its registers. The SRAM clock pins have branches of their
own from the root. The tree stage made 541 leaf buffers (sg13g2_buf_4) over
the ungated registers, 4,394 gated leaf drivers (327 clock gates and 4,067
copies) and 652 bottom buffers (sg13g2_buf_8). Above them stand the top
buffer and three levels, 99 buffers and 98 repeaters (sg13g2_buf_16) in all,
with one repeater on every link. The trunk holds a root buffer, two
repeaters and one sg13g2_buf_8 pad ahead of the top buffer, and the four
SRAM branches hold 12 repeaters, 4 drivers and 11 pads. No cell stands below
a leaf driver. The ECO resizes a leaf buffer whose register clock pins read
over 0.150 ns of slew at the slow corner, and leaves a clock gate's net as
it is because the gate has one size. In this build it resized none, and the
gates' nets left over the limit are given in section 9. ``ring_clk``, whose
registers sit together in the ring node, has a tree of the tree builder's.

3.3 Insertion delay
-------------------

The budgets of the data ports count from the mean arrival of the port's clock
at the block's registers, at every corner. For a port timed against a
neighbour's registers, the chip's tree must therefore reach the ``clk`` pin
earlier than the neighbour's registers by the block's mean insertion delay at
each corner, at both the slow and the fast corner.

The insertion delays from each clock pin are listed below, each corner in
an OpenROAD run of its own (``CORNER=slow`` and ``CORNER=fast``), under the
functional constraints. Late arrivals carry the 5% late derate and early
ones the 5% early derate. The SRAM rows hold the clock pins of the six
single-port and the two dual-port SRAMs.

========  ======  ========  ======  =====  ========  =========  ========
Clock     Corner  Sinks     Derate  Pins   Min (ns)  Mean (ns)  Max (ns)
========  ======  ========  ======  =====  ========  =========  ========
core_clk  slow    register  late    13648  2.085     2.466      2.794
core_clk  slow    register  early   13648  1.886     2.231      2.528
core_clk  slow    sram      late    10     1.295     1.446      1.533
core_clk  slow    sram      early   10     1.171     1.308      1.387
ring_clk  slow    register  late    190    0.588     0.604      0.616
ring_clk  slow    register  early   190    0.532     0.547      0.558
core_clk  fast    register  late    13648  0.938     1.103      1.258
core_clk  fast    register  early   13648  0.849     0.998      1.138
core_clk  fast    sram      late    10     0.621     0.672      0.703
core_clk  fast    sram      early   10     0.562     0.608      0.636
ring_clk  fast    register  late    190    0.236     0.252      0.264
ring_clk  fast    register  early   190    0.214     0.228      0.239
========  ======  ========  ======  =====  ========  =========  ========

At the slow corner with the late derate the ``core_clk`` registers arrive
from 2.085 to 2.794 ns (mean 2.466 ns). The SRAM clock pins lead that mean
by 0.933 to 1.171 ns at the slow corner and by 0.400 to 0.482 ns at the
fast corner (late derate on both sides). The H-ARQ pair ``u_harq4`` and
``u_harq5``, whose clock pins arrive latest, leads by the least at both
corners, which is more than the 0.84 and 0.35 ns that the SRAM input hold
needs (Reverse-Link Demodulator Specification, section 11.2).

The port budgets count from the mean arrival that the sign-off command's
procedures find. The sign-off clocks check gives it below, with the port
register farthest from it.

============  =======  ================  ==============  =======================  ==========
Clock         Corner   Mean (ns)         Port registers  Farthest from mean (ns)  Limit (ns)
============  =======  ================  ==============  =======================  ==========
``core_clk``  Slow     2.348             467             0.311                    0.5
``core_clk``  Typical  1.518             467             0.201                    0.5
``core_clk``  Fast     1.051             467             0.137                    0.5
``ring_clk``  Slow     0.575             35              0.011                    1.5
``ring_clk``  Typical  0.364             35              0.009                    1.5
``ring_clk``  Fast     0.240             35              0.009                    1.5
============  =======  ================  ==============  =======================  ==========

The farthest ``core_clk`` port register is
``u_regs.lc_init[71]``, early at every corner. The worst clock slew is
121.33 ps at the typical corner (at most 150 ps), at
``u_scheduler.position[239]``.
The mean here carries no derate, so it lies below the late-derated mean of
the table above.

The SRAM clock pins are given an early arrival on purpose, which covers the
hold requirement of the SRAM inputs (Reverse-Link Demodulator Specification,
section 11.2). They do not affect the ports.

3.4 Ring clock crossing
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
asynchronous. The sign-off crossings check passed (111
crossings, 8 of 8 items). It checks structure only, and the stability of
the held words rests on the testbench.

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
least one full period of their clocks while the clocks run. ``rst_n`` is
released only after ``ring_rst_n`` has been low for at least three
``ring_clk`` edges, because the ring node runs from its power-up state until
its reset acts. The first ``ant_strobe`` sampled at edge ``E+3`` of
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
From edge ``A+2`` of the core reset ``mac_res_valid``, ``mac_cmd_ready`` and
``soft_valid`` are low and ``ant_strobe`` is ignored. The pass-through has no
reset and passes every word through either reset (section 6).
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

The eight chains are listed below. The script follows each chain from
``scan_in`` to ``scan_out`` through the scan inputs and the buffers that
repair put on the way. The positions are the x of the pins on the south
edge.

=====  =========  =====  ====================  ==============  ===============
Chain  Clock pin  Flops  Buffers on the chain  scan_in x (um)  scan_out x (um)
=====  =========  =====  ====================  ==============  ===============
0      clk        1949   44                    174.72          176.16
1      clk        1951   47                    459.84          461.28
2      clk        1949   56                    744.96          746.40
3      clk        1950   42                    1064.64         1066.08
4      clk        1950   49                    1290.72         1292.16
5      clk        1950   34                    1575.84         1577.28
6      clk        1949   43                    1860.96         1862.40
7      ring_clk   190    3                     714.72          716.16
=====  =========  =====  ====================  ==============  ===============

The chains hold 13,838 flops. The scan shift simulation of the project's own
checks (``scripts/scan_shift_sim``) shifted through all eight chains on the
final database and passed. A load of the longest chain takes
1,951 shift cycles. No chain ends on the first stage of a synchronizer. The
SRAMs are not in the chains, and their BIST pins are tied off.

Only the ``func`` and ``shift`` modes are constrained. A capture cycle, with
``scan_en`` low and ``test_mode`` high, is not timed as a mode of its own, and
no ATPG pattern set or fault coverage figure exists for this build.

6 Pass-Through Bus
==================

``txbus_out_data`` and ``txbus_out_valid`` equal ``txbus_in_data`` and
``txbus_in_valid`` delayed by exactly two ``core_clk`` cycles. A word present
on the east pins in cycle ``n`` is present on the west pins in cycle ``n+2``.
Both data stages are clocked through clock gates enabled by their valid, so
while ``txbus_out_valid`` is low ``txbus_out_data`` holds the last word that
passed with valid high. The pins are summarized below.

=============================  ====  ==================  ==========
Pins                           Edge  Position y (um)     Budget (ns)
=============================  ====  ==================  ==========
``txbus_in_data[127:0]``       East  292.74 to 452.76    4.6
``txbus_in_valid``             East  454.02              4.6
``txbus_out_data[127:0]``      West  758.94 to 918.96    4.6
``txbus_out_valid``            West  920.22              4.6
=============================  ====  ==================  ==========

The first stage stands at the east pins and the second at the west pins,
each in a fence at its pins, in rows over its pins' span with each flop
about level with its pin, and each stage's clock gate and its copies beside
its flops. The flops are listed below (lower left corners of the cells),
and then against their pins: the distance from each flop to its pin
(Manhattan, cell centre to pin centre) and the longest routed wire from a
stage's flop to its pin, through the buffers on the way.

==========  =====  ==================  ================
Stage       Flops  x (um)              y (um)
==========  =====  ==================  ================
East data   128    1964.64 to 2000.64  287.28 to 446.04
East valid  1      2000.16             446.04
West data   128    20.16 to 57.12      733.32 to 914.76
West valid  1      55.68               914.76
==========  =====  ==================  ================

==========  =====  ==========================  ===================================
Stage       Flops  Farthest from its pin (um)  Longest routed wire to its pin (um)
==========  =====  ==========================  ===================================
East data   128    68.01                       277.42
East valid  1      35.01                       711.72
West data   128    68.73                       291.34
West valid  1      67.29                       218.18
==========  =====  ==========================  ===================================

Each flop stands at most 68.73 um from its pin, against 100 um aimed at.

The worst slack of each part of the pass-through is listed below, at each
corner with the final stage's extraction and the functional constraints.
The stage-to-stage path crosses the south band in one cycle.

==================  ================  ===============  ================  ===============
Segment             Setup, slow (ns)  Hold, slow (ns)  Setup, fast (ns)  Hold, fast (ns)
==================  ================  ===============  ================  ===============
Pins to east stage  +2.013            +0.989           +3.451            +0.359
East to west stage  +6.171            +1.075           +7.952            +0.315
West stage to pins  +3.043            +0.579           +3.838            +0.190
==================  ================  ===============  ================  ===============

The pass-through flops, valid and data, have no reset. Every word passes at
exactly two cycles whatever the state of ``rst_n``, ``ring_rst_n`` and the
core's reset, and no word is dropped. After power-up ``txbus_out_valid`` is
unknown until the second ``clk`` edge, after which it follows
``txbus_in_valid`` of two cycles before, and ``txbus_out_data`` is unknown
until the first word has passed. The flops are on the scan chains, so in
shift the bus carries chain data and no valid traffic (Reverse-Link
Demodulator Interface, section 8). The testbench compares both outputs with a
two-stage model in every functional cycle from the end of the power-up reset,
core resets included, and several runs, ``passthru`` among them, drive random
words on the bus.

7 Views
=======

The views below are handed to chip integration. ``make views`` builds them
from the build's final database, and the abstract LEF and both Liberty views
are committed in ``views/`` (see section 9).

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

The checks of ``make views`` passed on the build's views. Their results are
listed below as the checks' logs give them.

::

    views physical: 2038.08 x 3262.14 um, 488 pins, straps VDD 27, VSS 27, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    views physical: logical netlist 76503 instances, power netlist 77552
    views gds: build/rld/views/rld_top.gds, top cell rld_top, 2038.08 x 3262.14 um, 75 placed cells
    views timing: build/rld/views/rld_top_func.sdc, 1467 commands
    views timing: slow max WNS   0.4882 ns (project   0.4882), TNS     0.0000 ns (project     0.0000)
    views timing: slow min WNS   0.2067 ns (project   0.2067), TNS     0.0000 ns (project     0.0000)
    views timing: fast max WNS   3.2997 ns (project   3.2997), TNS     0.0000 ns (project     0.0000)
    views timing: fast min WNS   0.0300 ns (project   0.0300), TNS     0.0000 ns (project     0.0000)
    views timing: build/rld/views/rld_top_shift.sdc, 1465 commands
    views timing: slow max WNS   7.2308 ns (project   7.2308), TNS     0.0000 ns (project     0.0000)
    views timing: slow min WNS   0.2067 ns (project   0.2067), TNS     0.0000 ns (project     0.0000)
    views timing: fast max WNS   8.4651 ns (project   8.4651), TNS     0.0000 ns (project     0.0000)
    views timing: fast min WNS   0.0300 ns (project   0.0300), TNS     0.0000 ns (project     0.0000)
    views timing: build/rld/views/rld_top_slow.lib, 662 arcs found for 486 ports
    views timing: build/rld/views/rld_top_fast.lib, 662 arcs found for 486 ports

Each check ended with its PASS line (``VIEWS PHYSICAL PASS``, ``VIEWS GDS PASS``, ``VIEWS TIMING PASS`` for both modes on the power netlist with its SPEF and on the logical netlist with the two Liberty views). The timing check's own figures equal the project's timing of the same netlist to 0.1 ps.

7.1 Liberty against the netlist
-------------------------------

The timing models were compared with the block's own timing on one port
path of each kind by ``scripts/compare_models.tcl``, the script of ``make
model-check``, with both sides under the model's conditions: no port budget,
derate or uncertainty, ideal drivers and a 15 fF output load. The difference
is the model minus the power netlist with its SPEF.

======  ========  ====================  ==================  ==========  =========  ===============
Corner  Clock     Check                 Port                Model (ns)  Flat (ns)  Difference (ns)
======  ========  ====================  ==================  ==========  =========  ===============
Slow    core_clk  setup at input        ``ant_data[0]``     -1.320      -1.320     -0.000
Slow    core_clk  hold at input         ``ant_data[0]``     1.429       1.429      -0.000
Slow    core_clk  clock to output, max  ``soft_valid``      4.437       4.450      -0.012
Slow    core_clk  clock to output, min  ``soft_valid``      4.437       4.294      +0.144
Slow    ring_clk  setup at input        ``ring_in_valid``   0.734       0.734      +0.000
Slow    ring_clk  hold at input         ``ring_in_valid``   -0.532      -0.532     -0.000
Slow    ring_clk  clock to output, max  ``ring_out_valid``  0.936       0.968      -0.031
Slow    ring_clk  clock to output, min  ``ring_out_valid``  0.936       0.956      -0.020
Fast    core_clk  setup at input        ``ant_data[0]``     -0.680      -0.680     -0.000
Fast    core_clk  hold at input         ``ant_data[0]``     0.717       0.717      -0.000
Fast    core_clk  clock to output, max  ``soft_valid``      1.842       1.847      -0.004
Fast    core_clk  clock to output, min  ``soft_valid``      1.842       1.793      +0.049
Fast    ring_clk  setup at input        ``ring_in_valid``   0.279       0.279      +0.000
Fast    ring_clk  hold at input         ``ring_in_valid``   -0.203      -0.203     +0.000
Fast    ring_clk  clock to output, max  ``ring_out_valid``  0.402       0.412      -0.010
Fast    ring_clk  clock to output, min  ``ring_out_valid``  0.402       0.409      -0.007
======  ========  ====================  ==================  ==========  =========  ===============

The setup and hold arcs at the inputs agree to the picosecond. The
clock-to-output arcs agree within 0.031 ns on the maximum. A model holds one
arc for both, so its minimum reads the maximum and lies 0.144 ns (slow) and
0.049 ns (fast) above the flat minimum of ``soft_valid``, which is
pessimistic for hold at the chip.

The models carry no derate or uncertainty, and VDD and VSS appear in the
models as plain input pins of no capacitance, not as power pins. The output
arcs count the output pin's own capacitance in the load, so a chip tool that
leaves it out reads them low.

8 Checks
========

8.1 What was checked
--------------------

The sign-off run checked the final database, GDS and netlists in both modes
and ended **SIGNOFF PASS** in the ``func`` and ``shift`` modes,
with 29 checks passed and lock, frozen, levels, faults and record not
applicable (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone at ``1ad3d4c``). The checks that bear on the views are listed below with their
results. A status is the check's own.

===============  =========================
Check            Result
===============  =========================
``rebuilt``      pass, 3 of 3           
``macros``       pass, 11 of 11           
``routing``      pass, 6 of 6           
``antenna``      pass, 1 of 1           
``drc``          pass, 3 of 3           
``lvs``          pass, 11 of 11           
``slack``        pass, 36 of 36           
``electrical``   pass, 19 of 19           
``clocks``       pass, 16 of 16           
``parasitics``   pass, 3 of 3           
``corners``      pass, 12 of 12           
``sdc``          pass, 21 of 21           
``constrained``  pass, 19 of 19           
``exceptions``   pass, 3 of 3           
``ir``           pass, 2 of 2           
``power``        pass, 4 of 4           
``equiv``        pass, 6 of 6           
``rtl``          pass, 6 of 6           
``gatesim``      pass, 24 of 24           
===============  =========================

``rebuilt`` compared the committed abstract LEF and both Liberty views with
the ones that the sign-off build made again from an empty build folder
(all three equal). ``slack`` read setup +0.488 ns at
the slow corner and hold +0.031 ns at the fast corner in both
modes, on the input path from ``ant_data[5]`` to ``u_sample_in``. The flow's
final stage reads setup +0.488 ns at the slow corner and hold +0.087 ns at
the fast corner. The difference on this input path was not traced.

The SDC that these checks read is the project's own, which sources the
sign-off command's procedures for the mean clock arrival. The stand-alone SDC,
the abstract LEF and the Liberty views were checked by the checks of ``make
views`` and by the comparison of section 7.1.

8.2 What was not checked
------------------------

The following were not checked in the sign-off run, and figures that rest on
them are estimates.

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

The items below are open for this build. None changes a port budget or a
view of section 7.

* Clock power. The clock network's power in the sign-off power check
  (section 2.1) is over the aim of at most 26.7 mW.
* Clock spread. The ``core_clk`` registers spread over 0.710 ns at the slow
  corner with the late derate (section 3.3), against at most 0.5 ns aimed
  at, so ``scripts/check_layout_targets.tcl`` fails on the spread. The
  latest are lane pipeline flops of ``u_lane0`` and ``u_lane1`` at
  2.794 ns, and the earliest long-code flops of ``u_code_gen`` at
  2.085 ns. The port registers' distance from the mean, against the 0.5 ns
  that the port budgets allow, is given in section 3.3.
* SRAM input slew. After the ``pins`` stage two SRAM inputs,
  ``u_harq4.u_sram/A_DIN[11]`` and ``u_harq5.u_sram/A_DIN[11]``, read
  0.513 ns of slew at the slow corner, over the 0.50 ns that the flow aims
  at and under the 0.5952 ns of the SRAM's Liberty view.
* Clock pin slew. 1,345 register clock pins on 457 nets driven by clock
  gates and gate copies read over 0.150 ns of slew at the slow corner after
  the ECO, up to 0.199 ns (section 3.2). The gate has one size, so the ECO
  leaves these nets as they are. The sign-off limit is 150 ps at the
  typical corner (section 3.3).
* Committed timing models. The Liberty views in ``views/`` differ from the
  ones that ``make views`` builds for this build, while the abstract LEF is
  equal. The build's Liberty views must be committed before hand-off.
* Density. The kit's density rules were not run (section 8.2), so a
  chip-level fill and density check must cover the block.
