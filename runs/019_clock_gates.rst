.. ===========================================================================
.. 019_clock_gates.rst    Clock gates on holding registers
.. ===========================================================================

=========================================
Run 019: Clock Gates on Holding Registers
=========================================

.. image:: 019_clock_gates.png
   :width: 300
   :alt: Run 019's final database

*Run 019's final database (RTL ``4b93f0a``, flow ``efce78b``): H-ARQ SRAMs
on the east edge, window SRAMs at the west edge, the pass-through stages at
their pins.*

Run 019 puts clock gates on the register groups that hold in most cycles
and builds the result once to the final database. It measures the register
activity first, on a rebuild of release 1.2, then builds the gated RTL with
release 1.2's clock network and an ECO that adds no cell below a leaf
driver. A network sized by load was tried on two placements and left out.
Every stage ran on one machine of the project's kind (15 cores) with
``THREADS=8``, sharing it with other runs up to the ECO.

Release 1.2 rebuilt, and its register activity
----------------------------------------------

A clean clone of ``44cb7b1`` (release 1.2's last commit) built to the final
database gave run 018's synthesis netlist (``0f6c298cd124``), and
``signoff run signoff/rld.toml --only power`` on it read 78.734 mW, run
018's figure. Its instance table (``power/instances.tsv``) and the final
database's clock drivers (``scripts/clock_loads.tcl``) are the power basis
of ``make activity`` on release 1.2's RTL (commit ``47ebf97`` of the script;
the table is in section 13.3 of the specification). In the workload run's
202,776 ``core_clk`` cycles, the thirteen groups chosen hold 5,741 flops
and load in at most 5.9% of cycles, and their derived saving is 21.95 mW.
The 140 gates of release 1.2 were open in 0.16% (decoder bins), 1.07%
(finger-state fields) and 75% (pass-through stages) of cycles, flop-weighted.

The gated RTL
-------------

``4b93f0a`` adds 187 gates (327 in all) over 5,741 flops, each enable the
group's old load condition ORed with the unit's reset. Its checks, on the
RTL of that commit:

=============================================  =======================================
Check                                          Result
=============================================  =======================================
Bench, 12 runs (``signoff --only bench``)      16 of 16 items, 96 tap-chips a chip,
                                               ACK latency 26 (worst 34)
Coverage                                       98.61% lines, 98.19% branches
Mutants                                        27 of 30, 18 of 20
``make gate-test`` (assertions on)             12 of 12; 9 of 12 fail with one
                                               accumulator enable ANDed with a data bit
``make gate-probe`` (lockstep with 1.2)        12 of 12, 1,961,514 cycles compared
``make gate-equiv`` (unit miters against 1.2)  8 of 8 units proved
Four-state simulation                          XPROP PASS
Synthesis                                      13,806 flops, 61,949 cells,
                                               1,109,422 um2 (71,423 and 1,183,202)
=============================================  =======================================

The bench's runs took 47 s in all against 17 s before, since every gated
clock is a clock of its own in Verilator; the sign-off note says that over
40 s slows gatesim and mutants. The design review (section 7 of the review
record) found no functional fault and two minor ones.

A network sized by load (not kept)
----------------------------------

A tree stage that sizes each clock buffer for its load (leaf drivers and
bottom buffers down to two sizes smaller, upper levels one, within a band
of stage delay at each height), limits a gate copy's cluster by its load
and leaves one place free on every bottom net was built from the placement
of the release 1.2 rebuild and from run 019's placement, with
``THREADS=4`` and ``THREADS=8``. The tree-stage figures improved and the
global-route spread grew. The clock power in the table below is OpenSTA's at
the typical corner on the tree stage's estimates, with every net at its
default activity, so gated clocks count as running:

=====================================  ==============  ==============  ==============  ==============
Figure                                 1.2 placement,  1.2 placement,  019 placement,  019 placement,
                                       1.2 tree        sized tree      1.2 tree        sized tree
=====================================  ==============  ==============  ==============  ==============
Tree stage, mean / spread, slow (ns)   2.774 / 0.600   2.831 / 0.531   2.740 / 0.563   2.804 / 0.563
Global route, mean / spread (ns)       2.767 / 0.749   2.886 / 1.051   2.638 / 0.871   2.728 / 1.048
Global route, setup WNS slow (ns)      -0.059          -0.143          -0.288          -0.242
Utilization at global route            51.7%           51.7%           51.8%           52.3%
Clock power, typical (mW)              38.92           36.81           not run         not run
=====================================  ==============  ==============  ==============  ==============

