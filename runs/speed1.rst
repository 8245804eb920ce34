=========================================================================
Runs retime, s1 to s4 and ir-B: timing, power grid and spares at 1.1 GHz
=========================================================================

Release 2.0 runs clk at 0.909 ns instead of 1.111 ns, with every port budget
unchanged in ps and the block's static drop held to 1.5% per rail. Run
retime timed release 1.3's routed database at the new period with the slack
check of sign-off. It failed setup at SS by 30.1 ps on 38 endpoints, every
one of them the register behind an input port. The register paths kept
4.7 ps or more, which leaves no slack for a fix in metal only.

The layout was then built again at 0.909 ns. Run s0, the first floorplan
of the new synthesis, sized its own outline as the flow of release 1.3
did: a core of 175.07 x 112.32 um and a die of 179.39 x 119.59 um
(21,453 um2), over the die goal, so the outline was fixed at release 1.3's.
Run s1, with release 1.3's other settings, met timing in the flow's own timer, but
the control units kept 54.9 to 87.3 ps and its static drop was 1.82% on
VDD. Trial runs tryA to tryE tried setup margins of 150 and 200 ps, two
efforts of synthesis and a spare cluster on every site, and chose 150 ps at
high effort with every site. Run s2 routed that choice, and run s3 added SLVT
spares and opened the pin channels to them. Run s4 repeated s3 with the
repair holding the spare flops, so that they stay SLVT. Its layout is the
release layout, which the release run whole10 rebuilt byte for byte
(runs/whole10.rst). Run ir-B redrew the power grid on s1's layout and
brought the drop to 1.26%. The derivations are in the plan, sections 7.4,
8.1, 9, 13.3 and 17.

1 Release 1.3 at 0.909 ns (run retime)
======================================

Sign-off's slack check on release 1.3's database, rebuilt from commit
8e24279, with the constraints of clk at 0.909 ns:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 227 s
           fail setup/func/SS: -0.030059 ns (at least 0), msi_eventid[15] to u_msi_in.head_bad_q$_DFFE_PP_/D; 38 of 15050 endpoints miss, by 0.4967 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.030059 hold_slack_ns=0.006041

Setup at TT (+64.3 ps) and FF (+107.7 ps), recovery (+727.2 ps), output
setup (+106.4 ps) and hold at FF (+6.0 ps) passed. The endpoints were sorted
into classes by their own queries on sign-off's database and parasitics,
which reproduce its WNS and TNS exactly. The failing classes are the MSI
inputs (2), redist_msg_ready into the message queue (32) and the other
redistributor inputs (4). The AXI ready inputs came within 2.3 ps, and the
executor's address compare within 4.7 ps.

Each failing register is clocked 43 to 51 ps before the mean arrival that
the budgets count from, and 31 to 87 ps of hold buffers stand behind the
port, which hold repair added against the zero minimum input delay and
those early clocks. In the flow's timer the MSI inputs, the other
redistributor inputs and the AXI ready inputs would pass without those
buffers, and redist_msg_ready would still miss by about 5 ps. The APB
crossing kept +52.0 ps.

2 Before and after
==================

The table below gives each class that failed or came within 30 ps. Before
is release 1.3 at 0.909 ns in sign-off's timing (run retime). After is the
release layout (run s4, rebuilt by whole10), timed by the flow on its
extracted layout after the ECO stage, as the worst slack over every
endpoint of the unit that holds the class, so no endpoint of the unit
fails or comes within 30 ps.

=============================== ============== ============= ============ ============
Class                           Unit           Fail / near   Worst before Worst after
                                               before        (sign-off)   (flow, s4)
=============================== ============== ============= ============ ============
MSI inputs                      u_msi_in       2 / 3         -30.1 ps     +51.2 ps
redist_msg_ready to the queue   u_redist_port  32 / 33       -27.1 ps     +50.4 ps
other redistributor inputs      u_redist_port  4 / 6         -4.8 ps      +50.4 ps
AXI ready inputs                u_axi_mgr      0 / 31        +2.3 ps      +89.5 ps
executor                        u_cmd_exec     0 / 3         +4.7 ps      +174.5 ps
table walker                    u_table_walk   0 / 2         +19.6 ps     +181.2 ps
tracker                         u_tracker      0 / 1         +27.8 ps     +165.0 ps
translation pipeline            u_xlate        0 / 0         +34.1 ps     +166.1 ps
register file                   u_regs         0 / 0         +55.2 ps     +161.7 ps
registers to macro inputs       macros         0 / 0         +101.9 ps    +163.4 ps
=============================== ============== ============= ============ ============

