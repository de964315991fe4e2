.. ===========================================================================
.. 017_release_builds.rst    Two identical builds, a net name clash
.. ===========================================================================

==================================================
Run 017: Two Identical Builds and a Net Name Clash
==================================================

.. image:: 017_release_builds.png
   :width: 300
   :alt: Final database of the second pair of builds

*The final database of the builds of ``e7bd68c``: H-ARQ SRAMs on the east
edge, window SRAMs at the west edge, the east pass-through stage at the
bottom right beside its pins.*

Run 017 aimed at release 1.2 on the RTL, constraints, outline and pins of
release 1.1, with run 016's flow and three changes: clock gates copied for
every 3 registers within 80 um (5 within 150 um before), the pass-through
flops in rows over their pins' span with columns from the pin edge, and the
gate copies of a fenced stage kept inside its fence. Every build was made
in a clean clone with an empty build folder under ``/var/cache`` on one
machine of the project's kind (15 cores), two builds side by side with
``THREADS=8`` and ``make views``. The builds repeat exactly, but their
netlists cannot be signed off: the designed network names each buffer and
its output net alike. Release 1.2 is not made.

First pair of builds
--------------------

Two clean clones of ``8caae49`` (the first two changes) gave identical
stage outputs up to the detailed-routed database. Extracted before the ECO
the build read setup +0.372 ns, hold +0.119 ns slow and +0.052 ns fast,
and 372 register clock pins over the ECO's 0.150 ns at the slow corner
(3,817 in run 016's second trial). Of those, 201 were pass-through flops:
the tree's 86 copies of the two stages' gates stood outside the fences
(x = 95.52 to 103.68 um on the west side, whose fence ends at 95.16 um), up
to 104 um from their flops, because the legalizer keeps cells that are not
in a fence's group out of the fence. The ECO's clock-pin buffers for them
were legalized further still, and after its first round the west stage's
flops arrived 0.47 ns after the register mean::

    eco: core_clk   slow        13648      1.487      1.555      2.022      0.536
    2.022 u_passthru.txbus_out_data[70]$_DFF_P_/CLK eco1_clock_sink_buf12334603@157,816 < u_passthru.u_west_gate.u_icg_clone16@103,820

The build reached its final stage (setup +0.301 ns, hold +0.057 ns fast,
core_clk spread 0.536 ns) and was stopped while its views were built.

A second pair (``401c60d``) held the rest of each fence's depth beside the
rows (21.7 by 166.3 um) under a placement blockage through placement. Its
tree stage put the copies at the same places outside the fences with that
strip empty, which showed the cause, and it was stopped at global route.
``e7bd68c`` adds each copy of a fenced gate to the fence's group and keeps
the strip.

Builds of e7bd68c
-----------------

Two clean clones of ``e7bd68c`` ran ``make views THREADS=8`` side by side
from 10:33 to 12:20 (6,418 s to the final database). The sha256 of each
stage's output, first 12 digits:

=========  ==============  ==============  ========
Stage      Build A         Build B         Time (s)
=========  ==============  ==============  ========
synth      0f6c298cd124    0f6c298cd124    41
floorplan  4563e852b3ec    4563e852b3ec    9
scan       4a8487b13152    4a8487b13152    7
pdn        60460d31a486    60460d31a486    12
place      5038a00cf13b    5038a00cf13b    701
cts        dff6be61fcb6    dff6be61fcb6    221
grt        e96e18989145    e96e18989145    203
drt        5710d72017e6    5710d72017e6    1,784
eco        6deef9514e2a    6deef9514e2a    2,510
pins       4913a9a6a03b    4913a9a6a03b    714
portclk    4913a9a6a03b    4913a9a6a03b    199
final      421d628994a6    421d628994a6    94
=========  ==============  ==============  ========

The abstract LEF, both Liberty views and the netlist of the two builds are
equal byte for byte; the SPEF files differ only in their date line. Two
builds of one commit on this machine so give the same views. ``portclk``
logged ``portclk: 0 gates more than 0.35 ns early`` and ``portclk: nothing
to move`` and copied the database unchanged (the same sha256 as ``pins``).

The designed network
~~~~~~~~~~~~~~~~~~~~

The tree stage built 1,175 leaf buffers, 140 gates with 1,689 copies (1,829
gated leaf drivers, at least 1,649 derived in the specification, section
12.4), 445 bottom buffers (about 450 derived), 65 buffers and 72 repeaters
in three levels above them and a trunk of 2 repeaters. With the placement
estimates the registers arrived at 2.471 to 3.165 ns at the slow corner
(mean 2.750) and the SRAM pins led their mean by 0.908 to 1.039 ns. In
the first pair's global-route database the latest registers were H-ARQ
capture flops of ``u_harq1``, whose bottom buffer hangs 715 um north of its
lowest-level buffer, across an SRAM (the upper levels are split by count,
not by macros); the second pair's were not listed.

The pass-through flops stand at most 68.73 um from their pins (106.77 um
in run 016's second trial; aim 100 um), and the gate copies at most
73.02 um from their flops (104 um in the first pair). They were legalized
into the fence's margin beyond the rows, not into the strip beside them
(``u_passthru.u_west_gate.u_icg_clone4`` at y = 748.44 um for flops at
y = 782 to 790 um). The ECO started from 177 register clock pins over 0.150 ns at
the slow corner and put 64 clock-pin buffers in its first round.

The figures of the final database, by the flow's own timing and by
``scripts/check_layout_targets.tcl`` (``TARGET_STAGE=routed``, final
extraction), are listed below. Every timing figure of this section rests
on the SPEF files of the next section, which the flow's tools read with
1,001 or more node warnings; how far the clock arrivals are off was not
measured.

=====================================  =========================  ===================
Figure                                 Builds of ``e7bd68c``      Aim
=====================================  =========================  ===================
Setup, slow (flow's final stage)       +0.272 ns                  at least +0.30 ns
Hold, fast (flow's final stage)        +0.080 ns                  at least +0.05 ns
core_clk mean, slow, late derate       1.629 ns                   at most 3.0 ns
core_clk spread, slow, late derate     0.476 ns (1.561 to 2.037)  at most 0.5, aim 0.4
core_clk mean, fast, late derate       0.709 ns
SRAM lead, slow                        0.599 to 0.920 ns          0.84 ns needed
SRAM lead, fast                        0.271 to 0.401 ns          0.35 ns needed
Standard cells without fill            1,561,536 um2              
Utilization                            51.82%                     at most 53%
Pass-through flop farthest from pin    68.73 um                   at most 100 um
=====================================  =========================  ===================

The pass-through segments read as below (``scripts/integration_figures.tcl``
with ``CORNER=slow`` and ``CORNER=fast``). The east-to-west path crosses the
band in one cycle with 5.896 ns to spare at the slow corner.

==================  ================  ===============  ================  ===============
Segment             Setup, slow (ns)  Hold, slow (ns)  Setup, fast (ns)  Hold, fast (ns)
==================  ================  ===============  ================  ===============
Pins to east stage  +1.843            +0.767           +3.406            +0.273
East to west stage  +5.896            +1.437           +7.854            +0.500
West stage to pins  +3.057            +0.581           +3.832            +0.199
==================  ================  ===============  ================  ===============

Nets named like cells
---------------------

``make views`` failed in its timing check of the power netlist::

    Warning 1652: build/rld/views/rld_top_slow.spef line 426613, pin clktree_2_46:116 not found.
    VIEWS TIMING FAIL: build/rld/views/rld_top_slow.spef warns:

The designed network named each buffer and the net it drives alike
(``clkleaf_593`` and ``clkleaf_593``). In a SPEF an internal node of the net
(``clkleaf_593:10``) then reads as a pin of the cell, and OpenSTA drops it.
The flow's own reads of the same extraction in the ECO, ``pins``,
``portclk`` and final stages printed the warning 1,001 times each (the
logs hold no more) and went on. A sign-off run on build A (``signoff run signoff/rld.toml -j 8``, for
its figures only) stopped in ``rtl``, ``structure``, ``equiv`` and
``crossings``, because Yosys refuses the netlist::

    ERROR: Cannot add cell `\clkbottom_0' because a signal with the same name was already created

Of the checks that ran, ``slack`` passed
36 of 36 items with setup +0.261 ns at the slow corner and hold +0.084 ns
at the fast corner in the functional mode, against the flow's final stage
at +0.272 and +0.080 ns (within 0.011 ns), and ``clocks``,
``electrical``, ``sdc``, ``constrained`` and ``exceptions`` passed. Its
own extraction read with the same 1,001 warnings, and its timing report
lists 1,763 unannotated entries, so these figures too rest on incomplete
clock-net parasitics.

1,787 nets of the final database carry the name of a cell. ``d771f71``
names every net of the designed network with a ``_net`` suffix, and the
tree stage now stops on any net named like a cell (``check_net_names`` in
``flow/checks.tcl``; on build A's final database it fails with ``1787 nets
are named like cells``). The OpenROAD-side SPEF read of ``make views``
(``read_spef_checked``) did not stop, although its logs hold the 1,001
warnings: it looks for them in OpenSTA's redirected output, and OpenROAD
prints them through its logger. The OpenSTA-side timing check did stop.
That check of the views is open.

What was not done
-----------------

* No complete build of ``d771f71`` yet: a build of it was started in the
  working checkout's build folder and had not reached detailed routing when
  this record was written. Release 1.2, its sign-off run, ``signoff run
  --release``, the views and the rewritten integration notes and
  specification wait for it.
* No sign-off power figure for the designed network: the sign-off run above
  could not read the netlist.
* The flow's setup at its final stage (+0.272 ns) is under the +0.30 ns
  aimed at, on timing that the name clash affects; the ECO's setup margin
  is 0.15 ns.
* The SRAM lead, set on the placement estimates, came out 0.599 ns at the
  slow corner once extracted (0.84 ns derived in the specification, section
  11.2); hold at the SRAM inputs was met by the flow's own timing.
* The core_clk spread (0.476 ns) misses the 0.4 ns aim; the late registers
  are H-ARQ capture flops behind an upper-level link across an SRAM, and
  registers behind the ECO's clock-pin buffers.
