.. ===========================================================================
.. 003_region_tree_global_route.rst    Trial outline to global route
.. ===========================================================================

================================================
Run 003: Trial Outline, Clock Tree, Global Route
================================================

This pass continued run 002 on the trial outline (core 2,019.84 x 3,258.36 um)
through placement, clock trees and global route. Timing is at the
slow corner with 5% OCV and the specification's uncertainty, and hold at both
corners once the trees exist. Detailed routing starts from this global route,
and its figures, the GDS and the sign-off results belong to the next record.

Placement
---------

A first global route on the new outline overflowed at the west mouths of the
H-ARQ pin channels, where the read and write buses of both SRAMs of a pair
leave the channel and turn::

    Horizontal congestion, capacity:11 usage:19 overflow:8
    bbox = (1252.8000, 1389.6000) - (1260.0000, 1396.8000)
    srcs: ... ram_addr[41] ram_rdata[267] ram_rdata[312] ram_we[4] ...

The combiner's shared read multiplexer and write bus were placed in line with
the pins, so the buses ran upright over the strip. The H-ARQ datapath
(``u_harq``, 6,839 cells) is now held in an inclusive region 250 um wide along
the strip's west side, 30 um clear of the strip, where the buses turn at the
channel mouths. At 160 um the placer raised the region's density to 0.82, so
the width was set for the flow's 0.55.

Clock trees
-----------

Each clock gets its own tree in clusters of at most 8 sinks. The tree builder
left two buffers of the west pass-through stage driving 16 sinks each, beyond
the kit's fanout limit of 8 that binds clocks as well, so the stage splits
every clock net above the limit into groups of 8 behind new buffers.

The SRAM clock pins are taken off the tree while it is built. Afterwards each
SRAM gets its own buffer at its clock pin, fed from the highest ungated tree
net above its capture flops that arrives 1.0 ns plus one buffer delay ahead of
the register mean, and that has room under the fanout limit. The early
arrivals measured at the tree stage are listed below.

=========================  ==============  ==============
SRAM                       Slow (ns)       Fast (ns)
=========================  ==============  ==============
``u_harq0``, ``u_harq1``   0.906, 0.907    0.359, 0.359
``u_harq2``, ``u_harq3``   0.931, 0.934    0.379, 0.382
``u_harq4``, ``u_harq5``   1.027, 1.028    0.442, 0.442
``u_window0``, ``u_window1``  1.000, 0.999  0.441, 0.440
=========================  ==============  ==============

Every SRAM is above the 0.84 ns that the A_DIN hold needs at the slow corner
and the 0.35 ns at the fast corner. The fast-corner margin of the upper two
H-ARQ SRAMs (9 ps) is thin, and hold repair covers it.

Global route
------------

The layer adjustments of run 001 (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
left 859 overflows after three congestion rounds, at the channel mouths and
in upright lines across the window SRAMs. With 0.65, 0.3 and 0.05 they fell to
66 after thirty rounds, all at the middle channel's mouth, and with 0.5, 0.15
and 0.05 to one tile::

    Vertical congestion, capacity:8 usage:9 overflow:1
    bbox = (1252.8000, 2152.8000) - (1260.0000, 2160.0000)
    srcs: ... ram_addr[24] ram_rdata[131] ram_rdata[157] ram_rdata[183] ...

With the 30 um gap between the region and the strip the route has no
overflow, and it takes about two minutes instead of thirteen. Before repair,
the worst setup paths at global route are the lanes' S3 to S4 pilot update through the
finger-state file's read port and forwarding (29 to 32 levels)::

    -0.473  29  u_lane0.s3_ctx[4]$_DFF_PN0_/CLK -> u_lane0.s4_sum_i[2]$_DFF_PN0_/D
    -0.289  32  u_lane1.s3_ctx[2]$_DFF_PN0_/CLK -> u_lane1.s4_sum_q[2]$_DFF_PN0_/D

Antenna repair with jumpers rerouted 26,525 nets in one round and had not
ended after 13 minutes, so it inserts diodes only. In the final stage run it
found 502, 28 and 9 violations in three rounds, and check_antennas still
reports 5 nets (8 pins) for the routed layout to settle.

Repair at global route
----------------------

The stage repairs setup and hold with global-route parasitics at both
corners, inside an incremental route, and then inserts the antenna diodes.
Run after the diodes, the repair stopped at once with
``[ERROR EST-0104] inconsistent parasitics state``, so it now runs ahead of
them. The setup repair inserted 2 buffers and resized 5 cells, and the hold
repair inserted 217 buffers::

    grt-route:  corner slow  setup WNS  -0.874 ns, TNS  -16.146 ns, hold WNS  0.050 ns
    grt-repair: corner slow  setup WNS  -0.011 ns, TNS   -0.011 ns, hold WNS  0.193 ns
    grt-repair: corner fast  setup WNS   3.177 ns, TNS    0.000 ns, hold WNS  0.008 ns

Figures
-------

The figures of the pass are listed below, with global-route wire estimates in
the last column, after the repair and the diodes.

=============================  ==============  ==============  ==============
Figure                         Placement       Clock tree      Global route
=============================  ==============  ==============  ==============
Standard cells                 79,649          84,171          85,977
Cell area (mm2)                1.422           1.592           1.604
Utilization                    48.6%           51.2%           51.4%
Setup WNS, slow (ns)           +0.988          +0.953          +0.002
Setup TNS, slow (ns)           0               0               0
Hold WNS, slow (ns)            ideal clocks    +0.191          +0.193
Hold WNS, fast (ns)            ideal clocks    +0.047          +0.005
core_clk insertion, slow (ns)                  3.039           3.164
core_clk skew, slow / fast                     0.537 / 0.226   0.583 / 0.320
ring_clk insertion, slow (ns)                  0.516           0.534
Overflow                                                       0
Stage time (s)                 516             308             502
=============================  ==============  ==============  ==============

The placed design at global route is shown in
``003_region_tree_global_route.png``, with the region and its gap west of the
strip.

Not checked in this record: detailed routing, fill, GDS, extraction and
every sign-off check on the layout; the shift mode's setup in
the flow (its hold paths are repaired by freeing the scan enable); the core
clock skew of 0.54 ns at the slow corner, which comes from the decoder's gated
bins (early) and the finger-state file's branches (late), has not been
balanced.
