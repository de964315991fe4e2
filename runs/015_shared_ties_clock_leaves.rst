.. ===========================================================================
.. 015_shared_ties_clock_leaves.rst    Shared ties and smaller clock leaves
.. ===========================================================================

=========================================
Run 015: Shared Ties and Clock Leaves
=========================================

Run 015 is the first pass after release 1.0 on the same RTL, constraints
and outline. It aims at the one own check that the release misses: the
routed utilization of 53.22% against the 53% of the outline. Its flow is
that of commit ``09a6b70`` up to detailed routing and of ``68a5960`` from
the ECO on.

Cause
-----

``scripts/area_by_kind.tcl`` on run 014's global-route database (the
clean rebuild of release 1.0, whose stages equal run 012's) shows where
the standard-cell area goes::

    Kind                          Cells   Area (um2)   Share
    buffer:clock_tree              3786       158887   9.65%
    buffer:hold                    1458        23809   1.45%
    buffer:placement_repair        8692        70072   4.26%
    flop                          13806       877362  53.28%
    logic                         46065       418678  25.43%
    tie                            2585        18761   1.14%
    utilization 53.14% of a 6441457 um2 core

Two kinds stand out against the 14,000 um2 that the release is over:

- The tree builder took the root buffer, ``sg13g2_buf_16`` (45.4 um2),
  for all 1,663 leaf buffers, each of which drives at most 8 clock pins
  within 60 um (75,400 um2 in all).
- Synthesis gives every constant pin a tie cell of its own: 2,585 ties
  with one load each, on the reset pins of the 801 flops without a reset
  and on the SRAMs' unused pins among others.

Fix
---

- ``flow/cts.tcl`` gives the tree builder ``sg13g2_buf_4`` (14.5 um2) as
  its sink clustering buffer. The root and the tree above the leaves keep
  ``sg13g2_buf_16``.
- ``flow/tie_share.tcl``, after the scan chains are stitched in the
  placement stage, merges the ties of one kind within a 60 um tile onto
  one cell, up to the fanout limit of 8. The farthest load of a kept tie is
  109 um away (Manhattan, measured on run 014's placement). The tie nets
  carry no transitions, so their length costs only routing.

Results to global route
-----------------------

The figures are the flow's own, at the slow corner with the scaled
estimates (hold at the fast corner). Both columns come from clean clones
built by ``make signoff THREADS=8``: run 014 at ``eabfa15`` and run 015 at
``3c4d73c``.

=======================  ====================  ====================
Stage                    Run 014 (release)     Run 015
=======================  ====================  ====================
Ties after placement     2,585                 489
Placement                1,456,747 um2, 50.2%  1,441,535 um2, 50.0%
Tree, repaired           +0.008 ns, hold       +0.036 ns, hold
                         +0.071 ns             +0.065 ns
Tree insertion (slow)    4.131 ns mean,        4.409 ns mean,
                         0.928 ns spread       0.945 ns spread
Global route             0 overflow            0 congested tiles
Routed, after repair     -0.510 ns, hold       -0.404 ns, hold
                         -0.034 ns             -0.074 ns
Cell area, utilization   1,646,693 um2, 53.1%  1,576,383 um2, 52.0%
=======================  ====================  ====================

The smaller leaves add 0.28 ns of insertion delay at the slow corner and
leave the spread as it was. Setup at global route is better than the
release's, and the hold miss is the ECO's to repair.

A trial of the same flow in a working build folder, from which the views of
``3c4d73c`` were made, gave the same figures up to the tree and different
ones from global route on (-0.415 ns and hold -0.020 ns at global route,
1,576,441 um2). The cause was not traced; the trial's database is gone with
the machine that held it, and nothing in this record rests on it but this
paragraph.

Detailed route
--------------

Detailed routing took 2,267 s and ended with no violation. 74 nets broke
the antenna rule after routing, and three repair rounds left none (15,
3, 0). The extraction read::

    eco-routed: corner slow  setup WNS   0.064 ns, TNS     0.000 ns, hold WNS   0.043 ns, TNS     0.000 ns
    eco-routed: corner fast  setup WNS   2.989 ns, TNS     0.000 ns, hold WNS  -0.056 ns, TNS    -0.198 ns
    eco-routed: setup WNS at global route -0.404 ns, now 0.064 ns
    eco: electrical violations 779

The routed design reads 0.468 ns better than global route at the slow
corner, against 0.420 ns in run 014.

ECO, first attempt
------------------

With the ECO of ``3c4d73c``, the first round buffered 217 nets for slew and
fanout, found no setup violation on its estimates, added 6 hold buffers and
routed 881 nets again::

    eco-repair: corner slow  setup WNS  -0.075 ns, TNS    -0.075 ns, hold WNS   0.284 ns, TNS     0.000 ns
    eco-repair: corner fast  setup WNS   2.969 ns, TNS     0.000 ns, hold WNS   0.073 ns, TNS     0.000 ns
    eco: electrical violations 113
    eco: round 1 dropped, setup 0.064 to -0.075 ns, hold -0.056 to 0.073 ns

The one endpoint below zero is the release's worst one too, the H-ARQ write
enable ``u_harq.stream_qpsk`` to ``u_harq3.u_sram/A_WEN`` (17 levels). The
rule of that ECO dropped every round that left the worst setup slack more
than 0.02 ns lower, so the stage handed on the routed database with its
hold misses and 779 electrical violations, and the final stage read hold
-0.056 ns at the fast corner. That build was stopped before its sign-off
run.

Fix
~~~

``68a5960`` changes two things in ``flow/eco.tcl``:

- The setup repair of a round works to a margin of 0.15 ns, not 0. The
  rerouting of the round took 0.139 ns from an endpoint that its estimates
  had met.
- A round stands unless it leaves more negative slack, setup and hold at
  both corners together, or more electrical violations than it found. The
  first round above goes from -0.198 ns to -0.075 ns and from 779 to 113,
  so it would stand and the next round would repair the setup endpoint.

ECO with the fix
~~~~~~~~~~~~~~~~

The same clone, brought to ``68a5960``, redid the stages from the ECO on
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``; the stages up to
detailed routing were kept by their stamps). The three rounds, each in its
own session:

