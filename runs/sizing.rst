======================================
Runs r01 to r03: sizing of the tracker
======================================

The first synthesis and placement of the complete RTL were made at three
values of TRACKER_ENTRIES, to choose the value that brings the placed cell
count nearest the planned 50,000. Each run went through synthesis, floorplan,
power grid, scan swap, global placement, scan stitching and repair, and was
timed at SS with ideal clocks, OCV, aging, the macro derate and uncertainty.

1 Results
=========

The three runs gave the figures below (placed cells without taps and row
ends).

================ ============ ========= ============ ============= ============ ==========
TRACKER_ENTRIES  Synthesized  Registers Placed cells Core (um)     WNS (ps)     Hold (ps)
================ ============ ========= ============ ============= ============ ==========
32 (r02)         24,741       5,599     29,205       165.9 x 110.2 +127         not read
64 (r01)         26,736       6,371     31,592       169.3 x 112.3 +143.4       -10.7
96 (r03)         28,983       7,100     33,662       172.7 x 114.5 +244.2       -7.9
================ ============ ========= ============ ============= ============ ==========

Runs r01 and r02 used the flow of commit d00e663; r02 was made before the
macro halo was narrowed, so its core is approximate. Run r03 used the RTL of
commit 20a3522 with the flow of d00e663. Hold before the clock tree is not
repaired and is shown only for reference.

2 Decision
==========

The units came out far smaller than the plan's estimates: the executor and
walker need about 2,400 cells against 11,000, and the pipeline about 12,300
against 10,000 with the valid flags. The tracker costs about 70 cells an
entry, so even 96 entries leave the block about 16,000 cells below 50,000.
TRACKER_ENTRIES is set to 96, the largest value allowed, which comes nearest
the planned size and leaves 32 entries of margin over the 64 that one
translation a cycle needs. No logic was added to reach a size.

The worst paths at 96 entries start at the ready input of the message port
(+244 ps into the head register of the output queue) and in the executor's
error code (+251 ps). The placed design meets the 5% bound (-56 ps) with a
wide margin, so no RTL change was needed for timing.

3 Not checked
=============

Hold was not repaired before the clock tree. The 32-entry run was not
repeated with the final floorplan settings.
