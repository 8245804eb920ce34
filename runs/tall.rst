===================================================================
Runs t1 to t7, tall1 and tall_m9: floorplans of the tall derivative
===================================================================

The tall derivative its_tall lays out the main layout's netlist
(``build/its/synth/its.v``, 28,208 cells) in a die of 118.044 x 177.12 um
with the long edges west and east, a core of 113.724 x 172.8 um and the pin
edges of ``flow/its_tall.pins``. Seven floorplans of that outline were
taken through global route with ``make LAYOUT=its_tall grt``, whose stage
stops on any overflow that the router's rounds leave. They differ in the
places and orientations of the macros and in the soft blockages. Runs t1
to t5 stopped at global route, and t6 and t7 went on through detailed
routing. Run t7 was kept and taken to GDS and the hand-off views. Its
settings are those of commit 0bfd134 (``flow/its_tall.mk`` and
``flow/floorplan_tall.tcl``), whose stage files it was built from. The
outline, pins and regions are derived in the plan, section 19.

1 Trials
========

Over a macro only M6 runs west to east, since the fakerams block M1 to M4
and M5 and M7 are vertical. Every trial therefore turned on how much of the
west-to-east traffic, from the west pins and S0 to the tracker and the east
pins, had to cross macros. The table below gives each floorplan and what
global route found. Overflow is counted on gcell edges.

===== ============================================================ =====================================
Run   Floorplan                                                    Global route
===== ============================================================ =====================================
t1    two columns of three ways, pins facing one central channel,  42 overflows on 31 edges, all M6
      flush north from the top of the command buffer; command      horizontal, at the east face of the
      buffer under the west column, pins east; table against the   east column (x 78 to 80 um, y 75 to
      east column, replay buffer against the west column           108 um); tightest area 97%
t2    t1 with 3 um soft strips behind the columns' backs           42 overflows on 40 edges, around the
                                                                   command buffer's corner, the replay
                                                                   buffer and the east column
t3    the row and stack of t7, with ways 2 and 3 directly under    7 edges, at the east face of way 3 (x
      the device pair and the table directly under way 1           67.8 um, y 92 to 107 um) and the west
      (abutting); command buffer at x 14.256 um, flush south, pins face of way 2
      east; replay buffer free of the other macros on the west
      side, at 62 um
t4    t3 with the 3 um strips behind the ways                      1 edge, on the command buffer's east
                                                                   face at y 33 um
t5    t4 with the command buffer lifted 16.08 um off the south     7 edges, at the command buffer's west
      edge and the replay buffer on top of it                      back and at the replay buffer (x 16.5
                                                                   to 22.2 um, y 48 to 72 um)
t6    command buffer flush south 36 um from the core's west edge,  none, tightest area 85%; setup
      pins west, replay buffer on top of it (abutting)             +217.0 ps at SS, hold +8.0 ps at FF
t7    t6 with ways 2 and 3 and the table a keep-out and both halos none, tightest area 91%; setup
      below the row, and the replay buffer west of the command     +224.7 ps at SS, hold +8.0 ps at FF
      buffer, pins east
===== ============================================================ =====================================

In t1 every wire from the west to the east half crosses the two columns
and their channel, 48 um wide, on M6 alone over the macros, and the M6
edges at the far face of the east column ran out. The strips of t2 gave
the wires room to come down behind the columns' backs, but the overflow
moved to the corners of the other macros without falling, so the columns
were given up.

With the ways along the north edge and the band under them open (t3), the
overflow fell to 7 edges, where the wires that cross the stack on M6 came
down at the faces of ways 2 and 3. The strips behind the ways (t4) gave
them room, and one edge was left on the command buffer's east face. The
AXI read data from the west pins crossed the command buffer, whose pins
faced east, to reach its own pins and the units east of it. Lifting the
command buffer 16.08 um so that wires could pass under it (t5) put the
command buffer and the replay buffer on top of it in a 58 um tall block
right in front of the west pins, and 7 edges overflowed at its back.

In t6 the command buffer moved 36 um east of the core's west edge, flush
with the south edge, with its pins facing the west pins and the fetch
logic between them. Global route had no overflow, and the timing at global
route had setup +217.0 ps at SS and hold +8.0 ps at FF. Detailed routing
left 3 M4 spacing violations, and the router's checker found 6, all where
two macros abut at a north or south edge: the VDD and VSS pin shapes of the
two macros along the shared edge, and signal wires at the pins in the
corners. t7 moved ways 2 and 3 and the table a keep-out and both halos
below the row (15.08 um, 15.12 um on the M4 track), so that no two macros
meet at a north or south edge, and moved the replay buffer off the command
buffer to 14.256 um from the west edge, its pins facing the command
buffer's channel. The table below gives t6 and t7 side by side.