A third tree on run 019's placement, with the free place and the load rule
but release 1.2's sizes, gave 2.730 / 0.885 ns at global route and 52.5%
utilization. The larger spread at global route was not traced. The sized
tree was left out of the build, and its code was not committed.

The build
---------

A clone of the head with the RTL of ``4b93f0a`` and the flow of ``7d4a371``
ran from synthesis to the final database; its stage stamps hold the content
of its inputs, so the ECO change of ``efce78b`` redid the ECO and every
stage after it. Stage figures, slow corner unless marked:

==========  ========  =========================================================
Stage       Time (s)  Result
==========  ========  =========================================================
synth       40        61,949 cells, 327 clock gates, 13,806 flops
place       1,059     68,580 cells, 48.8%, setup -0.113 ns (a lane to weighting
                      S5 path, 39 levels)
cts         300       mean 2.740 ns, spread 0.563 ns; setup +0.037, fast hold
                      +0.069 ns; 51.6%
grt         293       mean 2.638 ns, spread 0.871 ns; setup -0.288, fast hold
                      +0.052 ns; 0 congested tiles
drt         2,134     0 routing violations, 0 antenna nets after two rounds
eco         1,131     round 1 dropped (below); database as routed
pins        591       2 SRAM pins over 0.500 ns left (0.514 ns, ``u_harq4`` and
                      ``u_harq5`` ``A_DIN[14]``)
portclk     355       nothing to move (latest gate 0.153 ns from the mean)
final       128       setup +0.425, fast hold +0.024 ns
==========  ========  =========================================================

The first ECO run stopped in its first round: the round made 45 copies of
gate copies on feeding nets for register clock pins over 0.150 ns at the
slow corner, and ``repair_design`` then stopped with ``[ERROR EST-0104]
inconsistent parasitics state``, since the copies had moved pins off nets
whose parasitics came from the routed SPEF. ``efce78b`` keeps only the
resizing of leaf buffers and moves the repair after ``repair_design``. The
second ECO run read 1,273 register clock pins over 0.150 ns at the slow
corner (435 nets, all behind gate copies, which have one size), setup
+0.415 ns and fast hold +0.024 ns on the routed database, and 838 electrical
violations by its own estimates. Its round repaired them to 72 and hold to
+0.082 ns, but after routing 686 nets again setup read -0.180 ns (TNS
-2.464 ns), so the round was dropped and the routed database went on. The
path that lost setup was not traced. On the routed database the register
clock pins read at most 0.120 ns at the typical corner (OpenSTA with the
routed SPEF), within sign-off's 150 ps, and sign-off's ``clocks`` check
passed.

Sign-off checks on the final database
-------------------------------------

