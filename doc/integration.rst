==================================
ITS command processor: integration
==================================

The block ``its`` is handed to chip integration as a hard macro with its own
timing views. It is flat, with nine SRAM macros inside, and is placed once in
each I/O quadrant. The same die ships in two speed grades: the 1.1 GHz
grade, with clk at 0.909 ns at SS, and the 900 MHz long-life grade, with
clk at 1.111 ns. Release 2.0 is the layout of the 1.1 GHz grade, in the
outline and with the pins of release 1.3, the last layout of the 900 MHz
grade, and release 2.1 signs that same layout off at both grades. The
figures below are from release 2.0's run whole10; run whole12 rebuilt the
same layout at release 2.1's commit and gave the same figures, and the
900 MHz figures come from its configuration its_900. Section 11 gives what
release 1.3 changed against release 1.2, section 12 what release 2.0
changes for chip integration, and section 13 which views belong to which
grade. Section 14 covers the tall derivative, a second layout of the block
for a second die.

1 Views
=======

``make handoff`` rebuilds the layout from the committed sources and writes
the views below into ``build/its/handoff/``. None of them is committed.

========================= =====================================================
File                      Contents
========================= =====================================================
its.gds                   layout with the kit's cell layouts merged; the SRAM
                          macros are empty cells, to be filled by their owner
its.lef                   abstract: outline, pins, M1 to M9 obstructions
its_SS.lib                timing view of the functional mode at SS (0.63 V,
                          100 C)
its_FF.lib                timing view of the functional mode at FF
its_shift_SS.lib          timing view of the scan shift mode at SS
its_shift_FF.lib          timing view of the scan shift mode at FF
its_SS.spef, its_FF.spef  extracted parasitics of each corner
its.v                     routed netlist
its_func_1100.sdc         functional constraints of the 1.1 GHz grade as the
                          timer held them
its_shift_1100.sdc        scan shift constraints of the 1.1 GHz grade
its_func_900.sdc          functional constraints of the 900 MHz grade
its_shift_900.sdc         scan shift constraints of the 900 MHz grade
its.pins                  pin order on each edge
its_clock_trunk.txt       clock trunk wire by layer
its_scan_chains.txt       scan chains flop by flop in shift order, with the
                          polarity of each flop (section 7)
its_spares.txt            spare cells with cell, location, orientation and
                          cluster (section 8)
========================= =====================================================

Each timing view is written in a session of its own, which loads only its
corner and the constraints of its mode, so the FF views carry fast delays
only. The views are written from the constraints without driving cells,
because the timing model would otherwise count a driver into every arc. The
shift views are timed on the parasitics that the functional session of the
same corner extracted. A timing model holds none of the clock periods, port
budgets and case values of its constraints, so the shift views carry the
same arcs as the functional views and differ from them only in the library
name (its_shift_SS, its_shift_FF). The scan shift timing of a chip top
therefore comes from the shift constraints applied with the shift views. Like
the functional views, they keep setup and hold arcs at the functional
inputs, which in shift mode reach only data pins that scan_en deselects.

The written constraints are flat and stand alone: they source no file.
Each grade has its own, with the grade in the file name: clk at 0.909 ns in
``its_func_1100.sdc`` and at 1.111 ns in ``its_func_900.sdc``. A timing
model holds no clock period, so a chip top takes the period from the
functional constraints of its grade, and the one set of timing views serves
both grades (section 13). The constraints carry the slow
corner's derates (late cell derate 1.09 with the aging,
1.14 on the SRAM macros), so a session at FF must set the fast corner's
own.

``make handoff-check`` reads every view back and compares it with the routed
layout (section 9).

2 Outline and pins
==================

The die is 177.12 x 118.08 um (20,914 um2, 1.5:1), with the long edges south
and north. The outline, the pins and their order are those of release 1.3,
because the outline is fixed (plan, section 8.1), and the LEF is
byte-identical to release 1.3's. The 679 signal pins are
on M4 (212 pins, east and west edges) and M5 (467 pins, south edge). The
order of the pins on each edge is given in ``its.pins``, one interface a
line, south and north from west to east, east and west from south to north.

