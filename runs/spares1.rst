=======================================================
Runs r19 and r20: spare clusters inserted in the layout
=======================================================

Both runs took the synthesized netlist of release 1.1 through the flow with
the spare stage of the plan, section 13, between scan stitching and repair.
The slacks are the flow's own, on extracted parasitics after the ECO stage.

1 Runs
======

The table below gives each run against r18, the layout of release 1.1.

===== ========================================= ======= ====== ====== ====== =======
Run   Change                                    Cells   Hold   Scan   Setup  Hold
                                                placed  bufs   links  SS     FF
===== ========================================= ======= ====== ====== ====== =======
r18   release 1.1                               34,505  1,054  61     +202.4 +5.1
r19   30 spare clusters, to placement           33,072  n/a    n/a    +234.1 n/a
                                                                      ideal
r20   r19 with the trunk channel kept 2 um      35,050  880    48     +165.1 +6.8
      clear, through to the hand-off views
===== ========================================= ======= ====== ====== ====== =======

2 Lattice
=========

A first try of the stage put two clusters north of the core: the search for
a free point checked the keep-outs but not the core's own edge, and the
points above the north macro row are free of keep-outs. The stage now
requires the whole cluster box inside the core less its 4 um edge band.
With that, 63 lattice sites gave 14 base and 16 dense clusters: five base
sites in the north macro row and one in u_cmd_buf found no free point within
10 um, and two dense sites fell within half a pitch of a kept one.

r19 placed the clusters and the spare check found one miss::

   MISS: spare_04_OA21x2_0 lies in the keep-out 82.564 2.16 92.564 42.16

Cluster 4 had moved out of the clock trunk's channel to its very edge, and
legal placement then pushed one cell over it. The stage now keeps the
channel 2 um clear like the macros and pin channels, while the check holds
the cells to the channel itself, so legal placement has 2 um to move them.

3 Timing and buffers
====================

r20 met every flow target. The hold buffers fell from 1,054 to 880 and the
scan-link buffers from 61 to 48. The spares themselves add 570 cells, and
the placed count rose by 545.

Setup at SS fell from +202.4 to +165.1 ps. The worst paths are the MSI
event ID into the request's range flag and the message queue's ready input
into its head register, both input-port paths that release 1.1 also had
among its five worst (+209 and +206 ps). On the first, the flow of release
1.1 had turned one full adder of the parity path into an XNOR and put an
inverter pair on another adder's output, and in r20 it did neither, so the
path is 44 ps longer; and the register that the port budgets count from is
clocked 9 ps later. No cell of either path lies within 13 um of a spare.
The repair stage reports no setup violation in either run, and its
remaining resizing, which follows from the legalization around the new
clusters, took other choices. The flow's setup slack moved between +158 and
+202 ps over runs r11 to r18, whose changes were of the same kind.

4 Spare check on the routed design
==================================

``make check-spares-routed`` on r20 passed. The largest distances from a
functional cell to the nearest spare of each type:

.. code-block:: text

   largest distance core      INVx1      31.4 um (bound 45 um) at input27575
   largest distance core      BUFx2      32.0 um (bound 45 um) at hold28883
   largest distance core      SDFHx1     32.5 um (bound 45 um) at input27567
   largest distance macro_row OA21x2     63.6 um (bound 80 um) at clkbuf_leaf_28_clk
   RESULT spares: pass
   MISS: spare_03_NAND2x1_0/Y drives _22877_
   check_spares refused the bad input output_joined, as it must
   MISS: cluster 5 is missing
   check_spares refused the bad input cluster_missing, as it must

The farthest cells of the core are input buffers along the south edge,
which the 4 um band keeps the clusters away from. The farthest cells of the
north macro row stand at the top of the pin channels of the device cache
pair.