``signoff run signoff/rld.toml --only power,slack,clocks,electrical,parasitics``
on the final database and GDS (no full sign-off was run, and the committed
views are still release 1.2's): power, slack (36 of 36), clocks (16 of 16)
and electrical (19 of 19) passed, and parasitics failed at every corner on
one net:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 208 s
         fail slow_1p08V_125C: 1 of 77085 loaded nets have no or partial
         parasitics (unrouted or open?): net24418

``net24418`` runs from the placement buffer ``place24418`` (x = 1,251.8,
y = 2,101.7 um) to ``u_harq1.u_sram/A_DIN[20]`` and to ``place24417``
about 900 um away, with eight antenna diodes. In sign-off's typical SPEF the
net's 26 resistors form two parts that do not touch: the driver with one
antenna diode, and the SRAM pin, the sg13g2_buf_1 and seven diodes. The net
has the same pins in the detailed-route database, whose router reported no
violation, so the break comes from the detailed route or its two antenna
rounds. The flow's own final extraction (``rld_top_final_slow.spef``) splits it
the same way, and no stage of the flow checks that a net's extracted
resistors join all its pins. Its cause was not traced, and LVS, which would
see an open, was not run.

The power check on the workload run (typical corner, 100% of 277,100 pins
annotated) against release 1.2's rebuild:

=====================  =================  ============  ===========
Group                  Release 1.2 (mW)   Run 019 (mW)  Aim (mW)
=====================  =================  ============  ===========
Sequential             41.68              19.43
Combinational          6.85               7.25
Clock network          28.68              31.32         at most 26.7
SRAM macros            1.53               1.53
Total                  78.73              59.53         at most 74.8
=====================  =================  ============  ===========

By the check's instance table and its list of clock-network cells:

================  =============  ===========  =============  ===========
Cells             1.2 count      1.2 (mW)     019 count      019 (mW)
================  =============  ===========  =============  ===========
sg13g2_buf_4      1,186          11.885       516            4.593
sg13g2_buf_8      515            7.898        663            11.668
sg13g2_buf_16     197            5.468        257            7.208
sg13g2_slgcp_1    1,829          3.425        4,409          7.847
================  =============  ===========  =============  ===========

The gates took 22.25 mW from the sequential power, more than the 19 mW of
flop clock pins that section 13.3 of the specification derives, but the
clock network grew by 2.64 mW where the derivation expected it to shrink
by about 3 mW. The 4,409 gate copies take 7.6 mW of internal power with
their clock running and their output mostly still, the bottom buffers
that feed their clock pins grew from 515 to 663 sg13g2_buf_8
(+3.77 mW, 6.33 mW of their 11.67 mW switching), and the 658 bottom buffers need a fourth level
above them (+1.74 mW in sg13g2_buf_16). The derivation counted one
2.35 uW copy for every three registers and left the bottom and upper
levels as they were. Run on run 019's RTL, final database and instance
table, ``make activity`` finds every gated group clocked in no more than
its load cycles (hold power at most 35 uW a group).

The figures of the final database against release 1.2:

=========================================  =====================  =====================  =====================
Figure                                     Release 1.2 (run 018)  Run 019                Aim
=========================================  =====================  =====================  =====================
Clock-network power (sign-off)             28.68 mW               31.32 mW               at most 26.7 mW
Sequential power (sign-off)                41.68 mW               19.43 mW
Total power (sign-off)                     78.73 mW               59.53 mW               at most 74.8 mW
core_clk mean, slow, late derate           2.387 ns               2.454 ns               at most 3.0 ns
core_clk spread, slow, late derate         0.517 ns               0.816 ns               at most 0.5, aim 0.4
core_clk mean / spread, fast               1.053 / 0.248 ns       1.082 / 0.417 ns
Setup, slow (sign-off / flow final)        +0.469 / +0.469 ns     +0.425 / +0.425 ns     at least +0.30 ns
Hold, fast (sign-off / flow final)         +0.084 / +0.082 ns     +0.024 / +0.024 ns     at least +0.05 ns
Utilization (own check)                    51.76%                 51.77%                 at most 53%
Cell area without fill                     1,557,693 um2          1,558,341 um2
Cells without fill                         84,242                 77,376
Flops gated / ungated (core_clk)           4,928 / 8,720          10,669 / 2,979
SRAM lead slow / fast                      0.771-0.983 / 0.312-   0.935-1.170 /
                                           0.381 ns               0.390-0.462 ns
Flow time, synthesis to final              7,378 s                6,055 s (stages of
                                                                  the final pass)
=========================================  =====================  =====================  =====================

The latest registers at the slow corner (OpenSTA, final SPEF) stand behind
gate copies with 0.15 to 0.17 ns of clock slew: ``u_scheduler`` context
positions and pass registers and ``u_weighting`` user sums, 2.93 to
2.95 ns, against the earliest at 2.137 ns. The own checks: scan shift
simulation (8 chains, 13,806 flops) and four-state simulation pass;
``check_layout_targets`` fails on the spread.

What is open
------------

- No full sign-off run and no views of the gated design; the committed views
  are release 1.2's, so ``rebuilt`` would fail until they are renewed.
- ``parasitics`` fails on ``net24418`` (above).
- Clock-network power 31.32 mW against 26.7 mW: the gate copies and the
  bottom level that feeds them cost more than the leaf buffers they
  replace. Fewer copies (a gate driving a leaf buffer at the bottom level,
  or more registers a copy) or smaller bottom buffers are the next steps;
  the sized tree above is one.
- core_clk spread 0.816 ns, set by gate copies with long leaf nets; the
  ECO cannot mend them without adding a stage.
- Fast hold +0.024 ns in the flow and in sign-off, under the +0.05 ns
  aim, since the ECO round was dropped.
- CI: ``make -j3 ci`` passed on a clean clone of ``19dadff`` in 1,402 s
  with this build's detailed route running beside it, and on a clean clone
  of ``cd3d227`` in 1,694 s with nothing else running, over the 20-minute
  aim. Placement took 1,061 and 1,329 s of it.