=====  ===========  ==============  =============  ==========
Round  Nets routed  Setup, slow     Hold, fast     Electrical
                    (ns)            (ns)           violations
=====  ===========  ==============  =============  ==========
-      -            +0.064          -0.056         779
1      885          +0.294          +0.069         105
2      88           +0.294          +0.076         50
3      8            +0.294          +0.076         46
=====  ===========  ==============  =============  ==========

The first round's setup repair, now working to 0.15 ns, upsized two cells
on the write-enable path (7 endpoints under the margin on its estimates),
and the path read +0.294 ns once routed. The three rounds took 2,826 s.

The ``pins`` stage then found 44 SRAM input pins over 0.50 ns at the slow
corner, put 25 buffers beside them and routed 50 nets again, with no pin
left over the aim and setup and hold unchanged (482 s). The final stage
read setup +0.294 ns at the slow corner and hold +0.076 ns at the fast
corner (100 s), and the views were built and committed (``5886ad2``).

First sign-off run
------------------

``signoff run signoff/rld.toml -j 8 --record`` from ``make signoff`` at
``5886ad2`` had passed 26 checks and failed one, ``clocks`` (15 of 16 items)::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.79349 ns (at most 0.5),
         u_passthru.east_data[99]$_DFF_P_/CLK at 3.373, mean 4.166;
         256 of 467 port registers over

It was stopped during its drc check once this was known, so it recorded
nothing. Slack, electrical, antenna, lvs, ir, power, rtl, equiv, gatesim,
mutants and the rest had passed by then.

Cause
~~~~~

The 256 registers are the pass-through's data flops. Each of its two data
stages is clocked through a clock gate of its own, and on the routed
database the gates' registers arrive 0.782 ns (east) and 0.717 ns (west)
before the core_clk register mean at the slow corner. The smaller leaf
buffers raised the mean by about 0.3 ns over the release's (the sign-off
mean was 3.887 ns in run 013), and the gates, which hang high in the tree,
did not follow. In run 013 the farthest port register was 0.369 ns from the
mean.

Fix
~~~

A new stage, ``portclk`` (``flow/portclk.tcl``, commits ``47dde2c`` and
``da9c4db``), runs between ``pins`` and the final stage. It lists the port
registers (those that capture from a data input or launch to a data
output, clocks, resets and test pins aside), groups them by the clock gate
above them, and for each gate whose registers arrive on average more than
0.35 ns before the register mean at the slow corner puts ``sg13g2_buf_2``
cells ahead of the gate's clock pin until they lie within 0.30 ns. Only
the new buffers are legalized and only their nets routed. The aim leaves
the groups slightly early, because the pass-through inputs reach their
flops through one buffer and their fast-corner hold (+0.308 ns) falls by
the move at that corner.

