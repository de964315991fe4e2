.. ===========================================================================
.. 005_first_full_pass.rst    First full pass: synthesis to GDS and sign-off
.. ===========================================================================

=========================================
Run 005: First Full Pass to GDS, Sign-off
=========================================

This pass rebuilt ``rld_top`` from synthesis to GDS on the trial outline
(core 2,019.84 x 3,258.36 um), with 8 threads, from the scripts of commit
``d379c44``, and ran ``signoff run signoff/rld.toml`` on the result in
both modes. It is the first full pass of the level: the RTL is the frozen RTL
(last changed at ``633dff3``). Timing is at the slow corner with 5% OCV and
the specification's uncertainty; hold is at both corners.

Changes from run 004
--------------------

- Every estimate ahead of extraction uses the layer resistance and
  capacitance that the flow's IHP SG13G2 platform fits to the kit's
  extraction rules, instead of the technology LEF's values (run 004).
- The tree stage measures each SRAM's clock lead after placing its buffer and
  moves the buffer to the next earlier tap until the 1.0 ns lead is met. With
  the fitted values, the buffer and wire from the first tap took up to
  0.8 ns, and ``u_harq0`` came only 0.74 ns ahead of the register mean.
- Extraction runs in a session of its own, because ``extract_parasitics``
  drops the router's patches from the database in memory, and each corner
  reads the SPEF with its capacitance scaled (1.12 slow, 0.88 fast).
- A scripted ECO stage works on the routed database (below).

Stages
------

=============================  =========  ==========  ==========  ==========
Figure                         Placement  Clock tree  Global rt.  ECO, final
=============================  =========  ==========  ==========  ==========
Standard cells                 80,961     86,215      87,638      87,972
Cell area (um2)                1,438,057  1,621,067   1,630,253   1,635,121
Utilization                    48.8%      51.6%       51.8%       51.83%
Setup WNS, slow (ns)           +0.137     -0.003      -0.248      -2.169
Setup TNS, slow (ns)           0          -0.003      -4.225      -111.372
Hold WNS, slow (ns)            ideal      +0.059      +0.045      +0.091
Hold WNS, fast (ns)            ideal      +0.029      -0.143      -0.133
Parasitics                     placement  placement   global rt.  extracted
Stage time (s)                 640        677         600         2,277
=============================  =========  ==========  ==========  ==========

Synthesis gave 73,684 cells (1.197 mm2). Global route ended with no
overflow; antenna repair inserted diodes in three rounds (517, 25 and 6
violations found) and check_antennas left 2 nets. Detailed route converged
to no violation at its tenth pass in 5,348 s (peak 5.0 GB)::

    violations by pass: 40,395  15,097  13,953  980  171  93  65  32  32  0

Clock trees
-----------

=====================  =================================  =================
Clock, corner          Min / mean / max insertion (ns)    Spread (ns)
=====================  =================================  =================
core_clk, slow (tree)  3.679 / 3.962 / 4.279              0.599
core_clk, fast (tree)  2.033 / 2.174 / 2.400              0.368
ring_clk, slow (tree)  0.585 / 0.591 / 0.601              0.016
=====================  =================================  =================

The SRAM clock leads ahead of the register mean at the tree stage, against
the 0.84 ns that ``A_DIN`` hold needs at the slow corner:

=========================  ==============  ==============
SRAM                       Slow (ns)       Fast (ns)
=========================  ==============  ==============
``u_harq0``, ``u_harq1``   1.142, 1.145    0.407, 0.408
``u_harq2``, ``u_harq3``   1.299, 1.300    0.613, 0.614
``u_harq4``, ``u_harq5``   1.323, 1.323    0.635, 0.633
``u_window0``, ``u_window1``  1.035, 1.035  0.416, 0.416
=========================  ==============  ==============

Extracted timing and the ECO
----------------------------

Extracted, the routed design read far worse than its global-route estimate::

    eco-routed: corner slow  setup WNS  -2.696 ns, TNS  -179.730 ns, hold WNS   0.077 ns
    eco-routed: corner fast  setup WNS   3.156 ns, TNS     0.000 ns, hold WNS  -0.137 ns
    eco: electrical violations 493

The worst paths run from the lanes' S3 and S4 context registers through the
finger-state file's read and enable logic. Their nets carry small drivers on
long routes, for example::

    -2.696  u_lane0.s4_ctx[4] -> u_finger_rf.g_entry[9].u_clock_gate.u_icg/GATE
            u_finger_rf.g_8214/Y   nand2_1  0.329 pF  2.06 ns slew
            u_finger_rf.g_12139/Y  nand3_1  0.234 pF  3.16 ns slew