========= ========== =======================================================
Edge      Layer      Interfaces in order
========= ========== =======================================================
south     M5         AXI4 read channels, clk and rst_n at the centre, MSI
                     requests, AXI4 write channels
east      M4         redistributor acknowledgments, then messages
west      M4         scan, pclk and presetn, APB4
north     none       none
========= ========== =======================================================

3 Supplies and power
====================

VDD and VSS are pins on the block's M9 straps, 1.6 um wide and 10.8 um apart
for each net, running north to south over the whole die. Signals use M1 to
M7 only, and M8 and M9 carry power. A chip grid on M9 or above must connect
to every strap.

At the workload's activity of the 1.1 GHz grade the block draws 45.16 mW
at TT, 40.29 mW of it in the macros, which carry the power of their
Liberty views and the specification's figure for each macro scaled to
1.1 GHz (1.47 mW for each 256x64, 2.45 mW for the 64x256 and 0.62 mW for
each smaller macro). The drops of the block and the chip grid add, and the
specification allows 3% per rail for both. The block keeps 1.5% of it, and
its own static drop is 1.27% on VDD and 1.01% on VSS with every strap fed,
both at the replay buffer (u_replay_buf). The chip grid above the block
must keep its own drop within 1.5%, the rest of the 3%, as before. The
900 MHz grade draws less and drops less (section 13).

Inside the block the M5 straps are closer from release 2.0: 5.4 um over the
core and 1.35 um over the replay buffer (plan, section 9). The M8 and M9
straps and the supply pins are unchanged.

4 Clocks
========

clk (0.909 ns) enters at the south centre. Its tree reaches 7,065 sinks,
the nine macro clock pins and the 51 spare flops included. Every clock net
above the leaf buffers runs on M5 to M7, apart from the short pieces that
reach a pin. The clock pins of u_replay_buf, u_dc_way0 and u_cmd_buf are
clocked 32 to 35 ps before the mean of the registers, and u_replay_buf is
the earliest sink.

The table below gives the figures of the tree at SS.

==================================== ==========================
Figure at SS                         Value
==================================== ==========================
insertion delay, with derates        236.7 ps
mean clock arrival at the registers  201.3 ps
skew over all sinks, macros in       46.9 ps
clock trunk on M5 / M6 / M7          652.6 / 1,835.0 / 987.0 um
==================================== ==========================

The insertion delay and skew are those of the project's own clock check,
and the mean arrival is sign-off's. The mesh node's port registers are
balanced to the block's mean arrival, which the limit of 350 ps bounds.
The timing views give the clock path from the clk pin to the registers
(153 to 210 ps at SS and 92 to 125 ps at FF, without derates, the earliest
at a macro), as ``make handoff-check`` read them in the release run, so a
chip top that reads the views sees the same arrival. pclk (10 ns) enters
on the west edge and has a small tree of its own (51 to 57 ps at SS). The
two clocks are asynchronous.

5 Port timing
=============

Every input is registered first and every output comes from a register.
The ready inputs of outgoing channels (redist_msg_ready, axi_awready,
axi_wready, axi_arready) each pop a two-entry queue at the edge. The budgets
below are the delays outside the block, counted from the mean clock arrival
at the block's registers. In the functional constraints they are set with a
reference pin on a register of each interface, so they follow the tree.
They are the same in ps in both grades, so at 0.909 ns the paths inside the
block have 202 ps less than at 1.111 ns (plan, section 7.2).

================ ======= ========================================
Interface        Clock   Input and output delay outside the block
================ ======= ========================================
msi\_            clk     445 ps
axi\_            clk     500 ps
redist\_         clk     610 ps
apb\_            pclk    4 ns
================ ======= ========================================

