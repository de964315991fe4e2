.. ===========================================================================
.. 014_clean_checkout_release.rst    Release 1.0 rebuilt from a clean checkout
.. ===========================================================================

==============================================
Run 014: Release 1.0 from a Clean Checkout
==============================================

Run 014 rebuilds release 1.0 from a clean clone of commit ``eabfa15``,
with an empty build folder, by the one command of the README::

    make signoff THREADS=8

It runs every stage from synthesis to GDS, builds the views and then the
sign-off run in both modes. Run 013's database was built in two build
folders (run 012's stages up to the ECO, then the ``pins`` stage), so this
run is the first to show that the committed stages alone give the
released layout.

Result
------

The sign-off run ended **SIGNOFF PASS** with 31 checks passed, and frozen,
levels and faults not applicable. The record check passes as well: every
figure equals the one in ``runs/signoff.csv`` (run 013's sign-off run),
and the rebuilt views equal the committed ones (check ``rebuilt``).

=====================  =====================  =====================
Figure                 Run 013 sign-off       Run 014 sign-off
=====================  =====================  =====================
Setup WNS, slow        +0.3558 ns             +0.3558 ns
Hold WNS, fast         +0.082191 ns           +0.082191 ns
Power                  103.299 mW             103.299 mW
Cell area              1.65171e+06 um2        1.65171e+06 um2
Wire length            6.38552e+06 um         6.38552e+06 um
=====================  =====================  =====================

The flow's own figures repeat those of runs 012 and 013 exactly at 8
threads: global route -0.510 ns of setup, the ECO from +0.158 to +0.159 ns
of setup and +0.079 to +0.081 ns of hold in three rounds, the ``pins``
stage 50 pins, 31 buffers and 62 nets routed again (one pin left at
0.502 ns), final setup +0.160 ns and hold +0.081 ns, 338,370 cells with
fill.

Time
----

The whole command took 12,047 s (3 h 21 min) with 8 threads on a 15-core
machine that ran nothing else of weight. The long stages:

===========  =========
Stage        Time (s)
===========  =========
place        846
cts          321
grt          306
drt          3,069
eco          2,887
pins         947
final        90
drc          3,041
===========  =========

The drc check of the sign-off run (the kit's deck on the merged GDS) is a
quarter of the whole.

Own checks
----------

``make signoff`` runs the own checks after the sign-off run and exits 2
when one fails:

- ``scripts/scan_shift_sim``: passes, 8 chains.
- ``scripts/four_state_sim``: passes.
- ``scripts/check_layout_targets.tcl``: fails, utilization 53.22% of the
  core against the 53% of the requirements' outline. Run 015 works on it.

Picture
-------

No picture was taken of this build before the machine that held it was
replaced. Its figures equal run 013's, whose database is run 012's with
31 buffers, so ``012_read_selects_routed.png`` shows its layout.
