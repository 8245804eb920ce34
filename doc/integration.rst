==================================
ITS command processor: integration
==================================

The block ``its`` is handed to chip integration as a hard macro with its own
timing views. It is flat, with nine SRAM macros inside, and is placed once in
each I/O quadrant. The figures below are from the routed layout of run r06
(runs/ir.rst); the whole sign-off runs are listed in runs/runs.rst.

1 Views
=======

``make handoff`` rebuilds the layout from the committed sources and writes
the views below into ``build/its/handoff/``.

======================== =====================================================
File                     Contents
======================== =====================================================
its.gds                  layout with the kit's cell layouts merged; the SRAM
                         macros are empty cells, to be filled by their owner
its.lef                  abstract: outline, pins, M1 to M9 obstructions
its_SS.lib               timing view at SS (0.63 V, 100 C)
its_FF.lib               timing view at FF
its_SS.spef, its_FF.spef extracted parasitics of each corner
its.v                    routed netlist
its.sdc                  functional constraints as the timer held them
its.pins                 pin order on each edge
its_clock_trunk.txt      clock trunk wire by layer
======================== =====================================================

Each timing view is written in a session that loads only its own corner, so
the FF view carries fast delays only. The views are written from the
functional constraints without driving cells, because the timing model
would otherwise count a driver into every arc. The SRAM macros have typical
views only, so every arc that passes through a macro is an estimate, derated
by 10% at both corners and by the 4% aging on top at SS.

2 Outline and pins
==================

The die is 177.12 x 118.08 um (1.5:1), with the long edges south and north.
Signal pins are on M4 (east and west edges) and M5 (south edge). The order
of the pins on each edge is given in ``its.pins``, one interface a line.

========= =================================================================
Edge      Interfaces, west to east or south to north
========= =================================================================
south     AXI4 read channels, clk and rst_n at the centre, MSI requests,
          AXI4 write channels
east      redistributor acknowledgments, then messages
west      scan, pclk and presetn, APB4
north     none
========= =================================================================

3 Supplies
==========

VDD and VSS are pins on the block's M9 straps, 1.6 um wide and 10.8 um apart
for each net, running north to south over the whole die. Signals use M1 to
M7 only. A chip grid on M9 or above must connect to every strap. At the
workload's activity the block draws 37.0 mW at TT, macros included, and its
own static drop is 1.50% on VDD and 1.01% on VSS with every strap fed. The
chip grid above the block must keep its own drop within the remaining 1.5%
of the 3% limit, because the two add.

4 Clocks
========

clk (1.111 ns) enters at the south centre. Its tree reaches 7,014 sinks, the
nine macro clock pins included, with the trunk on M5 to M7 only.

=================================== ===============
Figure at SS (run r06)              Value
=================================== ===============
insertion delay, latest sink        235 ps
mean insertion delay                207 ps
skew over all sinks                 44 ps
clock trunk on M5 / M6 / M7         467 / 1,736 / 1,234 um
=================================== ===============

The insertion delay is within the 350 ps that the mesh node's port registers
are balanced to. pclk (10 ns) enters on the west edge and has a small tree
of its own. The two clocks are asynchronous.

5 Port timing
=============

Every input is registered first and every output comes from a register.
The ready inputs of outgoing channels (redist_msg_ready, axi_awready,
axi_wready, axi_arready) each pop a two-entry queue at the edge. The budgets
below are the delays outside the block, counted from the mean clock arrival
at the block's registers. In ``its.sdc`` they are set with a reference pin
on a register of each interface, so they follow the tree.

================ ======= ========================================
Interface        Clock   Input and output delay outside the block
================ ======= ========================================
msi\_            clk     445 ps
axi\_            clk     500 ps
redist\_         clk     610 ps
apb\_            pclk    4 ns
================ ======= ========================================

6 Resets
========

rst_n (with clk) and presetn (with pclk) are asserted asynchronously and
released through synchronizers in the block. rst_n also resets the AXI4
manager, so the subordinate must reset its channel state with it. For 256
cycles after a core reset ends, msi_ready stays low, no message is sent and
acknowledgments are accepted and dropped. The redistributors are not reset
with the block. Each message and acknowledgment carries a 4-bit epoch, so an
acknowledgment must return within 16 core resets of its message.

7 Scan
======

Scan uses 16 chains of the kit's scan flops, shifted at 100 MHz with
scan_en and scan_mode both at 1. Chains 0 to 14 are on clk (466 or 467 flops
each) and chain 15 on pclk (93 flops). Chain i runs from scan_in[i] to
scan_out[i]. The scan flops have an inverting output only, so a chain
inverts a bit at every flop, and a bit shifted through a chain of odd length
arrives inverted. The chain lengths and their first and last flops are in
the flow's chain report (``build/its/pnr/reports/scan_chains.txt``). In
functional mode scan_en and scan_mode must be held at 0.
