.. ===========================================================================
.. 018_release_1_2.rst    Release 1.2 from clean builds
.. ===========================================================================

======================================
Run 018: Release 1.2 from Clean Builds
======================================

.. image:: 018_release_1_2.png
   :width: 300
   :alt: Release 1.2's final database

*Release 1.2's final database (build A of ``e3be5b0``): H-ARQ SRAMs on the
east edge, window SRAMs at the west edge, the pass-through stages at their
pins.*

Run 018 makes release 1.2 on the RTL, constraints, outline and pins of
release 1.1. Its flow is run 017's with three changes: the designed
network's nets named apart from their buffers (``d771f71``), the ECO's
setup margin raised from 0.15 to 0.45 ns (``a611c98``), and the upper
levels of the network cut into compact parts in place of cuts at the median
count (``e3be5b0``). The first section gives the build of ``d771f71`` that
decided the last two. Every build ran on one machine of the project's kind
(15 cores) with ``THREADS=8``.

The build of ``d771f71``
------------------------

``d771f71`` names the designed network's nets apart from their buffers.
A build of it in a working checkout (synthesis output kept from run 017,
equal input; every stage from the floorplan on redone with ``THREADS=8``)
reached its views, and ``make views`` passed its checks, the SPEF checks
included. Its final stage read setup +0.252 ns at the slow corner and hold
+0.082 ns at the fast corner. A sign-off run on it with ``--only
power,clocks,slack,electrical,rtl,structure,equiv,crossings,gatesim,parasitics``
(no sign-off; the committed views were release 1.1's, so ``rebuilt`` was
left out) passed nine of the ten: ``rtl``, ``structure``, ``equiv`` and
``crossings``, which had stopped on run 017's netlist, now pass. Its slack
check read +0.252 ns setup and +0.082 ns fast hold, the flow's figures to
the picosecond. Two results decided the next commits:

- ``clocks`` failed one item: ``port_skew/func/slow_1p08V_125C/core_clk``,
  0.523 ns (at most 0.5), ``u_sample_in.strobe_q`` at 2.801 ns against the
  mean of 2.278 ns. Its clock path runs through ``clktree_2_29``, whose
  net reached eight bottom buffers on both sides of the west window SRAMs
  (x = 238 to 492 um, y = 1,315 to 1,814 um, 1,913 um from the buffer to
  its loads in all); the far loads saw 0.45 ns of slew and arrived
  0.22 ns after the buffer's output. The upper levels were cut at the
  median count, so a cut could fall on either side of an SRAM. ``e3be5b0``
  cuts each level where the two halves' bounding boxes are smallest, within
  the parts' capacity.
- The worst setup path (``u_harq.combine_ram[2]`` to
  ``u_harq.combine_data[24]``, +0.252 ns) runs through an sg13g2_buf_2 and
  eight sg13g2_buf_1 in series from placement (3.99 ns of its 7.95 ns data
  path); the ECO's setup margin of 0.15 ns left it alone. ``a611c98``
  raises the margin to 0.45 ns.

The power check read 78.95 mW in all, 28.69 mW of it in the clock network
(release 1.1: 85.68 and 35.56 mW). By the check's own instance table
(``power/instances.tsv``) and its list of clock-network cells, the clock
network's power lies in:

=====================  =====  ==========  ===============
Cells                  Count  Power (mW)  Switching (mW)
=====================  =====  ==========  ===============
sg13g2_buf_4           1,184  11.869      7.112
sg13g2_buf_8           451    7.792       4.171
sg13g2_buf_16          193    5.492       2.941
sg13g2_slgcp_1         1,829  3.427       0.179
ECO sg13g2_buf_8       66     0.110       0.041
=====================  =====  ==========  ===============

Switching power, that of the wires and pins that each cell drives, is
14.4 mW of the 28.69, most of it in the leaf nets and the registers' clock
pins. The internal power of the sg13g2_buf_8 (about 3.6 mW, mostly bottom
buffers) and of the sg13g2_buf_16 (about 2.6 mW) is where a smaller
network would save; no such change was built in this run.

Release builds
--------------

