=======================================================
Run causes1: where the buffers of release 1.0 come from
=======================================================

The layout of release 1.0 was rebuilt from its flow (run r10: 39,098 placed
cells, 4,516 hold buffers, the layout of whole4 cell for cell) and read by
the listings of ``make hold-causes``: every scan link with its clock gate,
leaf buffer and clock arrivals at FF (flow/scan_links.tcl), the hold and
setup slack of every register and macro input as estimated at the clock
tree and global route stages and as extracted after routing
(flow/endpoint_slack.tcl), and the placement repair buffers by the nets
that they drive (flow/repair_buffers.tcl). flow/hold_causes.py sums the
listings up. The listings ran with the scripts of the commit that added
them, on the databases of r10.

1 Scan links
============

The chains were stitched by location after global placement, before the
tree existed. The table below splits the 7,078 links between scan flops by
where their two clock pins sit in the tree.

=============================== ======= ======== ========
Link                            Links   Buffered Buffers
=============================== ======= ======== ========
same leaf buffer                4,030   261      262
same clock gate, other leaf     843     560      598
other clock gate                2,205   2,126    2,384
=============================== ======= ======== ========

The nominal arrivals at the two ends of a buffered link differ little: the
capture clock comes between 6.2 ps before and 5.9 ps after the launch clock
at FF. What the hold check sees is larger, because it takes the capture
clock late and the launch clock early and gives back the derate only on the
part of the tree that both share. Over the buffered links the capture time
less that common pessimism, minus the early launch, spreads as below (ps).

.. code-block:: text

   2947  min   -1.2  1%    0.2  median    6.9  99%   18.4  99.9%   20.3  max   20.6
     -5 to    0 ps       9
      0 to    5 ps     694
      5 to   10 ps    1336
     10 to   15 ps     617
     15 to   20 ps     286
     20 to   25 ps       5

Two links from the timing reports show the difference. Between flops of one
leaf buffer the common path covers the tree down to the leaf, the
pessimism given back is 17.3 ps, and the link misses only the margin:

.. code-block:: text

   u_axi_mgr.ar_len_q[2] -> u_axi_mgr.ar_addr_q[20]/SI (FF, same leaf)
     113.2   launch clock (early)        131.3   capture clock (late)
      30.4   clock to QN                   8.0   uncertainty
                                         -17.3   clock reconvergence pessimism
                                           6.9   library hold time
     143.6   data arrival without buffer 128.8   data required: +14.8 ps

Between flops under different clock gates the common path ends at the
first buffer of the tree and only 4.7 ps comes back, so the link needs three
buffers:

.. code-block:: text

   u_cmd_fetch.beat_low_q[52] -> u_axi_mgr.ar_addr_q[66]/SI (FF, other gate)
     107.8   launch clock (early)        129.7   capture clock (late)
      28.6   clock to QN                   8.0   uncertainty
                                          -4.7   clock reconvergence pessimism
                                           6.6   library hold time
     136.3   data arrival without buffer 139.6   data required: -3.3 ps

The cause is therefore the order of the chains, not the skew of the tree: a
link that leaves its leaf loses most of the pessimism credit, and a link
within one leaf has about 15 ps of slack, which the hold margin of 15 ps
then turns into a buffer on one link in sixteen.

2 Hold margin
=============

The hold repairs of the clock tree and global route stages keep HOLD_MARGIN
(15 ps) in hand on estimated parasitics, on top of the 8 ps uncertainty and
the OCV derate. The margin must cover what the estimate reads better than
the extracted routed design. Over the endpoints that were repaired and kept
the same hold buffers to the routed design, estimate minus extraction in ps:

.. code-block:: text

   clock tree stage (placement estimate), hold
     3032  min  -11.4  1%   -8.1  median    0.0  99%    3.4  99.9%    6.6  max    7.5
   global route stage (route estimate), hold
     3530  min   -6.2  1%   -4.4  median   -0.1  99%    3.0  99.9%    4.5  max    4.9

