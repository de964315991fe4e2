.. ===========================================================================
.. 012_read_selects.rst    Read selects, routed and repaired
.. ===========================================================================

=============================================
Run 012: Read Selects, Routed and Repaired
=============================================

This pass rebuilt ``rld_top`` from synthesis with 8 threads, from commit
``1e2c5a9``. It is the first pass of the finger-state file whose read context
is decoded at S1 into one-hot select flops (``b125f81``), so that the S2 read
is a single AND-OR level behind flops. The flow is run 011's (wire estimates
with the extraction's corner scale, a 1.0 ns slew limit in the repairs, the
clock tree of run 010) with the sign-off extraction settings (``d708546``)
and the ECO in rounds of their own (``1e2c5a9``).

Results to global route
-----------------------

The figures below are the flow's own, at the slow corner with the scaled
estimates; hold is at the fast corner.

==============  ===================  ===================
Stage           Run 011              Run 012
==============  ===================  ===================
Synthesis       71,697 cells         71,423 cells
Placement WNS   -0.185 ns            +0.010 ns
Tree, repaired  +0.104 ns, hold      +0.008 ns, hold
                +0.071 ns            +0.071 ns
Tree spread     0.782 ns             0.923 ns
Global route    0 overflow           0 overflow
Routed, after   -0.277 ns, hold      -0.510 ns, hold
repair          -0.220 ns            -0.034 ns
Utilization     53.1%                53.1%
==============  ===================  ===================

The file's read path is gone from the worst endpoints. At placement the
file's worst path is a write into an entry field at +1.595 ns, against
+0.032 ns on the read in run 011, so the aim of 1.5 ns of placed slack on
the file's paths is met. At global route the file has no endpoint among
the 60 worst.

The worst endpoints at global route are in the H-ARQ combiner and the
scheduler. The 60 worst endpoints fall by start point as follows:

==============================================  =========
Start point                                     Endpoints
==============================================  =========
``u_harq.combine_ram[2]``                       28
``soft_ready`` (port into ``u_harq``)           11
``mac_res_ready`` (port into ``u_mac_port``)    9
``u_lane0.out_y_i[3]`` (into ``u_weighting``)   3
``u_scheduler.g_user[0].index[0]``              3
``u_harq.stream_qpsk`` (SRAM enables)           5
``u_scheduler.g_user[2].user_state[1]``         1
==============================================  =========

::

    -0.510  28  u_harq  u_harq  u_harq.combine_ram[2]$_DFFE_PN0P_/CLK -> u_harq.combine_data[20]$_DFFE_PN0P_/D
    -0.264  17  u_harq  u_harq0 u_harq.stream_qpsk$_DFFE_PN0P_/CLK -> u_harq0.u_sram/A_WEN
    -0.128  30  u_scheduler u_scheduler u_scheduler.g_user[0].index[0]$_DFFE_PN0P_/CLK -> u_scheduler.tap_addr[15]$_DFF_PN0_/D

The combiner's path starts at the 3-bit SRAM select ``combine_ram``, which
selects one of six 64-bit SRAM read words for the saturating byte-wise sum
(``rtl/rld_harq.sv``, ``combine_old``) and is loaded in the idle state,
three cycles before the sum is taken. Behind the select lie its fanout to
the 64-bit 6:1 multiplexer, the 9-bit adders and the saturation; the path's
28 levels were not broken down by stage for this record. The same
cure as the file's read selects applies (a one-hot select register loaded
with ``combine_ram``), or a multicycle exception with a proof that the
select is stable from the idle state to the sum. Neither has been made.

The layout picture is the global-route stage's database.

Detailed route
--------------

Detailed route from this database reached no violation, and its antenna
rounds left no net over the rule, in 5,731 s::

    drt: antenna round 3 leaves 0 nets
    drt: 0 routing violations

The ECO stage extracted the routed database with sign-off's settings
before its first round::

    eco-routed: corner slow  setup WNS  -0.090 ns, TNS    -0.090 ns, hold WNS  -0.062 ns
    eco-routed: corner fast  setup WNS   3.087 ns, TNS     0.000 ns, hold WNS  -0.065 ns
    eco-routed: worst-path nets 1145, wire capacitance against global route: median 0.68, 90th 0.97, max 1.72
    eco-routed: setup WNS at global route -0.510 ns, now -0.090 ns

The routed design reads 0.42 ns better than global route here, where run
011 read 0.33 ns worse and run 009 2.47 ns worse. The scaled estimate now
runs above the routed wire capacitance on nine nets in ten of the worst
paths.