Two clean clones of ``e3be5b0`` ran ``make views THREADS=8`` side by side,
each from an empty build folder under ``/var/cache``, from 15:50 to 18:01
(7,833 s and 7,802 s to the views, 7,378 s to the final database). Before
them the tree and global-route stages of ``e3be5b0`` ran once in the
working checkout over the placement of ``d771f71``'s build (the same
database), and gave the same tree and global-route databases as the clean
builds. The sha256 of each stage's output, first 12 digits, and build A's
stage times:

=========  ==============  ==============  ========
Stage      Build A         Build B         Time (s)
=========  ==============  ==============  ========
synth      0f6c298cd124    0f6c298cd124    41
floorplan  4563e852b3ec    4563e852b3ec    11
scan       4a8487b13152    4a8487b13152    7
pdn        60460d31a486    60460d31a486    13
place      5038a00cf13b    5038a00cf13b    920
cts        3ec3fcf1c17d    3ec3fcf1c17d    313
grt        1566420b11f2    1566420b11f2    275
drt        37a2e6c46cfb    37a2e6c46cfb    2,046
eco        51709dedd48f    51709dedd48f    2,549
pins       ccf9426d0143    ccf9426d0143    904
portclk    ccf9426d0143    ccf9426d0143    266
final      3e42be9cd31e    3e42be9cd31e    130
=========  ==============  ==============  ========

The synthesis time is run 017's (the netlist is the same); the stage
times run longer than run 017's because the two builds shared the machine
with each other and, up to placement, with other runs. The abstract LEF,
both Liberty views and both netlists of the two builds are equal byte for
byte. Build A's LEF and Liberty views were committed as ``398ae4d``.

The designed network
~~~~~~~~~~~~~~~~~~~~

The tree stage built 1,175 leaf buffers, 140 gates with 1,689 copies,
445 bottom buffers, 67 buffers and 74 repeaters in three levels above them
(58 links at the second level, the longest 1,062 um, one repeater each)
and a trunk of two repeaters; the SRAM passes added two pads to the trunk
and 11 to the SRAM branches. With the placement estimates the registers
arrived at 2.485 to 3.086 ns at the slow corner (mean 2.774, spread 0.600
against 0.694 with the median cuts), and at global route at 2.500 to
3.250 ns (0.892 with the median cuts). The lowest-level nets' bounding
boxes average 440 um in half perimeter (479 um with the median cuts), the
largest 1,077 um (1,170 um): parts in the H-ARQ channels still reach over
two channels, which hold two or three bottom buffers each.