The stage put 6 buffers ahead of the east gate and 5 ahead of the west
gate and routed 12 nets again, with no routing violation or antenna net
(870 s, most of it in the timing update after each buffer)::

    portclk: gate u_passthru.u_east_gate.u_icg, 128 port registers, mean 3.382 ns (-0.782 ns from the register mean)
    portclk: gate u_passthru.u_west_gate.u_icg, 128 port registers, mean 3.447 ns (-0.717 ns from the register mean)
    portclk: corner slow  setup WNS   0.294 ns, TNS     0.000 ns, hold WNS   0.183 ns, TNS     0.000 ns
    portclk: corner fast  setup WNS   3.109 ns, TNS     0.000 ns, hold WNS   0.023 ns, TNS     0.000 ns
    portclk-after: gate u_passthru.u_east_gate.u_icg, port registers -0.187 ns from the register mean 4.175 ns
    portclk-after: gate u_passthru.u_west_gate.u_icg, port registers -0.230 ns from the register mean 4.175 ns

Fast-corner hold fell from +0.076 to +0.023 ns by the flow's own timing.
The input paths from the pins kept +0.189 ns (section Sign-off run and the
integration notes, section 10.5); the worst hold is now on the scan inputs
of the east stage's flops, which the decoder's flops of the same chain
feed and which the later clock brought down.

The same clone, brought to ``da9c4db``, ran the stage, the final stage,
the GDS and ``make views`` (1,314 s from the stage's start), and the views,
which differed from those of ``5886ad2`` in both Liberty files, were
committed as ``deb6625``.

Sign-off run
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``deb6625`` then ran
only the sign-off run and the own checks (4,445 s for the whole command
from the stage's start, 2,969 s of it in the drc check)::

    SIGNOFF PASS rld: 29 passed; not applicable: lock, frozen, levels, faults, record
    scan_shift_sim   PASS
    four_state_sim   PASS
    layout_targets   PASS
    OWN CHECKS PASS
    make signoff exit 0

``lock`` is not applicable because the clone has no copy of the locked
limits beside it to compare. ``record`` wrote the figures to
``runs/signoff.csv`` and compared none. The figures that changed from run
013's sign-off run:

======================  ===================  ===================
Figure                  Run 013              Run 015
======================  ===================  ===================
Setup, slow             +0.356 ns            +0.427 ns
Hold, fast              +0.082 ns            +0.070 ns
Hold, typical, slow     +0.181, +0.315 ns    +0.136, +0.260 ns
Worst slew, slow        0.502 ns             0.492 ns
Clock slew, typical     89.98 ps             84.01 ps
Port registers from     0.369 ns (slow)      0.289 ns (slow)
the core_clk mean
core_clk mean, slow     3.887 ns             4.177 ns
Cell area               1,651,710 um2        1,581,520 um2
Utilization (own)       53.22%               52.13%
Power                   103.30 mW            85.68 mW
Clock power             52.68 mW             35.56 mW
IR drop, VDD / VSS      1.04 / 0.901 mV      1.42 / 0.991 mV
======================  ===================  ===================

The worst setup endpoint is the H-ARQ write enable as before
(``u_harq.stream_qpsk`` to ``u_harq3.u_sram/A_WEN``). The worst hold, at
every corner and in both modes, is a scan input of the pass-through's east
stage (``u_decoder.g_bins[2].drc_bin[286]`` to
``u_passthru.east_data[31]/SCD``), which the later clock of that stage
brought down. The flow's own final stage reads that hold +0.023 ns, 0.047
ns below sign-off. Both IR-drop maxima lie on a clock buffer of the
``core_clk`` tree (``delaybuf_86_core_clk``).

Own figures
-----------

On the final database, ``scripts/check_layout_targets.tcl`` gives 52.13%
utilization and a core_clk spread of 0.903 ns at the slow corner with the
late derate (run 013: 1.068 ns; the aim of 0.4 ns is still missed), and
``scripts/area_by_kind.tcl`` gives 1,581,524 um2 of cells without fill:
clock-tree buffers 107,757 um2 (run 014 at global route: 158,887) and ties
3,549 um2 (18,761).

.. image:: 015_shared_ties_clock_leaves.png
   :width: 450

The picture shows the final database (``make route-image``).

Not run
-------

No build of ``deb6625`` from an empty build folder was made: the stages up
to detailed routing come from ``3c4d73c``, whose inputs to those stages
are the same as ``deb6625``'s, and the later stages were redone in the same
clone. ``signoff run --release`` was not run.
