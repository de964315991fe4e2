.. ===========================================================================
.. 011_scaled_estimates.rst    Corner-scaled estimates and a slew limit
.. ===========================================================================

==================================================
Run 011: Corner-Scaled Estimates and a Slew Limit
==================================================

Run 009's global route read -0.034 ns and its extraction -2.505 ns, and the
gap sat on the finger-state file's read decode, whose long nets carried 1.2
to 1.6 times their global-route load on small drivers. This pass changes
the estimates and the repairs, not the RTL (``d514751``'s), and keeps run
010's clock tree:

- The wire estimates ahead of extraction carry the extraction's corner
  scale, 1.12 at the slow corner and 0.88 at the fast one (``d4a782b``).
- The flow's repairs keep every slew under 1.0 ns at the slow corner, well
  inside Liberty's limits (2.5 ns on the small cells). In run 009, 1,034 of
  85,455 nets were over 1.0 ns once extracted, every stage of the read
  decode among them. The limit is set after the timing-driven placement
  iterations (``82cc2ff``), since with it the resizer spent over 15 minutes
  on one thread buffering the unsettled placement.

It ran from synthesis with 8 threads, from ``82cc2ff``. Its ECO ran with the extraction of
``d708546`` (the same as sign-off's) and the ECO script of ``1e2c5a9``,
which came in while the pass was in detailed route. The make that ran the
pass had read the Makefile before ``1e2c5a9``, so its ECO was one session of
one round.

Results to detailed route
-------------------------

The figures are the flow's own at the slow corner with the scaled
estimates; hold is at the fast corner.

==============  ===================  ===================
Stage           Run 009              Run 011
==============  ===================  ===================
Placement WNS   +0.382 ns            -0.185 ns
Placement time  570 s                1,444 s
Tree spread     1.172 ns             0.782 ns
Tree, repaired  +0.029 ns            +0.104 ns
Global route    -0.034 ns, hold      -0.277 ns, hold
(repaired)      -0.008 ns            -0.220 ns
Detailed route  6,614 s, 1 antenna   6,065 s, 1 antenna
                net                  net
==============  ===================  ===================

The worst endpoint at global route is still the file's read from
``u_lane0.s2_ctx[4]`` (-0.277 ns, 20 levels). The repairs at global route
read +0.005 ns for setup and +0.075 ns for hold in their own view, and the
incremental route and legalization after them left -0.277 ns and -0.220 ns.

The clock tree of run 010 (gate groups of two within 150 um, a three-stage
chain ahead of the register tree) gave a spread of 0.782 ns after the tree
stage, against 1.172 ns in run 009 and the aim of 0.4 ns; the gated
registers came 0.039 ns after the ungated ones.

Extraction against global route
--------------------------------

The ECO stage extracted the routed database with the sign-off settings and
compared global route's worst-path nets with it::

    eco-routed: corner slow  setup WNS  -0.609 ns, TNS    -4.696 ns, hold WNS   0.125 ns
    eco-routed: corner fast  setup WNS   3.120 ns, TNS     0.000 ns, hold WNS  -0.061 ns
    eco-routed: worst-path nets 1177, wire capacitance against global route: median 0.71, 90th 1.03, max 1.98
    eco-routed: setup WNS at global route -0.277 ns, now -0.609 ns

The gap between global route and extraction is 0.33 ns, against 2.47 ns in
run 009 (the aim is under 0.3 ns). The estimate now runs
above the routed wire capacitance on nine nets of ten of the worst paths.

ECO, final and GDS
------------------

The ECO's one round repaired the extracted misses, among them 806 nets over
the flow's 1.0 ns slew limit, routed 807 nets again with no violation and
took the nets over the antenna rule to none. It took 2,209 s::

    eco-repair: corner slow  setup WNS  -0.084 ns, TNS    -0.146 ns, hold WNS   0.280 ns
    eco-repair: corner fast  setup WNS   3.122 ns, TNS     0.000 ns, hold WNS   0.060 ns
    eco: electrical violations 118
    eco: core_clk   slow        13584      3.467      3.833      4.288      0.821

The final stage and the GDS followed (345 cells). A second round in a
session of its own was started on the ECO's result and stopped before it
finished, to give its cores to the sign-off runs below, so it has no
figures.

Sign-off
--------

A sign-off run of slack, electrical, clocks and antenna was made on the
final database from the head's configuration (``signoff run
signoff/rld.toml -j 7 --only slack,electrical,clocks,antenna``). Setup and
hold are met in both modes at every corner:

=============  ================  ================
Corner (func)  Setup WNS (ns)    Hold WNS (ns)
=============  ================  ================
Slow           +0.078            +0.331
Typical        +2.367            +0.178
Fast           +3.229            +0.072
=============  ================  ================

::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   17 of 20 items passed
          slew/func/slow_1p08V_125C: 7 pins over; worst u_harq5.u_sram/A_DIN[14] 0.6722 ns (at most 0.5952)
    FAIL  slack        36 of 38 items passed
          pending/setup/*/slow_1p08V_125C: nothing fails under the pending row
          pending/hold/*: nothing fails under the pending row
    OPEN  clocks       14 of 16 items passed
          slew/func/typ_1p20V_25C: 241.74 ps (at most 150), u_window1.rd_data[20]$_DFF_P_/CLK; 1 of 13742 pins over

The slack and capacitance items fail only because their pending rows no
longer have a miss under them, so those rows were removed. The flow's own
timing read -0.084 ns where sign-off reads +0.078 ns (see Flow and sign-off
timing). The slew misses are the H-ARQ SRAMs' data inputs, and the
clock-slew miss is again a window SRAM's read-data register. That register
(``u_window1.rd_data[20]``, resized to ``sdfrbpq_2``) hangs directly on a
branch net of the register tree, ``clknet_8_184_0_clk_regs``, whose
``buf_16`` drives four leaf buffers and this one register over a box of
114 x 401 um beside the window SRAMs; every other register sits behind a
leaf buffer. This was read from the final database; a fix has not been
made.

A second sign-off run took every other check but drc and rebuilt, from a
checkout of ``82cc2ff`` (this pass's RTL) with the head's pending list and
feed points (``signoff run signoff/rld.toml -j 7 --only lock,design,size,
bench,structure,placement,equiv,crossings,grid,coverage,parasitics,corners,
macros,constrained,exceptions,sdc,power,gatesim,routing,rtl,ir,lvs,mutants,
goals``). All 24 of its checks pass::

    PASS  gatesim      24 of 24 items passed, 976 s
    PASS  rtl          6 of 6 items passed, 1085 s
    PASS  routing      6 of 6 items passed, 1092 s
    PASS  ir           2 of 2 items passed, 1382 s
    PASS  mutants      2 of 2 items passed, 1489 s
    PASS  lvs          11 of 11 items passed, 1579 s
    SIGNOFF PARTIAL rld (not signed off): 24 passed; not run: frozen, antenna, drc,
    slack, clocks, electrical, rebuilt, levels, faults, record

The static IR drop is 1.19 mV on VDD and 1.52 mV on VSS, power 103.0 mW,
cell area 1,649,899 um2 and 86,912 placed cells. Taken together, the two
runs leave this database short of a sign-off by the 7 slew pins and the
clock-slew pin, with drc and the views' rebuilt check not run.

The layout targets check gives 53.19% utilization, over its limit of 53%,
and a register spread of core_clk of 0.861 ns at the slow corner (0.446 ns
fast). The scan shift simulation passes on the final netlist. The
four-state simulation, which reads the RTL, passed on the head's RTL
(``b125f81``'s file), not on this pass's.

Flow and sign-off timing
------------------------

The setup gap comes from the standard-cell Liberty views. The flow reads
the views of the PDK (revision 0.1.4), in which most input pins carry a
capacitance range around their nominal value, and OpenSTA loads a late
path with the upper bound and an early path with the lower one. At the
slow corner the upper bound is a median 8.9% above nominal and the lower
bound 9.3% below it. Sign-off reads the copy in the IHP SG13G2 platform of
OpenROAD-flow-scripts (revision 0.1.3), whose 412 ranges each hold the
nominal value alone. Launch clock and data therefore see more pin load in
the flow, and the capture clock less. The extraction, derates, uncertainty,
case analysis and slow-corner SRAM views are the same in both, and the
constraints differ only in the reference register of the port budgets
(see below).

The flow's figure was reproduced by an OpenROAD run on 3 threads that opens
run 011's ECO database as the ECO does (both corners, propagated clocks,
each corner's scaled SPEF of the round). It read -0.084 ns setup and
+0.280 ns hold at the slow corner, and +3.122 ns and +0.060 ns at the fast
one. The final database with the final stage's extraction read the same
figures, so the fill cells change nothing, and that slow SPEF equals the
sign-off extraction apart from its date line. With the platform's slow view
in place of the PDK view, the slow corner read +0.078 ns setup and +0.331 ns
hold, as sign-off does. The PDK view with every capacitance range set to its
nominal value also gave +0.078 ns and +0.331 ns, so the ranges account for
the whole difference and the delay tables that changed between the two
revisions do not show on these paths.

Both runs put the worst endpoint at
``u_finger_rf.g_read[0].data_q[11]``, launched from ``u_lane0.s2_ctx[4]``.
Its two full paths (``report_checks -format full_clock_expanded``, with
slew and capacitance) were compared stage by stage. In the flow, every net
of the launch clock and data path carries 0.14 to 4.51 fF more, and every
net of the capture clock 1.23 to 7.09 fF less. The clock input net, for
example, reads 29.0 fF late and 26.7 fF early against 28.0 fF at sign-off.
The terms of that path compare as follows (ns, slow corner).

==========================  ========  ========  ============
Term                        Sign-off  Flow      Slack effect
==========================  ========  ========  ============
Launch clock latency         4.0855    4.1188   -0.0333
Data path, CLK to D          8.3103    8.4376   -0.1273
Capture clock latency        3.6534    3.6150   -0.0384
Reconvergence credit         0.2189    0.2571   +0.0382
Library setup time           0.3659    0.3673   -0.0014
Slack                       +0.0783   -0.0839   -0.1622
==========================  ========  ========  ============

Clock uncertainty (0.28 ns), the derates (0.95 early and 1.05 late, on cells
and nets) and the zero source latency are equal in both. The path has no
input or output delay. The larger reconvergence credit cancels the extra
spread on the common trunk of the tree, so the loss lies in the data path
and in the two branches below the trunk.

The difference is not uniform. Over the 41,387 setup and recovery endpoints
of the slow corner, the flow reads from 0.354 ns below sign-off to 0.104 ns
above it, with a median of 0.061 ns below. Register paths lose a median of
0.020 ns and the recovery checks on the reset tree 0.076 ns. The 16
endpoints under +0.5 ns at sign-off lose 0.100 to 0.196 ns, because long
chains of small buffers on long nets, such as the read decode above, gather
the most pin load.

A smaller difference lies in the port budgets. The flow reads its
constraints before any parasitics, so ``at_mean_arrival`` picks its
reference register from latencies without wire load. On run 011 it picked
``u_decoder.g_bins[3].rri_bin[62]``, which arrives at 3.929 ns once the
extraction is read, 0.096 ns after the mean of 3.833 ns. Sign-off reads its
SPEF first and picked ``u_decoder.held_rri[20]`` at 3.835 ns. In the flow
the 607 port paths therefore read about 0.10 ns tighter at the inputs and
about 0.10 ns looser at the outputs. The worst slack does not move today,
since sign-off's worst output reads +2.676 ns and its worst input path
+0.791 ns. With both corners' platform views and the constraints read after
the SPEF, the flow read +0.078 ns and +0.331 ns at the slow corner and
+3.230 ns and +0.072 ns at the fast one (sign-off +3.229 ns and +0.072 ns),
and every setup and recovery endpoint of the slow corner came within 0.8 ps
of sign-off.

No flow script was changed, and which Liberty revision the flow and
sign-off should share is still open. The typical corner and the scan shift
mode were not compared, and hold was compared by worst slack only, not
endpoint by endpoint. A run with the slow corner alone picked the same
reference registers as sign-off, but its endpoint listing failed because it
named a corner that a single-corner run does not define, so only its WNS
(+0.078 ns) was read.