The control units keep 161.7 to 181.2 ps and the ports 50.4 to 89.5 ps.
The worst path into the macros ends at u_tc_way3. In sign-off's timing of
the same layout (run whole10) the port classes end at +44.8 ps (MSI
inputs), +43.9 ps (redist_msg_ready) and +43.8 ps (other redistributor
inputs), the worst slack of the design, and every register path, macro
path and output keeps more. The command fetch (+21.7 ps before, one
endpoint within 30 ps) has no unit column in the trial table, so the flow
gives no figure for it, and sign-off's timing puts it above +43.8 ps with
every other endpoint.

3 Trial runs
============

Runs s1, s2 and s3 ran on eight threads through routing, and s4 ran the
committed settings (31c5583) through routing. Runs tryA to tryE ran on four
threads to global route and were timed at its estimate. The table below
gives the worst setup slack at SS in ps by the unit of the endpoint.

===== ====== ============================= ====== ===== ===== ===== ===== ===== ======= ===== ====== =====
Run   Timing Settings                      redist msi   axi   xlate exec  walk  tracker regs  Cells  SLVT
===== ====== ============================= ====== ===== ===== ===== ===== ===== ======= ===== ====== =====
s1    routed release 1.3's                 43.8   42.0  43.2  94.3  71.9  68.4  87.3    54.9  34,553 1.2%
tryA  grt    margin 150, medium            58.9   59.7  83.6  146.2 103.3 146.8 123.7   172.4 34,927 7.2%
tryB  grt    margin 200, medium            43.2   42.6  90.9  166.4 110.2 193.5 137.2   n/a   36,991 9.9%
tryC  grt    margin 150, high              31.7   51.1  98.1  156.2 168.7 171.9 170.8   173.4 34,666 12.0%
tryD  grt    margin 200, high, all sites   48.5   53.5  59.7  97.1  125.0 138.2 163.3   138.4 35,264 11.0%
tryE  grt    margin 150, high, all sites   69.7   76.6  142.3 140.6 151.8 148.5 173.5   181.6 35,343 7.9%
s2    routed as tryE                       39.4   48.9  85.8  101.6 132.2 127.0 137.0   145.7 35,219 6.9%
s3    routed s2, SLVT spares, channels     54.1   55.9  107.0 112.4 127.0 132.7 133.3   153.7 35,449 9.6%
             open
s4    routed s3, spare flops held in       50.4   51.2  89.5  166.1 174.5 181.2 165.0   161.7 35,578 11.4%
             repair (release 2.0)
===== ====== ============================= ====== ===== ===== ===== ===== ===== ======= ===== ====== =====

At medium effort the executor's worst path ran from the walker's response
register through the 40-bit add of the table base and the event ID, built
as a ripple of full adders, to the ITE address register. High effort raised
the executor from 103.3 ps (tryA) to 168.7 ps (tryC). A margin of 200 ps
made the repair thrash: tryB cost 2,064 cells more than tryA, and tryD was
worse than tryE on every unit. tryE had the highest worst slack over its
units of any trial, 69.7 ps, and went on to routing as s2.

s4 differs from s3 only in how the repair treats the spare flops, yet its
control units keep 8 to 49 ps more (35 ps more at the worst of them) and
its ports 4 to 18 ps less. A rebuild after a small change can land
anywhere in such a spread, so the spare bounds follow the lower slack of
s3 (plan, section 13.3).

4 Power grid (runs s1 and ir-B)
===============================

Sign-off's power and drop checks on s1's layout, with release 1.3's grid:

.. code-block:: text

   fail drop/VDD: 1.8159 % (at most 1.5), 12.7 mV at u_replay_buf.u_mem (111.634, 7.584)
   pass drop/VSS: 1.2211 % (at most 1.5), 8.55 mV at u_replay_buf.u_mem (111.634, 7.584)

The power at the workload at TT was 45.02 mW, 40.29 mW of it in the
macros. The replay buffer draws 3.71 mW on 68 um2, about eight times the
density of a cache way, and only two VDD straps of the 2.7 um macro grid
cross it. The grid was taken off copies of s1's layout and drawn again
with other pitches, and the drop was solved with sign-off's own solver and
the instance power of s1. These were scratch runs, kept out of the project.
The table below gives the main ones.

