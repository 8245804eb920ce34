=====================================================
ECO runs: the MAPTI rule of release 1.3 in metal only
=====================================================

The runs below built the metal-only fix of plan section 16 on the routed
database of release 1.2 (run whole8, commit 3b3b87f), which none of them
changed. Each one decided a step of the ECO's flow. The release run's
record is in section 6.

1 Runs
======

The table below gives each run with what it showed. Slacks are sign-off's
or, where marked, the flow's on extracted parasitics.

========= ========================================= ==========================================
Run       Change                                    Result
========= ========================================= ==========================================
eco-r1    first wiring; the 12 nets routed on M2    routed netlist equal to the patched RTL;
          to M7 from the wired DEF, spliced back    frozen check: 10 nets with new V1 vias on
                                                    M1; neighbours' extraction moved, clock
                                                    leaf nets up to 3%
eco-r2    the ECO's nets on M2 to M4                sign-off slack, electrical and clocks
                                                    pass (setup SS +169.6 ps, hold FF +6.0);
                                                    the database read back from DEF lost its
                                                    holds and records, and its LEF listed the
                                                    supply pins first
eco-r3    route in the database itself, other       LEF byte-identical to release 1.2, holds
          wires set aside and attached again        kept; every own check passes
eco-w1    whole sign-off of eco-r2                  frozen fails on an exception that named
                                                    no change; all else passes (section 5)
========= ========================================= ==========================================

2 Join points
=============

The fix changes the next state of 11 registers of the executor, found by
comparing the cones of release 1.2's routed netlist with the netlist of the
patched RTL on 8,192 random vectors, a quarter of them with the executor in
its decode state holding a MAPTI below 8192. The search was first made with
scratch scripts; ``make eco-join-points`` repeats it (23 s) and gives the
same four single nets and two pairs::

   single nets that fix some registers and break none: 4
     _11354_      10 of 11
     _11379_      10 of 11
     _11380_      8 of 11
     net26236     10 of 11
   pairs that fix every changed register: 2
     _11354_ + _11379_
     _11379_ + net26236

No single net of those cones gives the fixed function when the new
condition is joined to it by an OR, and two pairs of nets do:
``net26236`` or the AND5 output ahead of its buffer (``_11354_``), each
with ``_11379_``. The fix takes the buffered net, whose loads
lie near the spares. The inverted MAPTI decode and the true-polarity INTID
bits already had nets of their own, so the condition takes two NOR2 gates.

The routed netlist of eco-r1 was proved equal to the patched RTL::

   [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
   certificate of mode replace, with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0

3 Routes
========

eco-r1 routed the 12 touched nets on M2 to M7. The router laid 254 um of
wire, 33 um of it on M5. In the extracted parasitics of the ECO, 1,115 nets
near the new wires changed their capacitance by more than 0.01%, 43 of them
clock nets. eco-r2 keeps the ECO's nets on M2 to M4, the layers that the
spares' reach of plan section 13.3 assumes, and off the clock trunks on M5
to M7. Its route took 255 um of wire, none above M4. The count of nets
whose capacitance moved stayed about the same (1,193, 43 of them clock
nets), since most of the coupling is to wires that cross the new ones: the
clock nets changed by at most 3.2%, on leaf nets and roots of gated branches
beside the spares, and the upper levels of the clk tree by less than 0.1%.

The frozen check of eco-r1 listed each net that gained a V1 via on an M1
pin as an M1 change::

   fail layer/M1: 10 changes: _11379_ (VIA12 new at 119.259 36.225),
   _11993_ (VIA12 new at 126.927 26.343), _11999_ (VIA12 new at 127.035
   26.415), eco_intid_15_14_clear (VIA12 new at 125.793 26.505), ...

A V1 via holds an M1 enclosure of 0.018 by 0.022 um, which lies inside the
0.018 um wide pin shapes of the kit's cells. The mask comparison of the two
GDS files found M1 unchanged, so the frozen table lists the fix's nets as
exceptions with that reason.

4 The database and DEF
======================

eco-r1 and eco-r2 routed the nets in a session read from the wired DEF and
spliced their routes into that DEF, whose other lines stayed as written.
The DEF was then read back as the ECO's database. That database lost what
DEF does not carry: the dont_touch marks of the 570 spares and 30 tie
nets, the spare cluster count and the tools' own records (the ECO's spare
check then gave 601 misses). It also ordered the block's pins as the DEF
lists them, so the LEF written from it had VDD and VSS first: the same
pins, 46 lines moved. eco-r3 routes in the wired database itself. Every
other net's shapes are copied into special wiring for the route and its
own wire is set aside, then attached again, and the DEF and netlist are
written from that database. Its DEF differs from release 1.2's in the 12
nets alone, and its LEF, pin order, functional SDC and scan chain list are
byte-identical to release 1.2's.

The second make that builds the ECO's views first synthesized release 1.2's
RTL, because the first make exports the RTL file list and the second took
it in place of the patched copy's. The second make now starts without that
variable, and the synthesized netlist of the patched RTL has 28,827 cells
(29,060 in release 1.2). The equivalence proof of eco-r1 had been run from
a first make with the patched RTL.

5 Pre-release sign-off eco-w1
=============================

``signoff run signoff/its_eco1.toml`` on eco-r2 failed one check::

   FAIL  frozen       14 of 15 items passed, 126 s
           fail listed: 1 frozen.except names that match no change: _11987_

The INTID bit 13 net gained its V1 via on an M1 shape that release 1.2's
route already had, so it is no change. The exception list leaves it out
now.