The wire capacitance per micron of the extraction agrees with the fitted
estimate (``_13202_``: 0.18 pF on 1,104 um routed). The routes themselves
are long: the DEF of the ECO's first round, read by a short script, gives a
median routed length of 1.03 times the half-perimeter over all 86,618 nets,
but 3 to 4.7 times on nets in the finger-state file's region::

    net          half-perimeter   routed
    _13202_      300 um           1,104 um
    _10007_      496 um           1,568 um
    net26265     708 um           2,430 um
    _09860_      437 um           2,042 um

So the cause of the gap between global route and extraction is detours in
the finger-state file's region, which the global route (Metal2 0.5, Metal3
0.15, Metal4 and Metal5 0.05 of adjustment) saw as free, and which the
detailed router then had to route around. The next pass reserves more
routing room there; it is not changed in this pass.

The ECO stage reads the routed database, estimates from placement, reads the
scaled extraction over the estimate so that only the nets it changes are
estimated, and runs ``repair_design`` and ``repair_timing`` for setup and
hold. It legalizes only the new and resized cells, destroys the wires of the
nets on their pins, routes those incrementally and extracts again. Its first
attempt stopped with RSZ-0074 (buffering looked for global routes that a
routed database lacks); estimating from placement removed that. A second
round stopped inside ``repair_timing -setup`` with GRT-0703, so the stage
runs one round::

    repair_design: 123 slew, 75 fanout, 30 capacitance violations;
                   145 buffers inserted in 210 nets, 21 cells resized
    repair_timing -setup: 55 buffers, 59 cells resized, 31 pin swaps
    repair_timing -hold: 15 hold buffers
    792 nets routed again; detailed route converged to 0 violations

The first round left::

    eco-repair: corner slow  setup WNS  -2.169 ns, TNS  -111.372 ns, hold WNS   0.091 ns
    eco-repair: corner fast  setup WNS   3.155 ns, TNS     0.000 ns, hold WNS  -0.133 ns
    eco: electrical violations 211

