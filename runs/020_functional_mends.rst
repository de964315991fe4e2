.. ===========================================================================
.. 020_functional_mends.rst    Four functional mends, built and signed off
.. ===========================================================================

================================================
Run 020: Four Functional Mends, Built and Signed
================================================

.. image:: 020_functional_mends.png
   :width: 300
   :alt: Run 020's final database

*Run 020's final database (RTL ``ac26af0``, flow ``efce78b``): H-ARQ SRAMs
on the east edge, window SRAMs at the west edge, the pass-through stages at
their pins.*

Run 020 builds the clock-gated RTL of run 019 with four functional mends and
signs it off. Two builds of ``5ea78a1`` (RTL of ``ac26af0``, flow unchanged
since ``efce78b``) ran side by side from empty build folders with
``make views THREADS=8``, one in the working checkout (A) and one in a clean
clone (B), on one machine of the project's kind (15 cores).

The mends
---------

Each defect was found against the requirements, the cdma2000 standard or
the documents, and each has a test that fails on the RTL before
``ac26af0`` and passes on it.

================================  ==========================================  ======================================
Defect                            Mend (``ac26af0``)                          Test, before / after
================================  ==========================================  ======================================
Short PN codes ran on the         Feedback ``s[1,5,6,7,9,14]`` (I) and        ``make pn-check``: RTL 202 of 260
reciprocal polynomials, period    ``s[2,3,4,8,9,10,11,14]`` (Q), inverted     chips wrong and period 32,767 / 260 of
2^15 - 1, no inserted zero        when bits 13:0 are zero                     260 and 32,768; model 11 checks fail /
                                                                              pass. Vectors regenerated
A core reset dropped words of     ``east_valid`` and ``txbus_out_valid``      Locked bench runs ``core_reset`` and
the transmit bus                  have no reset                               ``test_mode`` fail / pass
A ring answer could carry the     ``answer_data`` holds ``read_data`` from    ``make ring-test``: 161 failures, 137
halves of two READs               word 0 of the answer                        torn / 1,804 answers, 0 failures
ACK latency grew without bound    Elaboration stops unless ``CONTEXTS`` is    ``make contexts-check``: 40 and 48
with slips at 48 contexts         32                                          elaborate / stop
================================  ==========================================  ======================================

The tracking run gained a second epoch, after a core reset, with four users
on one set of paths, all 32 contexts enabled and TRACK = 0x0000_0004 on
noise for 2,400 chips (4,426 slips in the model). The run's worst ACK
latency is 30 cycles, and 34 is the worst over all runs (``ack_align``). The
slips case was first a run of its own, but the design check allows at most
twelve bench runs. With release 1.2's sources patched by the same mends
(``tests/gating/mends.patch``), ``make gate-probe`` passed 12 of 12 runs in
lockstep and ``make gate-equiv`` proved 8 of 8 units. The four-state check
now tests ``txbus_out_valid`` only where ``txbus_in_valid`` of two edges
before was known, since the valid follows its input through reset; it had
counted 18 unknown edges with unknown inputs in reset (``2079f06``).

The build
---------

Stage figures of build A, slow corner unless marked:

==========  ========  =========================================================
Stage       Time (s)  Result
==========  ========  =========================================================
synth       -         62,049 cells, 327 clock gates (time not logged)
place       1,009     68,572 cells, 48.8%, setup +0.164 ns
cts         320       mean 2.760 ns, spread 0.636 ns; setup +0.021, fast hold
                      +0.081 ns; 51.6%
grt         295       setup -0.227, fast hold +0.080 ns; 0 overflow; 51.8%
drt         2,308     0 routing violations; 63 antenna nets, 0 after two rounds
eco         2,773     routed: setup +0.290, fast hold -0.010 ns, 813 electrical
                      violations; rounds 1 and 2 route 758 and 87 nets again,
                      round 3 none: setup +0.488, fast hold +0.088 ns, 52 left
