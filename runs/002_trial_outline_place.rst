.. ===========================================================================
.. 002_trial_outline_place.rst    Placement on the trial outline
.. ===========================================================================

======================================
Run 002: Placement on the Trial Outline
======================================

Run 001 filled the planned core to 64.2% before the clock tree, so the core
was enlarged to the trial outline for 53% after the tree and repair
(Reverse-Link Demodulator Specification, section 15.1): core 2,019.84 x
3,258.36 um inside a die of 2,060.16 x 3,296.16 um. The H-ARQ datapath
(``u_harq``) was given an inclusive region 250 um wide west of the SRAM strip,
because run 001 placed the read multiplexers in line with the pins and the
read buses then crossed the macros. Everything else is as in run 001.

Report lines (``build/rld/place/place_report.txt``)::

    Standard cells                79634
    Standard cell area          1421724 um2
    Macro area                  1776210 um2
    Core area                   6581366 um2
    Utilization                    48.6 %
    worst slack max 0.988
    worst slack min -0.553
    tns max 0.000

The floorplan check (``make check``) passed every item: outline ratio 1.613
for the core, utilization 48.6% (at most 53%), H-ARQ strip flush east and
north with 80 um channels and 20 um gaps, window SRAMs R0 over MX with a 60 um
channel at mid-height, no cell in a keep-out, 448 capture flops within 30 um
of their pins, 486 pins on their edges, TopMetal1 as top layer with nothing on
TopMetal2, and eight closed chains holding all 13,556 scan flops (1,914 a core
chain, 158 on the ring chain), none ending on a synchronizer's first stage.

Before and after
----------------

=====================  ==============  ===============
Figure                 Run 001         Run 002
=====================  ==============  ===============
Core (mm2)             4.98            6.58
Cells                  79,589          79,634
Utilization            64.2%           48.6%
Setup WNS, slow        +0.988 ns       +0.988 ns
Hold WNS (ideal)       -0.545 ns       -0.553 ns
=====================  ==============  ===============

The worst setup path is unchanged: an H-ARQ SRAM read into its capture flop
(7.647 ns of 8.635 ns required). The placed design meets the 5% bar of the
trial netlist (WNS no worse than -0.46 ns) with 1.45 ns to spare.

Not checked here: hold (repaired at the clock-tree stage), the shift mode, and
routability, which the global route of the next stage judges.