The timing views cannot hold a reference pin, so there the budgets count
from the clk pin. A chip top that applies the budgets to the views must add
the block's clock path to them.

6 Resets
========

rst_n (with clk) and presetn (with pclk) are asserted asynchronously and
released through synchronizers in the block. The constraints bound each to
its synchronizer with a maximum delay of one period of its clock. The timing
views hold no such bound, since the timing model keeps no path exception,
and give only the synchronizer's own recovery arc. A chip top must
therefore keep the bound from the functional constraints of its grade,
which is 0.909 ns for rst_n in ``its_func_1100.sdc`` and 1.111 ns in
``its_func_900.sdc``.

The ready and valid outputs (msi_ready, redist_ack_ready, redist_msg_valid,
axi_rready, axi_bready, axi_arvalid, axi_awvalid, axi_wvalid, and apb_pready
on pclk) are 0 as soon as their reset is asserted, and from power-up while
the resets are held: each is driven by a flop that takes the synchronized
reset of its domain asynchronously. That fall is not a clocked path, and the
timing views and constraints carry no arc for it.

rst_n also resets the AXI4 manager, so the subordinate must reset its channel
state with it. For 256 cycles after a core reset ends, msi_ready stays low,
no message is sent and acknowledgments are accepted and dropped. The
redistributors are not reset with the block. Each message and acknowledgment
carries a 4-bit epoch, so an acknowledgment must return within 16 core
resets of its message, and never after a power-on reset.

7 Scan
======

Scan uses 16 chains of the kit's scan flops, shifted at 100 MHz with
scan_en and scan_mode both at 1 (``its_shift_1100.sdc`` or
``its_shift_900.sdc``, which hold the same constraints). Chains 0 to 14 are on
clk and chain 15 on pclk. Chain i runs from scan_in[i] to scan_out[i]. In
functional mode scan_en and scan_mode must be held at 0. The six reset
synchronizer flops and the twelve flops with an asynchronous reset behind
the ready and valid outputs (section 6) are on no chain.

Since release 1.1 each chain holds the flops of a few clock gates and runs
through them leaf buffer by leaf buffer, from the latest clock to the
earliest, so the order differs from that of release 1.0 and follows no
unit or register name.

The scan flops have an inverting output (QN) only, and QN of one flop drives
the scan input of the next, so every stage inverts. A buffer or inverter
that the layout adds on a chain is counted as well. The order of the flops
changes whenever the chains are stitched again, so test patterns must be
made from the ``its_scan_chains.txt`` handed over with the same netlist.

``its_scan_chains.txt`` is written from the routed database and lists
every chain flop by flop in shift order, with the length of each chain.
Each line holds a keyword and its values, separated by spaces. Lines that
begin with ``#`` are comments, and blank lines separate the chains. The
records are listed below in the order in which they appear.

============= ======================= ==========================================
Keyword       Values                  Meaning
============= ======================= ==========================================
design        module name             top module of the block (its)
chains        count                   number of chains in the file
chain         index                   start of a chain, from 0 in order
clock         clk or pclk             clock of every flop on the chain
scan_in       port                    scan input of the chain
scan_out      port                    scan output of the chain
out_polarity  0 or 1                  polarity of scan_out against the stored
                                      bit of the last flop
flops         count                   number of flop lines that follow
flop          position, polarity,     one flop, from position 1 at scan_in to
              instance                the last position at scan_out
============= ======================= ==========================================

A polarity is the number of inversions between two points, modulo 2, so 0
means the same value and 1 the complement. The polarity of a flop compares
its stored bit with the bit at scan_in. It counts the inverters on the way
and the QN output of every flop before it. After n shift cycles of a chain
of n flops, the flop at position k holds the bit that entered at scan_in in
cycle n - k + 1, inverted if its polarity is 1. The last flop's stored bit
reaches scan_out inverted if out_polarity is 1.