pins        567       2 SRAM pins over 0.500 ns left (0.513 ns, ``u_harq4`` and
                      ``u_harq5`` ``A_DIN[11]``)
portclk     361       nothing to move
final       102       setup +0.488, fast hold +0.087 ns; mean 2.348 ns, spread
                      0.676 ns (no derate)
==========  ========  =========================================================

The stages from synthesis to the final database took 7,768 s. Builds A and B
wrote the same databases at every stage (``md5sum``), the same views byte for
byte, the same SPEF apart from its date line, and GDS files that
``strmcmp`` finds equal (they differ only in their time stamps). Unlike run
019, no ECO round was dropped, and no net of the final SPEF has resistors in
two parts (a probe over every ``*D_NET``, not committed).

The sign-off
------------

``make signoff THREADS=8`` in checkout A, after the views were committed
(``dd1856c``), ran every check on the final database:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  lvs          11 of 11 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 3308 s
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL rld (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

``record`` compares with ``runs/signoff.csv``, which still held release
1.2's figures (power 78.734 against 59.31 mW, synthesized cells 71,415
against 62,041, timed endpoints 73,525 against 78,582). The run in clone B
renews the file (below). Of the own checks, the scan shift simulation and
the four-state simulation passed and ``check_layout_targets`` failed on the
spread (0.710 ns, at most 0.5), so the command exited non-zero.

In clone B, at ``1ad3d4c`` (``dd1856c`` and the integration notes),
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` reused every stage and
the views, wrote the new ``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3662 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rld: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable in that clone, which has no locked copy beside
it; it passed in checkout A. Its figures equal A's, and the own checks gave
the same result (layout targets fail on the spread). The table compares
with release 1.2:

=========================================  =====================  =====================  =====================
Figure                                     Release 1.2 (run 018)  Run 020                Aim
=========================================  =====================  =====================  =====================
Setup, slow (sign-off / flow final)        +0.469 / +0.469 ns     +0.488 / +0.488 ns     at least +0.30 ns
Hold, fast (sign-off / flow final)         +0.084 / +0.082 ns     +0.031 / +0.087 ns     at least +0.05 ns
Total power (sign-off)                     78.73 mW               59.31 mW               at most 74.8 mW
Clock-network power (sign-off)             28.68 mW               31.25 mW               at most 26.7 mW
Sequential power (sign-off)                41.68 mW               19.39 mW
core_clk mean / spread, slow, late derate  2.387 / 0.517 ns       2.466 / 0.710 ns       3.0 / 0.5 ns
Clock slew, typical (sign-off)             93.37 ps               121.33 ps              at most 150 ps
Port registers from the mean, slow         0.278 ns               0.311 ns               at most 0.5 ns
Static IR drop VDD / VSS                   0.086 / 0.088%         0.054 / 0.052%         at most 3%
Utilization (own check)                    51.76%                 51.81%                 at most 53%
Synthesized cells                          71,415                 62,041 (sign-off)
=========================================  =====================  =====================  =====================

The worst fast hold in sign-off is the input path from ``ant_data[5]`` to
``u_sample_in.data_q[5]`` (+0.031 ns), where the flow reads +0.087 ns as its
worst. The port budgets count from a reference register that the sign-off
command's SDC procedure picks when the SDC is read, so the flow and sign-off
may measure input paths from different registers; this was not traced.

What is open
------------

- Clock-network power 31.25 mW against 26.7 mW, and the core_clk spread
  0.710 ns against 0.5 ns (``signoff/pending`` project rows).
- Fast hold +0.031 ns in sign-off, under the +0.05 ns aim; the flow reads
  +0.087 ns and repairs nothing there.
- 1,345 register clock pins over 0.150 ns at the slow corner behind gate
  copies, which the ECO cannot resize (sign-off's clock slew, at the
  typical corner, passes at 121.33 ps).
- Mutant survivors 6, 7, 23, 96 and 101, as in run 019.
- The bench crosses the inserted zero of the PN I sequence in one run and
  that of Q in none; ``make pn-check`` covers both at unit level.