================================================ ====== ====== ====================
Grid                                             VDD    VSS    Worst point
================================================ ====== ====== ====================
release 1.3's                                    1.82%  1.22%  replay buffer
core M5 at 5.4 um                                1.77%  1.19%  replay buffer
replay buffer M5 at 1.35 um                      1.37%  1.21%  pin channel beside
                                                               u_dc_way1
core M5 at 5.4 um, replay buffer M5 at 1.35 um   1.26%  1.01%  replay buffer
core M5 at 5.4 um, two more M6 pairs in the      1.06%  0.71%  replay buffer
south band
================================================ ====== ====== ====================

The third row's two smaller hot spots stand at macro corners, where the
core M5 straps stop at the halo, and the core M5 at 5.4 um removes them.
Run ir-B took the fourth row into the flow's grid script and ran sign-off's
checks on the layout that the script drew:

.. code-block:: text

   pass drop/VDD: 1.2649 % (at most 1.5), 8.85 mV at u_replay_buf.u_mem (111.634, 7.584)
   pass drop/VSS: 1.0087 % (at most 1.5), 7.06 mV at u_replay_buf.u_mem (111.634, 7.584)

It adds 2.5% of the M5 tracks and 0.2% of M6. The two M6 pairs of the last
row would take 1.3% more of the M6 tracks in the south band, where the MSI
and AXI pins come in, and are left out.

The release layout, built with this grid, drops about as much at 45.16 mW
(run whole10):

.. code-block:: text

   pass drop/VDD: 1.2656 % (at most 1.5), 8.86 mV at u_replay_buf.u_mem (111.634, 7.584)
   pass drop/VSS: 1.0093 % (at most 1.5), 7.07 mV at u_replay_buf.u_mem (111.634, 7.584)

5 Spares (runs s2 to s4)
========================

The table below gives the spares of the routed runs with the largest
distance from a functional cell to the nearest spare of each type. When
s2 to s4 ran, the bounds were 29 um in the core and 42 um (41 um for s4) in
the north macro row, from the slack of s3. After the review of the changed
plan (the review table, V4 and V5) they are 42 and 43 um, from the release
layout's own slack with the outbound wire priced at LVT drive and 7 ps of
margin (plan, section 13.3), and the spare check also reports how many
cells have the spares of one and of two fixes within those bounds.

===== ================================= ======== ============ ============ ==========
Run   Spares                            Clusters Cells        Core         Macro row
===== ================================= ======== ============ ============ ==========
s2    LVT, pin channels closed          41       738 + 41 tie 25.3 um      53.6 um
s3    SLVT, pin channels open           51       867 + 51 tie 21.5 um      19.4 um
s4    s3, spare flops kept SLVT         51       918 + 51 tie 22.0 um      19.6 um
===== ================================= ======== ============ ============ ==========

s2 passes the core bound by distance, but LVT spares reach only 20 um at
the control units' slack, and its cells in the pin channels stand 53.6 um
from a spare. s3 meets both bounds, but its spare check counted no spare
flop, because the repair had swapped them to LVT. In s4 all 51 spare flops
are SLVT and counted, and both bounds are met.

6 What failed or went unchecked
===============================

- The flow's timer read about 7 ps worse than sign-off's on the worst port
  path of run retime, and 24 ps worse on the APB crossing, because its net
  capacitances came out 3 to 10% higher. On the release layout it read the
  worst port slack 6.6 ps higher (50.4 against 43.8 ps). The classes of
  section 2 before the fix are sign-off's figures, and the figures after
  it are the flow's, so the two columns come from different timers.
- Run retime ran the slack check only, so sign-off's clocks check, which
  holds the port registers near the mean clock arrival, was not run on
  release 1.3's layout at 0.909 ns. On the release layout it passed (12.5
  ps at SS against 45.45 ps, run whole10).
- In s3 the repair swapped the 51 spare flops to LVT. The repair stage now
  holds the spare flops while it runs and frees them before legal
  placement, and s4 is the first run with that fix.
- tryA to tryE were timed at the global-route estimate only, and tryB
  reported no figure for the register file. No trial run had sign-off's
  timing checks. Sign-off timed s4's layout as the release run whole10.
- ir-B's figures were measured on s1, whose cells are 1.2% SLVT. The
  release layout, with 11.4%, was measured by whole10 (section 4). The
  power and drop rest on the typical-only fakeram views and are estimates.
- The grid of ir-B was drawn on s1's routed layout, over its signal wires.
  The release layout was routed with the new straps, with 0 router and 0
  DRC violations, but the DRC deck judged 44 of the die's 216 windows, so
  the 1.35 um straps over the replay buffer are checked only where a
  judged window covers them.
