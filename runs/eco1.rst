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

6 Release run whole9
====================

``make signoff SIGNOFF_RECORD=--record`` cloned commit 8e24279 into the
build folder, rebuilt release 1.2 to GDS and its views (the layout of r20
cell for cell), signed it off with signoff/its.toml and ran the own checks,
then built the fix on that database, wrote its views, signed it off with
signoff/its_eco1.toml and ran the own checks on the ECO database: 80
minutes in all (21:17 to 22:37 on eight cores). Both configurations gave
SIGNOFF PASS, every own check passed, and nothing is pending. The release
bars then ran on the same rebuild (section 7).

6.1 Sign-off report lines
-------------------------

Release 1.2 (signoff/its.toml):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  bench        16 of 16 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  mutants      2 of 2 items passed, 1659 s
   SIGNOFF PASS its: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.3 (signoff/its_eco1.toml):

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 107 s
           note: layer/M1: frozen.except allows 11 changes
   PASS  slack        42 of 42 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  bench        16 of 16 items passed, 764 s
   PASS  drc          3 of 3 items passed, 919 s
   PASS  mutants      2 of 2 items passed, 1757 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 174 s
   SIGNOFF PASS its_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

faults planted release 1.2's executor into the patched copy, and the
testbench failed on it, as the directed test must. equiv compared the ECO's
routed netlist with the netlist of the patched RTL, and rtl with the
patched RTL itself. The mutant check drew from the patched RTL and left the
same two survivors as release 1.2 (a command bit that no command reads and
a re-read of the collection macro during a stall), so the fix brought no new
survivor.

The own checks on the ECO's database all passed, each refusing its bad
input: the ECO's spare check (three bad inputs), the mask comparison (a
moved spare), the clock check (insertion 243.2 ps, skew 53.1 ps; refused a
10 ps bound), the trunk check (every trunk segment on M5 to M7), the cell
check, the four-state reset simulation of the patched RTL, its synthesized
netlist and the ECO's routed netlist, the scan shift through all 16 chains
of the routed netlist, the routed netlist's equivalence proof against the
patched RTL (EQUIVALENT), the proof of release 1.2's netlist against it
(INCONCLUSIVE, refused), the hold buffer count (880) and the read-back of
every hand-off view of the ECO with its bad inputs.

6.2 Frozen figures
------------------

The table below gives the frozen check's figures against release 1.2's
routed DEF.

==================== ======= ==============================================
Figure               Value   Goal
==================== ======= ==============================================
cells_added          0       0
cells_removed        0       0
cells_moved          0       0
cells_resized        0       0
nets_rerouted        12      12 (plan section 16.4)
==================== ======= ==============================================

Ports, placement, base layers, pins, pin order, outline and clock tree show
no change, and V7, M8, V8, M9, V9 and Pad no change. M1 shows 11 new V1
vias on the fix's nets, which the frozen table excepts with its reason
(section 3).

6.3 Spares used and reach left
------------------------------

spare_07_NOR2x1_0, spare_07_NOR2x1_1 and spare_07_AO21x1_0 of cluster 7 and
spare_12_AO21x1_0 of cluster 12. The ECO's spare check passed them and
refused its three bad inputs. It gives the reach left for the next fix:

.. code-block:: text

   region    type     unused reach_um  bound_um  farthest_cell
   core      NOR2x1      118   31.8        45  input27566
   core      AO21x1       28   36.6        45  _32974_
   core      XOR2x2      150   31.5        45  input27570
   macro_row AO21x1       28   62.9        80  _30529_

6.4 Mask changes
----------------

.. code-block:: text

   M2 drawing         20/0     both    metal-only      0.465138        68       0  yes
   V1 drawing         21/0     both    metal-only      0.014904        46       0  yes
   M3 drawing         30/0     both    metal-only      2.502792        83       0  yes
   M4 drawing         40/0     both    metal-only      3.552000        47       0  yes
   M5 drawing         50/0     both    metal-only      0.344904        10       0  yes
   M6 drawing         60/0     both    metal-only      1.130496         4       0  yes
   M7 drawing         70/0     both    metal-only      0.020160         1       0  yes
   RESULT pass: no base layer differs (metal-only changes: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)

The columns are the XOR area in um2, the polygons and the labels that
differ. V2 to V6 differ too (109, 83, 13, 7 and 2 polygons). The M5 to M7
and V4 to V6 differences (the first of them at x 90 to 114 um) lie where the old routes
of ``_11351_`` and ``net26236`` ran; the fix's own wires are on M2 to M4.
The comparison refused the bad input, a copy of the ECO's GDS with
spare_07_NOR2x1_0 moved by one site, on 17 base layers.

6.5 Worst paths
---------------

Five worst setup paths at SS with aging, and five worst hold paths at FF,
from sign-off's reports of signoff/its_eco1.toml (ps).