Instances are named as in the routed netlist, but without the backslash and
the closing space that escape the names there.

8 Spare cells
=============

The block carries 51 clusters of spare cells for fixes made in metal only,
969 cells in all. Each cluster holds the cells below, tied low through its
own tie cell, with every output open. ``its_spares.txt`` lists every spare
with its cell, location, orientation and cluster.

============ ====== ============ ====== ============ ======
Cell         Count  Cell         Count  Cell         Count
============ ====== ============ ====== ============ ======
INVx1        2      NOR2x1       4      XOR2x2       5
BUFx2        1      AO21x1       1      SDFHx1       1
NAND2x1      3      OA21x2       1      TIELOx1      1
============ ====== ============ ====== ============ ======

From release 2.0 all spares are SLVT (suffix ``_ASAP7_75t_SL``), in the
footprints of the LVT spares of releases 1.2 and 1.3, and carry the prefix
``spare_`` and their cluster's number (``spare_07_XOR2x2_3``). A cluster
stands on every site of a lattice of 19.2 x 16.4 um over the core, the
pin channels in front of the macros included. None lies within 2 um of a
macro, within 4 um of the core edge, or in the channel of the clock trunk
north of the clk pin. No functional cell is more than 22.0 um from a spare
of each kind, or 19.6 um in the north macro row.

The spare flops are scan flops on leaves of the clk tree, with their data,
scan input and scan enable tied low, and they are on no scan chain. Spares
and tie cells are dont_touch in the database. They draw leakage only, and
the spare flops their clock pin power.

A fix in metal only may change V1 to V6 and M2 to M7: it cuts a spare's
inputs off the tie net, wires the spares in and reroutes the nets it
touches. The cell layouts with M1, the clock trunk wires on M5 to M7, and
the power grid on M8 and M9 with V7 and V8 stay as they are. Such a fix
changes the routed netlist, the SPEF and the timing views, which are then
handed over again, and leaves the LEF and the pin order as they are.

9 Read-back of the views
========================

``make handoff-check`` compares each view with the routed layout. The LEF's
outline equals the die, and its 679 pins equal the pin order file in name,
edge, order, layer and shape. All four timing views are read by the timer,
each library must be named for its mode and corner, and the cell holds
every port of the netlist. For one input and one output of each interface
and for both clocks, the arcs of the functional views are compared with
flat timing of the routed block in functional mode at the same corner.
They agree within 0.9 ps, except the late clock-to-output arcs at SS, which
the view gives up to 1.9 ps later, because a top derates the whole arc as
cells (1.09) where the block derates its wires as nets (1.05).

The shift views are compared in the same way with flat timing of the
routed block in shift mode, and the top that holds a shift view takes the
budgets of the shift constraints. The compared arcs are the setup and hold of
scan_in[0] (clk) and scan_in[15] (pclk), the clock-to-output delays of
scan_out[0] and scan_out[15], and one output of each interface, which
toggles as its register shifts. The functional inputs are not compared,
because scan_en deselects the data pins that they reach. The table below
gives each difference, view less flat, as ``make handoff-check`` measured
it on the release 2.0 layout in the release run (whole10), with ideal edges
and with the drivers and loads of the constraints. The tolerance is 3 ps.

======================================= ======= ======= ======= =======
Arc (difference in ps)                  SS      SS      FF      FF
                                        ideal   driven  ideal   driven