=================================== ================= =================
Figure                              t6                t7
=================================== ================= =================
global route overflow               0                 0
tightest area at global route       85%               91%
setup at SS after global route      +217.0 ps         +224.7 ps
hold at FF after global route       +8.0 ps           +8.0 ps
detailed routing violations         3 (M4 spacing)    0
router's checker                    6                 0
=================================== ================= =================

The tightest area of t7, 91% of what detailed routing can fill, is the
gcell at x 21.7 to 23.9 um and y 39.9 to 42.2 um, in front of the replay
buffer's pins.

2 Run t7
========

The table below gives the stages of t7 from the clock tree on, with the
flow's slacks (extracted from the detailed route on), the placed cells
without taps and the stage times from the flow's time reports. The stages
up to repair took 13 s in all: global placement 6 s, repair 4 s and the
others 1 s or less each.

======== ======= ================ ================ ========
Stage    Time    SS setup / hold  FF setup / hold  Cells
======== ======= ================ ================ ========
repair   4 s                                       33,029
cts      55 s    +206.6 / +15.7   +331.6 / +8.3    34,444
grt      43 s    +224.7 / +18.3   +325.3 / +8.0    34,711
route    45 s    +224.4 / +16.5   +334.2 / +7.3    34,711
eco      45 s    +224.4 / +16.5   +334.2 / +7.3    34,715
final    1 s
======== ======= ================ ================ ========

The stages took 202 s in all. Some lines of the global route reports:

.. code-block:: text

   grt      slow  setup wns     224.7 ps  tns         0.0 ps
   grt      fast  hold  wns       8.0 ps  tns         0.0 ps
   M4              379636         95613           25.19%             0 /  0 /  0
   M6              328033         68623           20.92%             0 /  0 /  0
   Total          2399927        465691           19.40%             0 /  0 /  0

The rule checks after detailed routing, after the ECO stage and on the
final layout each report a total of 0.

3 Own checks of t7
==================

The project's own checks ran on t7's routed layout, with the results below.

================================ =========================================================
Check                            Result
================================ =========================================================
floorplan (check-floorplan)      pass; refused the copy with u_coll_table turned R180 (2
                                 misses) and the main outline's placed DEF (598 misses,
                                 pins off their edges among them)
spares (check-spares-routed)     pass; 47 clusters, largest distance 22.3 um in the core
                                 and 20.5 um in the macro row; two fixes within reach of
                                 98.8% and 76.5% of their cells at the main bounds of 42
                                 and 43 um, and of every cell at the derivative's 68 um
clock (check-clock)              insertion delay 244.2 ps, skew 57.5 ps at SS over 7,061
                                 sinks, earliest u_cmd_buf; refused a skew bound of 10 ps
clock trunk (check-trunk)        647 / 1,465 / 1,135 um on M5 / M6 / M7, no segment below
                                 M5 away from a pin
cells (check-cells)              34,715 placed, SLVT 3.8%, leakage 0.557 mW at SS (0.073
                                 mW of it SLVT), utilization 53.00% at the floorplan
hold buffers                     857, of them 50 on scan links (limits 1,500 and 300)
scan shift, routed netlist       16 chains, 595 shift cycles, no mismatch
four-state reset, routed netlist 11 control outputs known; msi_ready rose 259 clk cycles
                                 after the release
================================ =========================================================

4 Sign-off of t7 (run tall1)
============================

``signoff run signoff/its_tall.toml`` on t7's layout passed 28 checks and
failed only the record check, since runs/signoff.csv had no row for
its_tall before a run with ``--record``. Frozen, antenna, rebuilt, levels
and faults did not apply. Some lines of its report:

.. code-block:: text

   setup/func/SS  0.225 ns, axi_arready to u_axi_mgr.ar_table_q[0]$_DFFE_PP_/D
   hold/func/FF   0.007668 ns, apb_paddr[9] to u_apb_if.xfer_addr_q[9]$_DFFE_PP_/D
   setup/shift/SS 5.7243 ns, scan_in[12] to u_xlate.tc_victim_q[143]$_SDFFE_PP0P_/SI
   drop/VDD       1.217 % (at most 1.5), 8.52 mV at u_replay_buf.u_mem
   drop/VSS       1.1966 % (at most 1.5), 8.38 mV at u_replay_buf.u_mem
   total          37.18 mW on the run test=workload, mode func, corner TT
   die_aspect     1.5005 (1.49 to 1.51), die_area_um2 20908 (at most 20915)
   SIGNOFF FAIL its_tall (not signed off): 28 passed; failed: record