The ECO's first round repaired and routed again with no routing violation
and no antenna net left, in the flow's own timing (sign-off's extraction
settings)::

    eco-repair: corner slow  setup WNS   0.158 ns, TNS     0.000 ns, hold WNS   0.256 ns
    eco-repair: corner fast  setup WNS   3.087 ns, TNS     0.000 ns, hold WNS   0.079 ns
    eco: electrical violations 140
    eco: core_clk   slow        13648      3.382      3.884      4.396      1.015

Setup and hold are met in the flow's own timing, which read run 011 0.16 ns
worse than sign-off. The 140 electrical violations count the flow's 1.0 ns
slew limit as well as Liberty's, so a second round followed.

ECO rounds and final database
-----------------------------

The ECO stage was run again from the routed database with commit
``959a0bf``, which adds a repair of register clock pins over 150 ps of
slew at the slow corner (run 011's sign-off run had missed the typical
corner's clock slew limit at one register hung on a 400 um branch net). On
run 011's database the new step found that register at 0.297 ns (sign-off
read 0.293 ns) and one more at 0.173 ns, buffered both, and then read no
pin over the limit. On run 012 it found no clock pin over 150 ps in any
round, so the first round repeated the earlier one exactly. The rounds
read as follows (flow's own timing, slow corner setup, fast corner hold).

=====  ===============  ==========  ==========  ==========  ============
Round  Repairs          Nets        Setup (ns)  Hold (ns)   Electrical
                        rerouted                            violations
=====  ===============  ==========  ==========  ==========  ============
Start                                -0.090      -0.065      788
1      130 resized,     845          +0.158      +0.079      140
       107 buffers,
       98 hold buffers
2      16 resized,      74           +0.159      +0.081      36
       9 buffers,
       2 hold buffers
3      1 resized,       2            +0.159      +0.081      36
       1 buffer
=====  ===============  ==========  ==========  ==========  ============

The ECO took 6,217 s with 8 threads and the final stage 204 s. The 36
violations left are mostly against the flow's own 1.0 ns limit (scan enable
nets of the clock gates at up to 1.26 ns, which repair_design does not
touch under the scan-enable case analysis), and 8 are SRAM inputs over
their Liberty limit of 0.5952 ns. repair_design judged the nets that it
had buffered with placement estimates, so their rerouted wires came back
over the limit and the third round found almost nothing to repair.

A trial third round with ``repair_design -slew_margin 20`` on the second
round's database found 608 slew violations, inserted 150 buffers and
rerouted 1,552 nets. It was stopped in its antenna repair, before its
extraction, so its result is not known.

The picture below is the final database.

.. image:: 012_read_selects_routed.png
   :width: 450

Sign-off run
------------

``signoff run signoff/rld.toml -j 7 --record`` ran on the final database,
GDS and views at commit ``0d80680`` (both modes, 5,611 s, drc the longest
check)::

    OPEN  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 8 pins over; worst u_window0.u_sram/B_ADDR[5] 0.6672 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_harq1.u_sram/A_DIN[19] 0.4976 ns (at most 0.476)
    PASS  slack        36 of 36 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row rld:clocks:slew/*/typ_1p20V_25C: remove the row
    PASS  drc          3 of 3 items passed, 5611 s
    SIGNOFF FAIL rld (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, levels, faults, record

Setup is met by 0.360 ns at the slow corner and hold by 0.084 ns at the
fast corner, in both modes. The worst setup endpoint is an H-ARQ SRAM write
enable. The flow's own timing read +0.159 ns, the 0.20 ns of pessimism
being the PDK Liberty's pin-capacitance ranges (run 011 record, Flow and
sign-off timing). Clock slew is met at the typical corner (89.98 ps
against 150), so the clocks check failed only on its stale pending row,
which was removed afterwards. IR drop is 1.044 mV and power 103.30 mW. The
electrical misses are the SRAM inputs that run 013 repairs.

===================  ==============================  ==============================
Figure               Run 011 (two partial runs)      Run 012
===================  ==============================  ==============================
Setup WNS (slow)     +0.078 ns                       +0.360 ns
Hold WNS (fast)      +0.072 ns                       +0.084 ns
Slew pins            7 (slow)                        8 (slow), 1 (typ), 1 (fast)
Clock slew (typ)     241.74 ps at 1 pin              89.98 ps, met
IR drop              1.52 mV                         1.044 mV
Power                103.0 mW                        103.30 mW
drc                  not run                         passes
===================  ==============================  ==============================
