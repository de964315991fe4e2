.. ===========================================================================
.. 013_sram_pin_repair.rst    SRAM input slew repair on run 012
.. ===========================================================================

=====================================
Run 013: SRAM Input Slew Repair
=====================================

Run 013 is run 012's routed and repaired database with one more stage. Run
012's complete sign-off run (commit ``0d80680``) met setup and hold in both
modes at every corner and passed every check but two. Electrical left 8
SRAM input pins over their slew limit at the slow corner and 1 at the
typical and fast corners. Clocks failed only on a pending row that nothing
failed under any more (removed in ``3035177``).

Cause
-----

Each failing pin sits at the end of a long net from a small buffer that
placement inserted, for example::

    PIN u_window0.u_sram/B_ADDR[5] slew 0.667 net net27983 driver place27983 sg13g2_buf_4
        fanout 3, net box 65.7 x 479.8 um, slew at the driver 0.459 ns
    PIN u_harq1.u_sram/A_DIN[19]   slew 0.641 net net28776 driver place28776 sg13g2_buf_8
        fanout 7, net box 53.9 x 774.6 um, slew at the driver 0.234 ns

The resizer in the ECO rounds judged these nets with placement estimates
once it had touched them, so three rounds left them over the limit (run
012 record, ECO rounds).

Fix
---

A new stage, ``pins`` (``flow/pins.tcl``, commit ``77d5c36``), runs
between the ECO and the final stage. It extracts the routed database,
lists every SRAM input pin whose slew at the slow corner exceeds 0.50 ns
(the limit is 0.5952 ns), and puts an ``sg13g2_buf_4`` at the centroid of
each net's SRAM pins. Only the new buffers are legalized, and only their
nets are routed again. The repair is dropped if setup or hold gets worse.

The stage found 50 pins on 31 nets (13 on ``u_harq1``, 10 each on
``u_harq4`` and ``u_harq5``, the rest spread over the other SRAMs)::

    pins: 50 SRAM pins over 0.500 ns at the slow corner
    pins: 31 buffers, 62 nets routed again
    pins: antenna round 1 leaves 0 nets
    pins: 0 routing violations
    pins: corner slow  setup WNS   0.160 ns, TNS     0.000 ns, hold WNS   0.256 ns
    pins: corner fast  setup WNS   3.088 ns, TNS     0.000 ns, hold WNS   0.081 ns
    pins-after: SRAM pin u_harq4.u_sram/A_WEN on _23593_ at 0.502 ns
    pins-after: 1 SRAM pins over 0.500 ns at the slow corner
    pins took 1981 s

The one pin left over the aim is under the limit. The stage took 1,981 s
with 8 threads on a machine that was also running a sign-off run, and the
final stage 177 s.

Results
-------

The figures below are the flow's own (slow corner setup, fast corner hold).

============================  ===========  ===========
Figure                        Run 012      Run 013
============================  ===========  ===========
Setup WNS                     +0.159 ns    +0.160 ns
Hold WNS (fast)               +0.081 ns    +0.081 ns
Worst SRAM input slew (slow)  0.667 ns     0.502 ns
SRAM pins over 0.5952 ns      8            0
Cells in the final database   338,341      338,370
============================  ===========  ===========

Sign-off run
------------

``signoff run signoff/rld.toml -j 7 --record`` ran on run 013's final
database, GDS and views at commit ``4a660da``, in both modes, with an empty
pending list. It passed every check::

    PASS  electrical   19 of 19 items passed, 322 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  clocks       16 of 16 items passed, 645 s
    PASS  drc          3 of 3 items passed, 4984 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rld: 30 passed; not applicable: frozen, levels, faults, record

The electrical items read as follows at the slow corner::

    slew/func/slow_1p08V_125C 0 pins over; worst u_harq4.u_sram/A_WEN 0.502 ns (at most 0.5952)
    slew/func/typ_1p20V_25C 0 pins over; worst u_harq1.u_sram/A_DIN[15] 0.3607 ns (at most 0.476)
    slew/func/fast_1p32V_m40C 0 pins over; worst u_harq1.u_sram/A_DIN[15] 0.2826 ns (at most 0.38)

The figures of the two sign-off runs compare as follows.

=================  ===============================  ===============================
Figure             Run 012 (``0d80680``)            Run 013 (``4a660da``)
=================  ===============================  ===============================
Verdict            FAIL (clocks), electrical open   PASS
Setup WNS (slow)   +0.360 ns                        +0.356 ns
Hold WNS (fast)    +0.084 ns                        +0.082 ns
Slew pins          8 slow, 1 typical, 1 fast        0
Worst SRAM slew    0.667 ns (at most 0.5952)        0.502 ns
Clock slew (typ)   89.98 ps                         89.98 ps
IR drop            1.04 mV VDD, 0.901 mV VSS        1.04 mV VDD, 0.901 mV VSS
Power              103.30 mW                        103.30 mW
Cell area          1,651,251 um2                    1,651,706 um2
Utilization        53.21%                           53.22%
=================  ===============================  ===============================

The worst setup endpoint is still the H-ARQ write enable
(``u_harq.stream_qpsk`` to ``u_harq3.u_sram/A_WEN``), and the worst hold the
antenna input ``ant_data[9]`` into ``u_sample_in.data_q[9]``. The own
checks on the final database pass the scan shift and the four-state
simulation, and the utilization script reports 53.22% against 53%, its one
miss. Not run for this database: ``make signoff`` from a clean checkout,
which would rebuild every stage from synthesis.