Setup at SS, +225.0 ps, is below the main layout's +245.8 ps at 900 MHz.
The main layout was repaired at 0.909 ns with 150 ps of reserve, and each
of its paths gains 202 ps at 1.111 ns. The derivative was repaired at
1.111 ns to the same reserve, and its worst path is an AXI input, whose
budget outside the block sets its slack. Hold at FF, +7.7 ps, is 0.1 ps
under the main layout's +7.8 ps. The worst endpoint is the APB input
apb_paddr[9], which the clock tree stage repaired to its 8 ps margin and
which extraction reads 0.3 ps lower. Power at the TT workload is 37.18 mW,
as for the main layout at 900 MHz, because the macros draw 33.15 mW of it
in both. The static drop is above the main layout's 1.04% and 0.83%; run
tall_m9 below gives the grid's change.

5 M9 pitch (run tall_m9)
========================

At 10.8 um the 118 um wide die has 10 VDD and 11 VSS straps on M9, the
block's supply pins, against 16 of each in the main die. The M9 pitch of
the derivative was set to 7.2 um, which gives 15 and 16, and t7 was built
again with it (``make BUILD=... LAYOUT=its_tall gds``). Placement, routing
and the flow's slacks stayed as they were. ``signoff run --only power,ir``
on that layout gave the figures below.

============ ============ ============ ========== ============================
M9 pitch     VDD          VSS          Power      Worst point
============ ============ ============ ========== ============================
10.8 um      1.217%       1.197%       37.18 mW   u_replay_buf (19.456, 37.584)
7.2 um       1.146%       1.189%       37.18 mW   u_replay_buf (19.456, 37.584)
============ ============ ============ ========== ============================

The drop is local to the replay buffer, whose own M5 grid sets most of it,
and which stands 14 um from the west die edge. The 7.2 um pitch is kept
(commit 0480954).

6 Equivalence and hand-off read-back
====================================

The first proof of t7's routed netlist against the RTL ended undecided at
its budget (exit 2, 900 s), with 3,679 registers of the RTL left unknown.
The proof's hints are the synthesis stages of the main layout's build,
beside the derivative's folder, and the proof took none from there. With a
copy of the same stages below its working folder it proved the netlist
equivalent in four minutes, with scan_en held at 0. The equivalence script
now makes that copy for an outline that lays out another build's netlist.
``make LAYOUT=its_tall handoff-check`` read every view back and refused
each of its bad inputs, the main layout's 1.1 GHz functional SDC given as
its_tall_func_900.sdc among them (four misses on the clk period and the
bounds that follow it).

7 CI (run cidb1)
================

``.ci/run`` ran from a clean clone of commit db1da06 with an empty HOME
and passed in 1,288 s, 21 minutes 28 seconds, against 19 minutes 31
seconds at commit 4a5cca7 (run ci4a5). The two halves run side by side and
report their own times:

.. code-block:: text

   ci-layout: 1005 s, exit 0
   ci-function: 1283 s, exit 0

The function half, whose mutant compile sets the time, took about two
minutes longer than in run ci4a5, while the layout half now also builds the
derivative's floorplan and runs its floorplan check, its refusal of the
main layout's placed design and sign-off's early checks on it. CI is over
the 20-minute aim, so the derivative's placement and equivalence proof run
in ``make signoff`` only.

8 Release run (run whole14)
===========================

``make signoff SIGNOFF_RECORD=--record`` at commit 4c0bdc3 cloned the
commit, rebuilt both layouts from nothing and signed them off,
one configuration after the other, then ran the project's checks of both
outlines. It ended with exit 0 after 5,772 s (96 minutes).

.. code-block:: text

   SIGNOFF PASS its: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS its_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS its_tall: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The runs of its and its_900 were compared with release 2.1's record and
passed its 17 items each (``record 17 of 17``); only its_tall was written
to runs/signoff.csv, and its rows are the only change to that file. The
lock does not apply in a clone, which has no lock folder beside it. Every
own check of both outlines passed and refused each of its bad inputs (37
refusals in the log), and both routed netlists were proved equivalent to
the RTL with scan_en at 0.