======================================= ======= ======= ======= =======
scan_in[0] setup                        0.0     0.0     0.0     0.0
scan_in[0] hold                         0.0     +0.1    0.0     0.0
scan_in[15] setup                       0.0     -0.1    0.0     -0.2
scan_in[15] hold                        0.0     +0.2    0.0     +0.3
scan_out[0] latest                      +1.9    +1.9    +0.2    +0.2
scan_out[0] earliest                    -0.3    -0.3    -0.1    0.0
scan_out[15] latest                     +0.5    +0.7    +0.1    +0.4
scan_out[15] earliest                   0.0     +0.2    0.0     +0.3
msi_ready latest                        +1.1    +1.1    0.0     +0.1
msi_ready earliest                      0.0     0.0     0.0     +0.1
axi_araddr[47] latest                   +1.0    +1.0    +0.2    +0.2
axi_araddr[47] earliest                 0.0     0.0     -0.1    0.0
redist_msg_data[0] latest               +1.2    +1.2    +0.2    +0.3
redist_msg_data[0] earliest             -0.2    -0.2    0.0     +0.1
apb_prdata[0] latest                    +0.5    +0.7    +0.1    +0.5
apb_prdata[0] earliest                  0.0     +0.2    -0.1    +0.2
clk insertion, earliest                 0.0     0.0     0.0     0.0
clk insertion, latest                   0.0     +0.3    0.0     +0.2
clk minimum period                      0.0     0.0     0.0     0.0
pclk insertion, earliest                0.0     -0.4    0.0     -0.1
pclk insertion, latest                  0.0     +0.9    0.0     +0.7
pclk minimum period                     0.0     0.0     0.0     0.0
======================================= ======= ======= ======= =======


The late clock-to-output arcs at SS are again the largest, for the reason
given above. Because the two modes give the same arcs, a functional view
given in place of a shift view agrees on every compared arc as well, and
the read-back refuses it by its library name alone.