The final stage added fill (261,996 cells) and took 328 s; the GDS holds
343 cells. The figures of the ECO column come from the project's own
extraction (the kit's rules, capacitance scaled 1.12 at the slow corner),
which reads setup about 0.8 ns worse than ``signoff`` does.

Hold misses left at the fast corner are at the pass-through stage's input
registers, for example ``txbus_in_data[81]`` to ``u_passthru.east_data[81]``
(-0.133 ns): the port drives the register's D pin directly, the register's
clock arrives 0.335 ns after the mean at the fast corner, and the hold repair
counted 0.051 ns there before routing.

Areas for the outline
---------------------

From ``scripts/check_layout_targets.tcl`` on the final database:

=============================  ==================
Figure                         Value
=============================  ==================
Standard-cell area, no fill    1,635,121 um2
SRAM area                      1,776,210 um2
Core (trial outline)           2,019.84 x 3,258.36 um
Utilization                    51.83%
Core for 53%                   1,997.76 x 3,224.34 um (6,441,457 um2)
Die for 53%                    2,038.08 x 3,262.14 um (6,648,502 um2)
Die ratio for 53%              1.6006
=============================  ==================

Sign-off
--------

The first ``signoff run signoff/rld.toml -j 8 --record`` on this pass was
stopped while its DRC was still running, with every other check printed
(structure and crossings then failed on configuration: the reserved command
bits and the crossings were listed in ``signoff/rld.toml`` at ``b8786f8``,
and ``--only structure,crossings`` passed 7 of 7 and 8 of 8 items).

The run was made again, complete, on the same final database, GDS and
synthesized netlist, with the configuration and pending list of commit
``5cc47bc``: ``signoff run signoff/rld.toml -j 7 --record`` in the ``func``
and ``shift`` modes, 6,524 s, most of it in DRC. It wrote
``runs/signoff.csv``. Its results::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        15 of 15 items passed, 65 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 173 s
    OPEN  antenna      0 of 1 items passed, 322 s
    PASS  placement    3 of 3 items passed, 322 s
    PASS  crossings    8 of 8 items passed, 361 s
    PASS  grid         7 of 7 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 397 s
    FAIL  electrical   6 of 19 items passed, 621 s
    PASS  parasitics   3 of 3 items passed, 623 s
    OPEN  slack        33 of 36 items passed, 651 s
    PASS  corners      12 of 12 items passed, 653 s
    PASS  macros       11 of 11 items passed, 698 s
    PASS  exceptions   3 of 3 items passed, 1449 s
    OPEN  clocks       14 of 16 items passed, 1457 s
    PASS  constrained  19 of 19 items passed, 1457 s
    PASS  sdc          21 of 21 items passed, 1499 s
    PASS  power        4 of 4 items passed, 1505 s
    PASS  gatesim      22 of 22 items passed, 1660 s
    PASS  routing      6 of 6 items passed, 1674 s
    PASS  ir           2 of 2 items passed, 1936 s
    OPEN  rtl          5 of 6 items passed, 2300 s
    PASS  lvs          11 of 11 items passed, 2492 s
    PASS  mutants      2 of 2 items passed, 2683 s
    PASS  drc          3 of 3 items passed, 6524 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
                  RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rld (not signed off): 24 passed; failed: electrical;
      open: rtl, antenna, slack, clocks

The misses, from the report::

    slack       setup/func/slow_1p08V_125C: -1.3805 ns, u_lane1.s3_ctx[0] to
                u_lane1.s4_sum_q[2]; 109 of 27724 endpoints miss, by 60.13 ns in all
    slack       hold/func/fast_1p32V_m40C: -0.015623 ns, u_decoder.g_bins[3].rri_bin[173]
                to u_decoder.stream_rri[8]; 2 of 27713 endpoints miss (shift alike)
    electrical  port_buffers: 76 ports meet logic with no buffer or pad between:
                mac_cmd_data[28], mac_cmd_data[30], mac_cmd_data[31], mac_cmd_ready,
                mac_res_data[0] and 71 more
    electrical  slew/func/slow_1p08V_125C: 112 pins over; worst 3.344 ns (at most 2.507)
                at u_finger_rf.g_entry[30].u_clock_gate.u_icg/GATE
    electrical  capacitance/func/slow_1p08V_125C: 38 pins over; worst fanout31133/X
                476.5 fF (at most 300); the typical and fast corners and the shift
                mode alike, and 8 SRAM data pins over slew at those corners
                (u_harq0.u_sram/A_DIN[30] 0.5437 ns at the fast corner, at most 0.38)
    antenna     106 nets break an antenna rule: _09157_ on Metal4 at u_decoder.g_4261/A0
                (ratio 541.40, at most 200.00) and 105 more
    clocks      slew/func/typ_1p20V_25C: 233.67 ps (at most 150),
                u_weighting.s8_chip[7]/CLK; 11 of 13556 pins over (shift alike)
    rtl         registers: 32 of 13695 registers' next states differ from the RTL:
                u_regs.core_rdata[*]; 1 register of the final netlist has no
                partner: u_regs.g_5607

The verdict is FAIL, not OPEN, because one miss was not on the pending
list: ``port_buffers`` (76 ports), which the stopped run had left among the
unprinted items. It is now a row of ``signoff/pending``; every other miss
was listed there, and the command shows those as OPEN with their rows.

The recorded figures (``runs/signoff.csv``, written by the command)::

    setup_slack_ns -1.38047     hold_slack_ns -0.015674    period_ns 9.2477
    cell_area_um2 1.63512e+06   core_area_um2 6.58137e+06  die_area_um2 6.79062e+06
    wire_length_um 6.71828e+06  power_mw 96.6726           synth_cells 73676
    bench_tap_chips_per_chip 96 bench_ack_latency_cycles 26
    timed_endpoints 68708       excepted_endpoints 322     exceptions 15

Causes read since:

- ``rtl``: ``u_regs.g_5607`` is a register that Yosys's FSM extraction
  created when it recoded ``u_regs.link_state`` and ``u_regs.read_class``
  (the synthesis log names both as FSMs); the proof finds no RTL partner for
  it. Synthesis now runs without FSM extraction (run 006).
- ``antenna``: the flow's own ``check_antennas`` on the detailed-routed
  database (before the ECO) already found 79 nets; the diodes placed at
  global route judge the guides, not the wires. The flow now repairs
  antennas on the routed wires (run 006).
- ``clocks``: the 11 pins hang on ``clknet_8_205_0_clk_regs``, a leaf net
  of the tree whose five registers spread over 864 um of half-perimeter, on
  one ``sg13g2_buf_16``.

Own checks
----------

``scripts/run_own_checks.sh build/rld/final/rld_top.odb`` passed all three
checks::

    SCAN PASS: 8 chains, 13556 flops
    FIGURE xprop_unknown_outputs_x 0
    ok    outline 2060.16 x 3296.16 um, height over width 1.6000, 1.6 within 2%
    ok    utilization 51.83% of the core, cells and macros, at most 53%
    FIGURE clock_core_clk_slow_insertion_ns 3.852   (min 3.493, max 4.457)
    FIGURE clock_core_clk_fast_insertion_ns 1.758   (min 1.607, max 2.107)
    FIGURE clock_ring_clk_slow_insertion_ns 0.621   (min 0.611, max 0.635)
    FIGURE clock_ring_clk_fast_insertion_ns 0.268   (min 0.258, max 0.280)
    OWN CHECKS PASS

The clock figures read the final extraction at each corner; the spread over
all registers is 0.964 ns (slow) and 0.500 ns (fast) on core_clk, and
0.024 ns on ring_clk. The SRAM clock pins arrive at 2.279 to 2.772 ns (slow).
