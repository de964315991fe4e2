.. ===========================================================================
.. 001_planned_outline_place.rst    First placement on the planned outline
.. ===========================================================================

=========================================
Run 001: First Placement, Planned Outline
=========================================

The first pass took the full RTL at 32 contexts through synthesis, floorplan,
scan replacement, power grid and placement on the planned outline (core
1,757.76 x 2,835.00 um, die 1,798.08 x 2,872.80 um) at 9.2477 ns. Timing is at
the slow corner with scan flops, clock gates, 5% OCV and the specification's
uncertainty, with ideal clocks and placement wire estimates.

Report lines (``build/rld/place/place_report.txt``)::

    Standard cells                79589
    Standard cell area          1421261 um2
    Macro area                  1776210 um2
    Core area                   4983250 um2
    Utilization                    64.2 %
    worst slack max 0.988
    worst slack min -0.545
    tns max 0.000
    u_harq4.rdata[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.635    7.647    0.988 (MET)

The worst path is an H-ARQ SRAM read into its capture flop, which the flow fixes
at the macro pins. The worst logic paths were the lane's S3 to S4 pilot update
(33 logic levels, +1.06 ns) and the H-ARQ combine data (25 levels, +1.47 ns).

Diagnosis
---------

Setup meets the 5% bar (WNS no worse than -0.46 ns) with +0.99 ns. The cell
count is 2.6 times the planned 31,000 (73,684 after synthesis, 13,556 flops),
so the planned core, sized for 0.87 mm2 of cells, is filled to 64.2% before
the clock tree and repair. A trial global route on this placement showed
3,262 overflow, most of it over the H-ARQ strip: the six SRAMs share one read
multiplexer and one write-data bus, so their read buses run north-south over
the macros, where Metal1 to Metal4 are blocked. Fixing the capture flops at
the pins had cut the overflow from 5,387 to 3,151 in an earlier trial, and a
full blockage over the channel middle raised it to 5,465.

Fix
---

The outline is enlarged to a trial size for 53% after the tree and repair:
die 2,060.16 x 3,296.16 um, core 2,019.84 x 3,258.36 um (run 002). The
congestion over the strip is left for the clock-tree and routing stages to
judge at global route.

Before and after
----------------

=====================  ==============  ===============
Figure                 Run 001         Run 002
=====================  ==============  ===============
Core (mm2)             4.98            6.58
Utilization            64.2%           see run 002
Setup WNS, slow        +0.988 ns       see run 002
=====================  ==============  ===============

Not checked: hold (not repaired at placement), the shift mode's timing, the
trial global route's figures beyond the overflow count.