Each of the four written constraint files reads alone on the routed
netlist with no message and no unconstrained endpoint, and is held to the
locked periods of its grade: the clk and pclk periods, the one-period
bounds of the resets and the APB crossing, and the budgets of all 32 scan
ports (40% of their clock's period). The 1.1 GHz functional constraints
given under the 900 MHz name are refused. The timing views and parasitics
of the 900 MHz grade are written in sessions of their own and compared
with the shipped ones (section 13). The scan chains are traced again in
the routed netlist, from each scan output back to its scan input, and must
match the chain description in number, clock, ports and length, with the
same flops in the same order and the same polarities. The spare list is
read against the routed layout: every spare of the layout is listed once,
with its cell, location, orientation and cluster, and nothing else is
listed.

10 Estimates and what was not checked
=====================================

- The SRAM macros have typical views only. Every arc through a macro is an
  estimate, derated by 10% at both corners and by the 4% aging on top at
  SS, and so is the earliest clock arrival in the views, which is at a
  macro clock pin.
- The macro power is the Liberty power of the typical-only views with the
  specification's figure for each macro, scaled to 1.1 GHz, added. It is
  not a measurement, and the IR-drop figures rest on it.
- The SRAM cells in the GDS are empty. The sign-off DRC and LVS checks ran
  on this GDS with those cells empty, so nothing inside a macro was checked.

11 Release 1.3
==============

Release 1.3 is a metal-only fix of release 1.2: a MAPTI with an INTID below
8192 now fails with COMMAND_OPERAND (section 7.3 of the specification). Four
spare cells of clusters 7 and 12 were wired in, and 12 nets were routed
again on M2 to M4 (plan, section 16). At its commit 8e24279 (tag v1.3),
``make eco-handoff`` writes its views into ``build/eco1/handoff/``, under
the same names as release 1.2's, and ``make handoff`` writes release
1.2's. The table below gives what
changes for chip integration.

========================= ===================================================
View                      Release 1.3 against release 1.2
========================= ===================================================
its.lef, its.pins         byte-identical: outline, pins, obstructions and pin
                          order are unchanged
its_func.sdc              byte-identical
its_shift.sdc             the same constraints; the register named as the
                          reference pin of a port budget is another of the
                          same clock, because the pick follows the clock
                          arrivals, which moved by the ECO wires' coupling
its.gds                   new: the metal and via layers below change, every
                          base layer is unchanged
its.v                     new: the four spares are connected, and 5 load pins
                          move to the spares' outputs
its_SS.spef, its_FF.spef  new: the 12 nets, and the coupling of their
                          neighbours
timing views (4)          new, written from the ECO's database; the ports'
                          arcs follow the new parasitics
its_spares.txt            marks the four spares used with ``used``
its_scan_chains.txt       byte-identical
its_clock_trunk.txt       the same trunk wire by layer; the header names the
                          ECO's DEF
========================= ===================================================

The mask comparison of the two GDS files (``make eco-masks``, report
``build/eco1/final/its_mask_changes.txt``) finds differences on M2 to M7 and
V1 to V6 only. M5 to M7 and V4 to V6 change only where the old routes of two
nets were removed, and no clock wire changes. The devices, V0, M1 and the
power grid on V7, M8, V8 and M9 are unchanged, so a metal-only mask set of
V1 to V6 and M2 to M7 builds release 1.3 on release 1.2's base layers.

12 What changed for chip integration in release 2.0
===================================================

Release 2.0 is a new layout of the block at clk 0.909 ns, not a fix of
release 1.3's layout. ``make handoff`` writes its views into
``build/its/handoff/`` under the same names, and release 1.3 builds from its
own commit. The behaviour at the ports and registers is that of release
1.3, whose MAPTI rule is now part of the RTL. The table below gives what
changes for chip integration.

========================= ===================================================
View                      Release 2.0 against release 1.3
========================= ===================================================
its.lef, its.pins         byte-identical: outline, pins, obstructions and pin
                          order are unchanged
its_func.sdc              clk at 0.909 ns; the bounds of rst_n and of the APB
                          request crossing are one clk period, 0.909 ns; the
                          port budgets and the pclk constraints are unchanged
its_shift.sdc             shifted at 10 ns as before; the bounds of rst_n and
                          of the APB request crossing are one shift period,
                          10 ns (see below)
its.gds                   new: every layer, with denser M5 straps inside the
                          block and the same M8 and M9 straps
its.v                     new: synthesized at high effort and repaired at
                          0.909 ns, with more SLVT cells of the same
                          footprints and 1,157 hold buffers (880 before)
its_SS.spef, its_FF.spef  new
timing views (4)          new, written at clk 0.909 ns
its_spares.txt            51 clusters of SLVT spares, none used
its_scan_chains.txt       new order: the chains are stitched again on the
                          new layout, in the same format
its_clock_trunk.txt       new figures, with every trunk wire on M5 to M7
========================= ===================================================

The port budgets outside the block are unchanged in ps (section 5), so the
neighbours' paths need no change. Each reset and crossing bound is now one
period of its clock in the mode. In shift mode the constraints therefore
bound the reset and crossing paths by one shift period (10 ns), where
1.111 ns was written up to release 1.3, so a chip top that times scan
shift with ``its_shift.sdc`` sees those paths relaxed. The block's share
of static drop is 1.5% per rail, and the chip grid keeps the other 1.5%
(section 3). The SLVT cells add leakage, which the power of section 3
includes.

13 Speed grades
===============

From release 2.1 the one layout of release 2.0 is signed off at both
grades, on the same rebuild (run whole12), and handed over once. The
written constraints carry the grade in the file name, so that those of
release 2.0 (``its_func.sdc``, ``its_shift.sdc``) are now
``its_func_1100.sdc`` and ``its_shift_1100.sdc``, with the same content.
The table below gives which views belong to which grade.

========================= ============= ===========================================
View                      Grade         Note
========================= ============= ===========================================
its.gds, its.lef, its.v,  both          one layout
its.pins
its_SS.spef, its_FF.spef  both          one extraction
its_SS.lib, its_FF.lib,   both          written for each grade and compared: equal
its_shift_SS.lib,                       after the first line, except the FF
its_shift_FF.lib                        minimum period of clk, which differs by
                                        0.00012 ps of rounding
its_func_1100.sdc         1.1 GHz       clk at 0.909 ns
its_func_900.sdc          900 MHz       clk at 1.111 ns
its_shift_1100.sdc,       1.1 GHz,      the same constraints: both clocks at
its_shift_900.sdc         900 MHz       10 ns in shift mode
its_scan_chains.txt,      both          one layout
its_spares.txt,
its_clock_trunk.txt
========================= ============= ===========================================

A timing model holds no period, budget or path exception, so the timing
views are the same for both grades, and a chip top chooses the grade by
the functional constraints that it applies with them. Besides the clk
period, the functional constraints differ only in what follows the period,
as the table below gives.

================================================ ============ ============
Constraint                                       1.1 GHz      900 MHz
================================================ ============ ============
clk period                                       0.909 ns     1.111 ns
bound of rst_n and presetn to the clk reset      0.909 ns     1.111 ns
synchronizers
bound of the APB held request and of pclk to     0.909 ns     1.111 ns
the clk synchronizers
budget of scan_in[0] to [14] and scan_out[0] to  363.6 ps     444.4 ps
[14] (40% of the clk period)
================================================ ============ ============

The interface budgets (section 5) are the same in ps in both grades, and
so are the pclk constraints, the uncertainty and the derates. The table
below gives the power at each grade's workload and the static drop of
each grade against the block's share of 1.5% per rail. Each grade's macro
power is the specification's figure at that grade's clock. The figures
are estimates, because the SRAM views are typical only.

================================ ================ ================
Figure (run whole12, TT)         1.1 GHz          900 MHz
================================ ================ ================
power at the workload            45.16 mW         37.18 mW
of it in the macros              40.29 mW         33.15 mW
leakage                          1.28 mW          1.28 mW
static drop VDD / VSS            1.27 / 1.01%     1.04 / 0.83%
share of the block, per rail     1.5%             1.5%
================================ ================ ================

The functional setup slack at SS is +43.8 ps at 1.1 GHz and +245.8 ps at
900 MHz. Hold slack (+7.8 ps at FF), the clock tree figures of section 4
and every shift-mode figure are the same in both grades.

14 Tall derivative
==================

The telecom die places one ITS in a tall slot on the west side of its core
array. The tall derivative ``its_tall`` is a second layout of the same
netlist, in the 900 MHz long-life grade only (clk 1.111 ns at SS), with its
own outline, pin edges and floorplan (plan, section 19). Its behaviour at
the ports and registers, its port budgets and its constraints are those of
the main layout at 900 MHz. It is in progress for release 3.0 and has no
release yet.

14.1 Outline and pins
---------------------

The die is 118.044 x 177.12 um (20,908 um2, 1:1.5), with the long edges
west and east, and the core is 113.724 x 172.8 um at a margin of 2.16 um.
The 679 signal pins are on M4 (551 pins, west and east edges) and M5 (128
pins, south edge). The order of the pins on each edge is given in
``its_tall.pins``, in the same format as ``its.pins``. Each edge keeps the
interfaces in the order that they have on the main outline, and the table
below gives the edges.

========= ===== ====== =========================================== ============================
Edge      Layer Pins   Interfaces in order                         Pins placed (um from the
                                                                   south or west die edge)
========= ===== ====== =========================================== ============================
west      M4    467    AXI4 read channels, clk (87.564) and rst_n  2.4 to 174.8
                       (89.580) at the centre, MSI requests, AXI4
                       write channels
east      M4    84     redistributor acknowledgments, then         2.7 to 73.6 and 120.6 to
                       messages                                    130.5
south     M5    128    scan, pclk (23.052) and presetn (23.628),   2.5 to 36.0 and 73.8 to
                       APB4                                        115.6
north     none  0      none
========= ===== ====== =========================================== ============================

The east pins leave out the stretches of u_coll_table and u_tc_way1, which
are flush with the east edge, and the south pins that of u_cmd_buf, which
is flush with the south edge.

14.2 Views
----------

``make LAYOUT=its_tall handoff`` writes the views below into
``build/its_tall/handoff/``, and ``make handoff`` writes them after those of
the main layout. The file names carry ``its_tall``, while the cell in every
view is ``its``, as in the main layout's views. A library set of a chip top
can therefore hold one of the two layouts, not both.

============================ =====================================================
File                         Contents
============================ =====================================================
its_tall.gds                 layout with the kit's cell layouts merged; the SRAM
                             macros are empty cells
its_tall.lef                 abstract: outline, pins, M1 to M9 obstructions
its_tall_SS.lib,             timing views of the functional mode at SS and FF,
its_tall_FF.lib              libraries its_tall_SS and its_tall_FF
its_tall_shift_SS.lib,       timing views of the scan shift mode, libraries
its_tall_shift_FF.lib        its_tall_shift_SS and its_tall_shift_FF
its_tall_SS.spef,            extracted parasitics of each corner
its_tall_FF.spef
its_tall.v                   routed netlist
its_tall_func_900.sdc        functional constraints, clk at 1.111 ns
its_tall_shift_900.sdc       scan shift constraints, both clocks at 10 ns
its_tall.pins                pin order on each edge
its_tall_clock_trunk.txt     clock trunk wire by layer
its_tall_scan_chains.txt     scan chains flop by flop in shift order, in the
                             format of section 7
its_tall_spares.txt          spare cells with cell, location, orientation and
                             cluster, in the format of section 8
============================ =====================================================

There is no 1.1 GHz set. The two constraint files hold the same constraints
as the main layout's ``its_func_900.sdc`` and ``its_shift_900.sdc``, except
the register named as the reference pin of each port budget, which each
layout picks from its own clock arrivals. ``make LAYOUT=its_tall
handoff-check`` reads the views back as in section 9, holds both constraint
files to the periods of the derivative's own locked limits, and must refuse
the main layout's 1.1 GHz functional constraints given as
``its_tall_func_900.sdc``.

14.3 What differs from the main layout
--------------------------------------

The table below lists what a chip top sees differently in the derivative.

========================= ============================== ==================================
Item                      Main layout (its, its_900)     Derivative (its_tall)
========================= ============================== ==================================
grades                    1.1 GHz and 900 MHz            900 MHz only
die                       177.12 x 118.08 um             118.044 x 177.12 um
MSI, AXI4, clk, rst_n     south edge, M5                 west edge, M4
APB4, scan, pclk, presetn west edge, M4                  south edge, M5
redistributor port        east edge, M4                  east edge, M4
supply pins on M9         16 VDD and 16 VSS straps,      15 VDD and 16 VSS straps,
                          114.5 um long, 10.8 um apart   172.8 um long, 7.2 um apart
spare clusters            51                             47
file names                its                            its_tall, cell its
========================= ============================== ==================================

The supply straps are 1.6 um wide, as in section 3, and 7.2 um apart for
each net, so that the narrower die keeps the main die's number of supply
pins. They run north to south over the whole core. The block keeps its
share of 1.5% per rail of static drop, and the chip grid above it the other
1.5%. At the TT workload the derivative draws 37.18 mW, 33.15 mW of it in the
macros, and its static drop is 1.15% on VDD and 1.19% on VSS, worst inside
u_replay_buf (run whole14, estimates on the typical SRAM views). clk enters at the west centre,
and the limits of section 4 apply unchanged: insertion delay at most 350
ps, skew at most 80 ps at SS with the nine macro clock pins, and every
clock net above the leaf buffers on M5 to M7. The derivative has a tree
of its own, so a chip top takes the mean clock arrival, to which the mesh
node's port registers are balanced, from the derivative's timing views. The
interface budgets of section 5 and the resets of section 6 are the same.
The scan chains keep the count, clocks and ports of section 7, but they are
stitched on the derivative's placement, so its test patterns must be made
from ``its_tall_scan_chains.txt``.
