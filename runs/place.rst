===========================================
Run r04: placed trial netlist at 96 entries
===========================================

The complete RTL with TRACKER_ENTRIES = 96 was taken from a clean checkout of
commit 08d27d5 through synthesis, floorplan, pins, taps, power grid, scan
swap, global placement, scan stitching and repair (``make place``, 59 s on
eight threads).

============================== ===============================
Figure                         Value
============================== ===============================
synthesized cells              29,060 (SLVT 1.8%), 7,100 registers, 107 clock gates
core                           172.80 x 114.48 um, die 177.12 x 118.08 um
utilization at the floorplan   52.99% (4,294 um2 cells, 6,189 um2 macros)
placed cells                   34,021 without 2,582 taps, SLVT 0.6%
scan flops                     7,094 in 16 chains (15 on clk, 1 on pclk)
SS setup, ideal clocks         WNS +169.0 ps, TNS 0
hold before the tree           -8.6 ps (repaired after the clock tree)
============================== ===============================

The worst paths are the tracker's full flag from the busy flops (+169 ps,
26 cells) and the carry chains of the 32-bit event counters (+177 ps). The
trial netlist meets the bound of 5% of the period (-56 ps) with 225 ps to
spare, so no RTL change was made for timing at this stage.

The equivalence check of the placed netlist with the RTL (scan enable held
at 0), the floorplan check and its run on a corrupted copy, and sign-off's
early checks (sdc, constrained, exceptions, taps) passed on the same
checkout. The run's reports are not kept; the figures above are copied from
its placement summary.
