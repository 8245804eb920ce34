====================================================
Run views1: read-back of the hand-off views, d2b3099
====================================================

``make handoff-check`` was run on a rebuild of commit d2b3099 to GDS and the
hand-off views (9 minutes 43 seconds on four threads, the layout of whole3).
It reads every view back once and compares it with the routed layout. Each
comparison was also run on a bad input and refused it: a LEF 100 um high with
one pin renamed (five misses), the FF view against SS timing (67 misses), an
SDC without the budget of msi_ready (one unconstrained endpoint), and two
SDCs that read an installed file.

1 Abstract and pin order
========================

.. code-block:: text

                                       LEF     layout
   width (um)                      177.120    177.120
   height (um)                     118.080    118.080
   signal pins in the LEF              679
   ports in the pin order              679
   signal pins by layer         M4 212, M5 467
   listed, not in the LEF                0
   in the LEF, not listed                0
   on another edge than listed           0
   out of the listed order               0
   shape or layer unlike the layout      0
   RESULT lef: pass

2 Timing views against flat timing
==================================

Each view was timed in a top of its own with the budgets of its_func.sdc,
and the routed block with the same corner's SPEF and the same constraints,
one corner a session. The table gives the arcs in ps at ideal port edges,
counted from the clock pin's rising edge, the view's figure first and the
flat figure second.

============================= ================= =================
Arc                           SS view / flat    FF view / flat
============================= ================= =================
msi_devid[0] setup, hold      203.2 / 203.2,    96.2 / 96.1,
                              131.8 / 131.8     78.0 / 78.0
redist_msg_ready setup, hold  72.3 / 72.3,      31.9 / 31.9,
                              145.3 / 145.3     82.5 / 82.5
axi_awready setup, hold       146.8 / 146.8,    70.9 / 70.9,
                              135.0 / 135.0     81.2 / 81.2
apb_pwdata[0] setup, hold     64.2 / 64.2,      27.3 / 27.3,
                              -4.5 / -4.5       4.3 / 4.4
msi_ready latest, earliest    369.7 / 368.5,    200.6 / 200.5,
                              299.7 / 299.7     171.9 / 172.0
redist_msg_data[0] latest     355.0 / 353.8     192.9 / 192.7
scan_out[0] latest            422.8 / 421.4     229.3 / 229.2
clk insertion, earliest (*)   155.5 / 155.5     93.8 / 93.8
clk insertion, latest         208.9 / 208.9     125.3 / 125.3
clk minimum period            919.3 / 919.3     515.7 / 515.7
============================= ================= =================

(*) An estimate: the earliest sink is a macro clock pin, on a typical-only
view.

axi_rdata[0], redist_ack_data[0], scan_in[0], scan_in[15], axi_araddr[47],
apb_prdata[0], scan_out[15] and pclk were compared too. Every arc agrees
within 0.4 ps, except the latest clock-to-output arcs at SS, which the view
gives 1.1 to 1.4 ps later: a top derates the whole arc as cells (1.09 with
the aging), where the routed block derates its wires as nets (1.05). At FF
the two derates are equal. With the drivers and loads of the functional
constraints, the differences stay within 0.4 ps apart from the same late
outputs, because the view looks its tables up at the slew into a lumped pin
load. The comparison tolerance is 3 ps.

3 Constraints
=============

its_func.sdc and its_shift.sdc each read alone on the routed netlist with no
message and no unconstrained endpoint: clk at 1,111 ps and pclk at 10 ns in
the first, both at 10 ns with scan_en and scan_mode held at 1 in the second.
Neither sources a file.

4 Not compared
==============

The reset inputs were left out of the comparison. The timing model keeps no
path exception, so the views lack the maximum-delay bounds of rst_n and
presetn and give the synchronizers' recovery arcs, about 150 ps (rst_n) and
35 ps (presetn) easier than flat timing under the bound. The integration
notes say so. No timing view of the shift mode is written, and the SPEF and
GDS were read back only by the sign-off run, not by this target.