The clock tree stage's estimate was never more than 7.5 ps optimistic and
the global route stage's never more than 4.9 ps. The worst hold endpoints of
the sign-off run whole4 read 0.1 to 0.4 ps lower in sign-off than in the
flow's own extraction (u_xlate.dc_valid_q[216]/SI: +13.4 ps in sign-off,
+13.65 ps in the flow). The margins are set from these figures in the plan,
section 7.4: 8 ps at the clock tree stage, 5 ps at global route and 2 ps in
the ECO on the extracted design.

For setup the clock tree stage's estimate read up to 49.5 ps better than
extraction, while the global route stage's never read better (at most
-0.1 ps) over the 790 endpoints within 300 ps of failing. No endpoint came
within 168 ps of failing, so the setup margins add no cell and stay.

3 Placement repair buffers
==========================

Placement added 5,206 buffers and inverters named rebuffer, 171 named
load_slew and 2 plain buffers, and rebuilt 228 gates (remap). The
rebuffer cells came from the placer's own repair passes, which it runs at
overflows of 0.3 and 0.18 and keeps (keep_resize_below_overflow at its
default): they are electrical repairs, made on wires estimated while the
cells were still spreading. The repair stage after placement then found 76
slew violations and added the 171 load_slew buffers; its setup repair found
no violation and added 2 buffers and the remapped gates. By the nets that
they drive:

=========================== ============ ========= =================
Driver of the tree          Loads        Trees     Cells
=========================== ============ ========= =================
input port scan_en          7,202        1         460
other input ports           up to 63     43        66
flops                       1 to 3       123       134
flops                       4 and more   342       817
logic                       1 to 3       656       869
logic                       4 to 15      632       1,111
logic                       16 to 63     468       945
logic                       64 and more  67        889
=========================== ============ ========= =================

To find which of them the routed timing needs, run r14 kept the placer's
passes as trials only and let the repair stage buffer the placed design.
That stage then found 1,838 slew and 43 capacitance violations and added
3,601 load_slew buffers, and its setup repair added 164 cells, so 3,765
instead of 5,379. The routed setup slack at SS rose from +172.1 ps (r11,
same chains and margin) to +184.7 ps. About 1,600 of the placer's cells
were therefore not needed by the limits or the timing of the placed and
routed design.

4 Macro input hold buffers
==========================

The record of whole4 said that a later macro clock would remove the 409
hold buffers at SRAM inputs. That is wrong. At a macro input the launch
clock plus the shortest data delay must exceed the macro's clock arrival
plus its 50 ps hold time, so a later macro clock makes the check harder and
an earlier one easier. 322 of the 409 sat on the write data of u_cmd_buf,
184 of its 256 data pins, which take the read data of the AXI port through
one inverter from u_cmd_fetch.beat_low_q:

.. code-block:: text

   u_cmd_fetch.beat_low_q[6] -> u_cmd_buf.u_mem/wd_in[6] (FF)
     107.3   launch clock (early)        111.4   macro clock (late)
      31.5   clock to QN                   8.0   uncertainty
       7.7   inverter                     -7.7   clock reconvergence pessimism
                                          50.0   library hold time
     146.4   data arrival without buffer 161.7   data required: -15.3 ps

The setup of the same pins at SS has 792 ps to spare, and the least setup
slack into any macro input is 302 ps (u_tc_way0 and u_dc_way0), 428 ps for
u_cmd_buf and 496 ps for u_replay_buf. An earlier clock on u_cmd_buf and
u_replay_buf, the two macros with the most input hold buffers, is therefore
supported; it also lengthens the cycle of their read data. Each ps of
advance must come out of the skew bound of 80 ps over all sinks, macros
included, which stood at 44.1 ps. runs/whole4.rst is corrected.

5 Input ports
=============

The other large group, 675 buffers at flop data inputs, is mostly the
registers behind input ports: the 128 bits of axi_rdata took about 500.
The port budgets count from the mean clock arrival, with a least input
delay of 0, so an input register whose own clock comes late, with the late
derate against the early reference, needs about 20 ps more than its input
buffer gives. That follows from the port budgets of the specification and
is left as it is.
