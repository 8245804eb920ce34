=========================================
Run r06: power grid for the replay buffer
=========================================

The whole run whole1 measured 4.15% of static drop on VDD against the limit of
3%, at the supply pins of the replay buffer. The buffer is the smallest macro
(6.08 x 11.2 um), placed flush with the south edge. Its M4 supply pins reach
the grid only through the macro grid's M5 straps and the core grid's M6
straps, and at an M6 pitch of 10.8 um at most one VDD strap crossed it. The
second worst point was the collection table in the north-east corner (3.42%),
which lies between two M7 to M9 straps at a pitch of 21.6 um.

.. code-block:: text

   fail drop/VDD: 4.1481 % (at most 3), 29 mV at u_replay_buf.u_mem (111.634, 7.584)

1 Diagnosis
===========

The grid of the r05 layout was taken off and drawn again with other pitches,
and the static drop was solved again with the instance power of whole1, on the
same placement. These were scratch runs, kept out of the project. Drop on VDD:

=============================== ========= ========================
Pitches (um)                    Drop      Worst point
=============================== ========= ========================
M5 10.8, M6 10.8, M7 to M9 21.6 4.15%     replay buffer
M5 10.8, M6 10.8, M7 to M9 10.8 3.65%     replay buffer
M5 5.4, M6 10.8, M7 to M9 10.8  3.49%     replay buffer
M5 5.4, M6 5.4, M7 to M9 21.6   2.08%     collection table
M5 10.8, M6 5.4, M7 to M9 10.8  1.50%     replay buffer
M5 5.4, M6 5.4, M7 to M9 10.8   1.46%     replay buffer
=============================== ========= ========================

The M6 pitch decides the replay buffer's drop, and the M7 to M9 pitch the
collection table's. Denser M5 straps add little, so M5 stays at 10.8 um.

2 Fix and result
================

The M6 pitch is 5.4 um and the M7, M8 and M9 pitch 10.8 um (flow settings of
the power grid stage), so the block has 16 M9 supply pins per net. The flow
was run again from the grid stage (``make handoff checks``, 11 minutes on
eight threads) and the power and drop checks of the sign-off command on its
layout (``--only power,ir``, 9 minutes).

=============================== ================ ================
Figure                          r05 / whole1     r06
=============================== ================ ================
IR drop VDD                     4.15%            1.50%
IR drop VSS                     not reported     1.01%
power (workload, TT)            37.0 mW          37.0 mW
SS setup WNS after the ECO      +154 ps          +168 ps
FF hold WNS after the ECO       +14 ps           +14 ps
global route overflow           0                0
router violations               0                0
placed cells                    39,163           39,098
clk insertion delay, skew (SS)  247 ps, 37 ps    235 ps, 44 ps
clk trunk M5 / M6 / M7          430 / 1,659 /    467 / 1,736 /
                                1,122 um         1,234 um
=============================== ================ ================

The denser M6 and M7 straps took routing tracks but left global routing
without overflow. The sign-off report of r06:

.. code-block:: text

   pass drop/VDD: 1.4953 % (at most 3), 10.5 mV at u_replay_buf.u_mem (111.634, 7.584)
   pass drop/VSS: 1.0064 % (at most 3), 7.04 mV at u_replay_buf.u_mem (111.634, 7.584)

Only power and drop were run on r06 here; the whole sign-off of this layout
is recorded separately.