Extracted before the ECO the routed database read setup +0.310 ns at the
slow corner and hold +0.046 ns at the fast corner, with 1,153 electrical
violations by the ECO's count and 164 register clock pins over 0.150 ns
at the slow corner (177 in run 017). The three rounds put 59, 4 and 1
clock-pin buffers and ended at 93 violations by the ECO's own placement
estimates (sign-off's electrical check passes) and no clock pin over.
The ``pins``
stage buffered 52 SRAM pins on 31 nets; ``portclk`` logged
``portclk: 0 gates more than 0.35 ns early`` and ``portclk: nothing to
move``, and its database equals ``pins``'s.

The figures of the final database, by the flow's own timing and by
``scripts/check_layout_targets.tcl`` (``TARGET_STAGE=routed``, final
extraction):

=====================================  ============================  =====================
Figure                                 Build A of ``e3be5b0``        Aim
=====================================  ============================  =====================
Setup, slow (flow's final stage)       +0.469 ns                     at least +0.30 ns
Hold, fast (flow's final stage)        +0.082 ns                     at least +0.05 ns
core_clk mean, slow, late derate       2.387 ns                      at most 3.0 ns
core_clk spread, slow, late derate     0.517 ns (2.162 to 2.679)     at most 0.5, aim 0.4
core_clk mean, fast, late derate       1.053 ns (spread 0.248)
SRAM lead, slow                        0.771 to 0.983 ns             0.84 ns needed
SRAM lead, fast                        0.312 to 0.381 ns             0.35 ns needed
Standard cells without fill            84,242 cells, 1,557,693 um2
Utilization                            51.76%                        at most 53%
Pass-through flop farthest from pin    68.73 um                      at most 100 um
=====================================  ============================  =====================

The check fails on the spread. The latest registers are three west
pass-through flops (``u_passthru.txbus_out_data[85]``, ``[88]`` and
``[96]``, 2.678 ns) behind the ECO's clock-pin buffer
``eco1_clock_sink_buf5834492`` below a copy of the west gate, then the
``u_harq3`` capture flops (2.616 to 2.635 ns); without the three the
spread is 0.473 ns. The earliest are decoder bins of ``u_decoder.g_bins[3]``
(2.162 ns).

The pass-through segments (``scripts/integration_figures.tcl`` with
``CORNER=slow`` and ``CORNER=fast``); the east-to-west path crosses the
band in one cycle with 6.061 ns to spare at the slow corner:

==================  ================  ===============  ================  ===============
Segment             Setup, slow (ns)  Hold, slow (ns)  Setup, fast (ns)  Hold, fast (ns)
==================  ================  ===============  ================  ===============
Pins to east stage  +1.770            +0.616           +3.303            +0.257
East to west stage  +6.061            +1.278           +7.906            +0.445
West stage to pins  +3.229            +0.582           +4.007            +0.130
==================  ================  ===============  ================  ===============

The east flops stand at x = 1,964.64 to 2,000.64 um, y = 283.50 to
446.04 um, and the west flops at x = 20.16 to 57.12 um, y = 752.22 to
914.76 um (lower left corners). The longest routed wire from a west data
flop to its pin is 264.43 um, through the output buffer.

Sign-off at the release commit
------------------------------

In build B's clone, moved to ``398ae4d`` (which differs from ``e3be5b0``
only in the three committed views), ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` found every stage up to date but ``portclk``: the
stage copies its input where nothing moves, and the copy kept the input's
date, older than the stage's stamp. It ran again (228 s, nothing to move,
the same database), and the final database, GDS and views were left as
built. ``401f66f`` dates the copy after the stage. The sign-off run then
ended **SIGNOFF PASS** in the ``func`` and ``shift`` modes: 29 checks
passed, and lock, frozen, levels, faults and record were not applicable
(``--record`` renews ``runs/signoff.csv``). ``rebuilt`` passed 3 of 3
items: the committed LEF and Liberty views, from build A, equal build B's.
``drc`` ran the kit's deck with its extra rules (3,522 s; density not
checked) and passed. Of the own checks that ``make signoff`` runs after it,
the scan shift simulation (8 chains, 13,806 flops) and the four-state
simulation passed, and ``scripts/check_layout_targets.tcl`` failed on the
core_clk spread, so the command exited non-zero after 4,202 s. Its own
checks ran after a second ``portclk`` run of the same kind. The sign-off
run's figures:

=====================================  ===================================================
Figure                                 Sign-off run at ``398ae4d``
=====================================  ===================================================
Setup, slow, func                      +0.469 ns
Hold, fast / typical / slow            +0.084 / +0.160 / +0.278 ns (both modes)
Worst slew, slow                       0.490 ns at ``u_harq5.u_sram/A_DIN[16]`` (0.5952)
Clock slew, typical                    93.37 ps (at most 150)
Port registers from the mean, slow     0.278 ns core_clk (at most 0.5), 0.011 ns ring_clk
core_clk mean arrival, slow/typ/fast   2.273 / 1.458 / 1.002 ns
Power                                  78.73 mW (clock 28.68, sequential 41.68,
                                       combinational 6.85, SRAM 1.53)
Static IR drop                         1.03 mV VDD (0.086%), 1.06 mV VSS (0.088%)
Cells, size check                      65,004 (buffers and ties aside; at most 93,000)
Utilization                            51.76%
Mutants                                27 of 30 (90%), 19 of 20 control (95%)
Coverage                               98.42% lines, 97.99% branches
=====================================  ===================================================

The flow's final stage and sign-off agree within 0.002 ns: setup +0.469
against +0.469 ns (``u_decoder.sweep_active[3]`` to the enable of a copy of
``u_decoder.g_bins[3]``'s gate, a clock-gating setup check), fast hold
+0.082 against +0.084 ns (``ring_in_data[0]`` to
``u_ring_node.word_data[0]``). The view check's OpenSTA run of the power
netlist read +0.4685 and +0.0846 ns.

The power check gives 78.73 mW, 28.68 mW of it in the clock network
(release 1.1: 85.68 and 35.56 mW). By the check's instance table and its
list of clock-network cells:

=====================  =====  ==========  ===============
Cells                  Count  Power (mW)  Switching (mW)
=====================  =====  ==========  ===============
sg13g2_buf_4           1,186  11.885      7.120
sg13g2_buf_8           451    7.780       4.160
sg13g2_buf_16          197    5.468       2.857
sg13g2_slgcp_1         1,829  3.425       0.177
ECO sg13g2_buf_8       64     0.118       0.043
=====================  =====  ==========  ===============

``signoff run signoff/rld.toml --release -j 6`` ran once on build B at
``398ae4d``, beside the ``--record`` run (from 18:06 to 18:40, the other from 18:05 to 19:07),
so it compared with release 1.1's ``runs/signoff.csv``: it ended SIGNOFF
FAIL on ``record`` alone (``power_mw`` 78.734 against 85.675 recorded,
``timed_endpoints`` 73,525 against 70,147), with 29 checks passed and the
same figures as the ``--record`` run; its ``drc`` left the kit's extra
rules out ("this is a release of over 10,000 cells") and passed.
Run again on build B once ``runs/signoff.csv`` was renewed (the clone at
``398ae4d`` with the new record and the release commit's empty
``signoff/pending``; ``-j 7``, from 19:18 to 19:42, beside the CI run of
``401f66f``), ``--release`` ended **SIGNOFF PASS**: 30 checks passed,
``record`` 17 of 17, and lock, frozen, levels and faults not applicable.


Against release 1.1
-------------------

========================================================  ===============================  =====================================  ==========================
Figure                                                    Release 1.1 (run 015)            Release 1.2 (run 018)                  Aim
========================================================  ===============================  =====================================  ==========================
Clock-network power, sign-off                             35.56 mW                         28.68 mW (-19.4%)                      at most 26.7 mW: missed
Total power, sign-off                                     85.68 mW                         78.73 mW                               below 85.68 mW
core_clk insertion mean, slow, late derate                4.424 ns                         2.387 ns                               at most 3.0 ns
core_clk spread, all registers, slow, late derate         0.903 ns                         0.517 ns                               at most 0.5, aim 0.4: missed
Setup, slow, sign-off                                     +0.427 ns                        +0.469 ns                              at least +0.30 ns
Setup, slow, flow's final stage                           +0.294 ns                        +0.469 ns                              at least +0.30 ns
Hold, fast, sign-off                                      +0.070 ns                        +0.084 ns                              at least +0.05 ns
Hold, fast, flow's final stage                            +0.023 ns                        +0.082 ns                              at least +0.05 ns
Utilization (own check)                                   52.13%                           51.76%                                 at most 53%
Standard-cell area without fill                           1,581,524 um2                    1,557,693 um2
Flow run time, 8 threads                                  not measured as one build        7,378 s to final, 7,833 s to views
========================================================  ===============================  =====================================  ==========================

Run 015 was built in parts (synthesis to detailed route at ``3c4d73c``,
the rest at ``deb6625``), so it has no single flow time; a clean rebuild
of release 1.1's inputs on another machine took 23,118 s for the whole
``make signoff``, sign-off included (run 016).

What was not done
-----------------

* The clock-network power misses the 26.7 mW aim by 1.98 mW. No smaller
  network was built; the internal power of the bottom sg13g2_buf_8 and the
  upper sg13g2_buf_16 is where one would save.
* The core_clk spread misses 0.5 ns by 0.017 ns, on three pass-through
  flops behind an ECO clock-pin buffer; the ECO adds a stage below a gate
  copy where it buffers, and nothing evens that out.
* The SRAM lead, set on the tree stage's estimates (0.928 to 0.986 ns
  there), comes out under the derived need once extracted; hold at every
  SRAM input passes in sign-off.
* The lowest-level nets in the H-ARQ channels still reach over two
  channels.