``make compare-release`` on the rebuild, against release 2.1's DEF,
netlist and GDS (rebuilt from commit 26505eb on this machine and copied
aside first), found the DEF and netlist the same bytes and the GDS the same
content, and refused a copy with one shape moved. The reference files have
these sums:

.. code-block:: text

   2e59634fa0bd2b6f7c2f880f5edc6a1eebb996676292c9188e42a3dc9376636b  its.def
   d958ea3577c6786f4d917c1fdba04e3bcbf2c1c31bf15fd28bbe428c58034171  its.v

The table below gives the derivative's sign-off slacks by mode and corner.

====== ====== ============== ============
Mode   Corner Setup (ps)     Hold (ps)
====== ====== ============== ============
func   SS     +224.7         +19.5
func   TT     +306.5         +14.8
func   FF     +333.9         +7.7
shift  SS     +5,723.7       +19.5
shift  TT     +5,804.9       +14.8
shift  FF     +5,842.6       +7.7
====== ====== ============== ============

Sign-off names the worst endpoint of each: setup at SS from axi_arready to
u_axi_mgr.ar_table_q[0], hold at FF from apb_paddr[9] to
u_apb_if.xfer_addr_q[9]. Sign-off lists one path a check, so the five
worst register endpoints below come from the flow's slow and fast view
sessions of the same routed layout, on their extracted parasitics, with
the view constraints (no driving cells on the ports).

.. code-block:: text

   setup, clk, SS                                    required  actual  slack (ps)
   u_msi_in.head_bad_q$_DFFE_PP_/D                    1252.55  1019.32  233.23
   u_axi_mgr.ar_table_q[0]$_DFFE_PP_/D                1251.27  1017.78  233.48
   u_axi_mgr.ar_wide_q[0]$_DFFE_PP_/D                 1251.04  1016.54  234.51
   u_redist_port.ack_data_q[10]$_DFFE_PP_/D           1249.49  1013.59  235.90
   u_cmd_fetch.base_next_q[47]$_DFF_P_/D              1265.15  1028.72  236.43
   hold, clk, FF
   u_tracker.g_entry[90].target_q[2]$_DFF_P_/SI        133.57   144.31   10.74
   u_tracker.g_entry[5].intid_q[4]$_DFF_P_/SI          133.31   144.24   10.93
   u_tracker.g_entry[41].target_q[5]$_DFF_P_/SI        137.46   148.48   11.02
   u_tracker.g_entry[94].intid_q[5]$_DFF_P_/SI         131.27   142.31   11.04
   u_axi_mgr.r_data_q[55]$_DFF_P_/D                    142.89   153.96   11.07
   hold, pclk, FF (the view session ties no driver to the APB inputs)
   u_apb_if.xfer_wdata_q[4]$_DFFE_PP_/D                 58.63    62.44    3.81

Power at the TT workload is 37.18 mW, 33.15 mW of it in the macros, and the
static drop is 1.146% on VDD and 1.189% on VSS, worst inside u_replay_buf.
The own clock check read 244.3 ps of insertion delay and 57.6 ps of skew at
SS. The table below sets the derivative against the main layout at 900 MHz
(run whole12).

============================ ================== ==================
Figure at 900 MHz            its_900 (whole12)  its_tall (whole14)
============================ ================== ==================
setup at SS, func            +245.8 ps          +224.7 ps
hold at FF                   +7.8 ps            +7.7 ps
insertion delay, skew at SS  236.7, 46.9 ps     244.3, 57.6 ps
power at the TT workload     37.18 mW           37.18 mW
static drop VDD, VSS         1.04%, 0.83%       1.15%, 1.19%
placed cells                 35,578             34,715
hold buffers (scan links)    1,157 (67)         857 (50)
SLVT share                   11.4%              3.8%
die                          177.12 x 118.08 um 118.044 x 177.12 um
============================ ================== ==================

Section 4 explains why setup and hold fall below the main layout's at 900
MHz, and section 5 the drop.

``signoff run signoff/its_tall.toml --release`` on whole14's rebuild (run
rel9) gave the release bars of the derivative:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS its_tall: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

9 What was not run
==================

- ``signoff run --release`` of its and its_900 on whole14's rebuild.
- Only t7's database is kept. The figures of t1 to t6 are those of their
  global route and rule-check reports, and they have no cell count.
- The SRAM views are typical only, so the timing of every path through a
  macro and the power and drop figures are estimates.