.. code-block:: text

   func SS setup
      +171.9  msi_eventid[15] -> u_msi_in.head_bad_q
      +174.9  redist_msg_ready -> u_redist_port.head_data_q[5]
      +174.9  redist_msg_ready -> u_redist_port.level_q[0]
      +178.5  redist_msg_ready -> u_redist_port.head_data_q[3]
      +178.7  msi_eventid[15] -> u_msi_in.tail_bad_q
   shift SS setup
      +254.0  u_apb_if.xfer_addr_q[15] -> u_regs.cmd_write_q[0]
      +255.2  u_apb_if.xfer_addr_q[15] -> u_regs.cmd_write_q[2]
      +255.6  u_apb_if.xfer_addr_q[15] -> u_regs.cmd_write_q[3]
      +256.5  u_apb_if.xfer_addr_q[15] -> u_regs.cmd_write_q[1]
      +256.8  u_apb_if.xfer_addr_q[15] -> u_regs.cmd_write_q[7]
   FF hold (func and shift alike)
      +6.0  apb_pstrb[3] -> u_apb_if.xfer_strobe_q[3]
      +6.4  apb_paddr[3] -> u_apb_if.xfer_addr_q[3]
      +6.5  apb_paddr[8] -> u_apb_if.xfer_addr_q[8]
      +7.1  apb_paddr[2] -> u_apb_if.xfer_addr_q[2]
      +7.1  apb_pstrb[2] -> u_apb_if.xfer_strobe_q[2]

None of them runs through a spare; the worst path through one has +246.5 ps
(``make eco-paths``). The worst func path is release 1.2's, with the same
data path delay. Its input delay counts from the clock arrival at the
register nearest the mean arrival, which was u_xlate.dc_victim_q[172]
(238.3 ps) in release 1.2 and is u_cmd_fetch.base_next_q[32] (235.9 ps) in
release 1.3, because the ECO wires' coupling moved the arrivals by
fractions of a picosecond; the slack rose by 2.4 ps for that reason alone.

6.6 Before and after
--------------------

Release 1.2 (whole8, and whole9's its run with the same figures) against
release 1.3 (whole9's its_eco1 run).

=================================== ================== ==================
Figure                              Release 1.2        Release 1.3
=================================== ================== ==================
setup func SS / TT / FF (ps)        +169.5 / +267.6 /  +171.9 / +266.3 /
                                    +309.6             +309.7
setup shift SS / TT / FF (ps)       +254.0 / +528.3 /  +254.0 / +528.3 /
                                    +661.8             +661.8
hold SS / TT / FF (ps)              +20.5 / +11.8 /    +20.5 / +11.8 /
                                    +6.0               +6.0
clock latency, skew at ports (ps)   215.04 / 13.12     215.05 / 13.12
insertion delay, skew (own, ps)     243.2 / 53.1       243.2 / 53.1
trunk M5 / M6 / M7 (um)             577 / 1,607 /      577 / 1,607 /
                                    1,053              1,053
clock slew (ps)                     34.4               34.4
wire length (um), vias              254,554, 340,223   254,662, 340,267
power TT, leakage (mW)              37.07, 1.224       37.07, 1.224
IR drop VDD (%)                     1.49               1.49
placed cells, hold buffers          35,050, 880        35,050, 880
synthesized cells                   29,060             28,827
coverage lines / branches (%)       97.9 / 96.5        97.9 / 96.7
mutants all / control               28 of 30, 20/20    28 of 30, 20/20
LEF, pin order                      -                  byte-identical
=================================== ================== ==================

6.7 What went unchecked
-----------------------

- The kit has no antenna rules, so antenna was not applicable in either
  configuration; the router's own antenna check found no violation on the
  ECO's database.
- lock was not applicable in the clone, which has no locked copy of the
  limits beside it; ``signoff lock`` in the working checkout gave LOCK PASS.
- The SRAM macros have typical views only, and their cells in the GDS are
  empty, so the figures through them are estimates, as in release 1.2.
- The join points rest on random simulation of the cones; the equivalence
  proofs decide, and the proof of release 1.2's netlist against the fixed
  RTL ended undecided (INCONCLUSIVE, exit 2), not with a trace.

7 Release bars rel-eco1 and rel4
================================

On the rebuild of whole9, ``signoff run signoff/its_eco1.toml --release``
(rel-eco1, 36 minutes) and ``signoff run signoff/its.toml --release``
(rel4, 28 minutes) ran in turn, each compared with the runs/signoff.csv that whole9 had
written.

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 84 s
           note: layer/M1: frozen.except allows 11 changes
   PASS  mutants      2 of 2 items passed, 1993 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 168 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS its_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

Release 1.2's configuration:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 1662 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS its: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both configurations met the release bars with nothing pending.
