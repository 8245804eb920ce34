==========================================================
ITS command processor: design plan
==========================================================

1 Design
========

The block is the interrupt translation service (ITS) of one I/O quadrant of a
128-core server processor. It fetches commands from a ring in memory, executes
them against the device, translation and collection tables, and translates MSI
writes into set-pending messages for one of 128 redistributors. Four copies are
placed on the die, one for each quadrant, and each can reach every
redistributor.

The block is one flat level named ``its`` (top module ``its``), built on ASAP7
with LVT and SLVT cells and nine single-port SRAM macros. From release 2.0 the
core clock runs at 0.909 ns (1.1 GHz) at the slow corner (SS, 0.63 V, 100 C)
with the long-life derate. Releases 1.0 to 1.3 were layouts of the 900 MHz
grade, at 1.111 ns, and section 17 gives what the faster grade changed. From
release 2.1 the one layout is signed off at both grades, and section 18
gives what differs between them. Release 3.0, in progress, adds a second
layout of the same netlist for a second die, the tall derivative of
section 19. The APB register port runs at 100 MHz on an asynchronous clock.
The planned size is about 35,000 placed standard cells: the first
estimate of 50,000 was
corrected to 40,000 at RTL freeze and to 35,000 in release 1.1, which adds
fewer repair and hold buffers (section 12). What is seen at the ports and registers
is specified in the interface specification (ITS command processor: ports,
registers and behaviour). This document describes how the block is built and
derives its main sizes and margins.

2 Units
=======

The block is divided into the units below, each in its own RTL file. Cell
counts are from the first synthesis (section 12).

=================== ==================================================================== ====================================
Unit                Function                                                             Storage
=================== ==================================================================== ====================================
its_msi_in          MSI input buffer, parity check, drop of bad requests                 flops
its_xlate           translation pipeline S0 to S3, index hashes, tag compare, way        six 256x64, 256x32, 32x46, flops
                    select, replacement state, replay control, fills, cache operations
its_tracker         in-flight tracker with parallel search, epoch, reset window          flops
its_redist_port     message output queue and port register, acknowledgment register      flops
its_cmd_fetch       CBASER, CREADR, CWRITER, AXI command reads, 64-command prefetch       64x256
its_cmd_exec        decode and sequencing of the nine commands, command errors           flops
its_table_walk      DTE and ITE reads for misses, table reads and writes for commands    flops
its_axi_mgr         AXI4 manager, read arbitration, output queues, response routing      flops
its_apb_if          APB4 subordinate in the pclk domain, request crossing                flops
its_regs            register file in the clk domain, error record, event counters        flops
=================== ==================================================================== ====================================

Every cell that a tool must not infer stands behind a wrapper: the four SRAM
wrappers (``its_sram_64x256``, ``its_sram_256x64``, ``its_sram_256x32``,
``its_sram_32x46``), ``its_clock_gate`` (ICGx1), ``its_sync`` (two flops) and
``its_reset_sync``.

3 Memories
==========

All nine macros are the kit's single-port fakeram views. Each reads or writes
one word in a cycle, with the read data registered inside the macro (218 ps from
the clock, 50 ps setup in the typical view). Their pins lie on M4 along the left
edge. Only R0 and MY are used, so the pins stay on a vertical edge.

============== =============== ========== ===============================================
Instance       Macro           Words x    Contents
                               bits
============== =============== ========== ===============================================
u_cmd_buf      fakeram7_64x256 64 x 256   prefetched commands, one command a word
u_dc_way0, 1   fakeram_256x64  256 x 64   device cache: device tag, ITT base, ITT size
u_tc_way0..3   fakeram_256x64  256 x 64   translation cache: tag, INTID, collection ID
u_coll_table   fakeram7_256x32 256 x 32   collection table: target redistributor
u_replay_buf   fakeram_32x46   32 x 46    missed MSI requests waiting for the walker
============== =============== ========== ===============================================

The valid bits of both caches and of the collection table are flops beside the
macros. A core reset clears them in one cycle, so no lookup after a reset reads
an unwritten word. The macros hold tags and payload only. Invalidate-all clears
the cache valid bits and never the collection valid bits, because the
collection table has no copy in memory and MAPC is its only writer.

Each macro is simulated with the project's own read-before-write model, named
as the macro's model in the sign-off configuration. The kit's models are not
used, because fakeram7_64x256 ships none and the others OR each write into the
old word. The fakeram views are typical only, so they are timed with a 10%
derate, and at SS the aging adds a further 4%.

4 Translation pipeline
======================

4.1 Stages
----------

A hit takes four cycles from the registered MSI request to the registered
message, one less than the bound of five. The spare cycle is kept for splitting
S1 if the routed path needs it.

======= ==========================================================================================
Stage   Work
======= ==========================================================================================
S0      arbitration between the MSI input register and the replay head, index hash, address and
        enable to the six cache macros, valid bits of the set read from flops
S1      cache read, 2-way device tag compare and event range check, 4-way translation tag compare
        and way select, result registered
S2      collection ID to u_coll_table, collection valid bit from its flop, miss written to the
        replay buffer
S3      target read, message formed, lowest free tracker entry picked from the live busy flops and
        marked busy, message written to the output queue
======= ==========================================================================================

The head of the two-entry output queue in its_redist_port is the port
register, so there is no further register between S3 and the port. The pipeline
advances as one unit. Its single stall comes from registered state only: the
output queue level and the tracker's full flag. The quiesce request stops
admission at S0 and never stalls S1 to S3, which must drain for a command to
proceed (a stall there would deadlock, as the pipeline model shows). While the
pipeline is stalled, the macros are read again at the held stage's address, so
the design never relies on an SRAM output holding its value.

4.2 Misses and replay
---------------------

A translation miss in S1 writes the request to the replay buffer in S2. The
buffer is a FIFO, and only its oldest entry (the head) is replayed or walked.
The head is looked up again after every fill. When it hits it leaves the
buffer; when it misses again it stays at the head and the walker walks it. A
request that an earlier fill already covers therefore hits and leaves without a
second walk. A fill first reads its set and writes nothing if the tag is already
there, so one device or translation never occupies two ways of a set.

Every walk ends in a fill, a fault or a discard. An invalid DTE or ITE, an
event ID at or above the ITT size, or an AXI error response ends it in a fault,
which drops the request and records it. A walk that a table-changing command
overtakes is discarded: it neither fills nor faults, and is made again after the
command. S1 drops an event that fails its range check against a cached DTE in
the same way as a fault.

S0 admits a new request only while the free replay slots outnumber the new
requests already in S0 to S2, so no miss ever finds the buffer full.

4.3 Tracker turnaround
----------------------

The turnaround of a tracker entry, from its pick in S3 in cycle a to its next
pick, is 63 cycles when the acknowledgment handshake comes 60 cycles after the
message handshake.

===== ==================================================================
Cycle Event
===== ==================================================================
a     entry picked in S3, message written to the port register
a+1   message on the port, handshake
a+61  acknowledgment handshake, registered at the end of the cycle
a+62  entry cleared at the end of the cycle
a+63  entry picked again
===== ==================================================================

One translation a cycle therefore keeps 63 entries busy, and TRACKER_ENTRIES
must be at least 64. At 32 entries the rate falls to about one every two
cycles. The value chosen is given in section 12.

5 Commands and the tracker
==========================

The executor runs one command at a time. Every command first raises a
registered quiesce request. S0 then admits nothing, and the executor waits
until S0 to S3 are empty. A command that changes tables or invalidates cache
entries then marks any walk in progress as stale and waits for the walker to
become idle. Its own table reads and writes go through the walker, and its
cache and collection changes are made while the pipeline is empty.

Sync, move, move-all and discard use the tracker search. The executor loads the
target (and for a single interrupt the INTID) into a compare register beside
the tracker. Each entry compares against it, and the match bits are reduced over
two register stages to a drained flag. A valid bit travels with the flag. It is
cleared whenever the compare register is loaded and set three cycles after the
later of the load and S3 becoming empty, so a flag left from the previous target
is never used.

Move sends clear-pending to the old redistributor once the old target has
drained, and sends set-pending to the new one only if the acknowledgment says
the interrupt was pending. Move-all sends one message to the old redistributor
naming the new one, which transfers the pending state and then acknowledges.
The block keeps no record of pending state.

Every message carries a 4-bit epoch, which its acknowledgment returns. The
epoch is cleared at power-on (both resets asserted) and advances at the end of
each core reset alone. An acknowledgment of another epoch is dropped, so a
redistributor that answers after any delay cannot release an entry that was
allocated after the reset, as long as it answers within 16 core resets. For
256 cycles after a core reset the block also sends nothing and drops every
acknowledgment.

6 Clocks, modes and resets
==========================

The table below gives the clocks in each mode. The two clocks are asynchronous
in both modes.

======= ======= ====== ========== ======================================
Mode    Clock   Port   Period     Case analysis
======= ======= ====== ========== ======================================
func    clk     clk    0.909 ns   scan_en = 0, scan_mode = 0; 1.111 ns
                                  in the 900 MHz grade (section 18)
func    pclk    pclk   10 ns
shift   clk     clk    10 ns      scan_en = 1, scan_mode = 1
shift   pclk    pclk   10 ns
======= ======= ====== ========== ======================================

Uncertainty is 33 ps for setup and 8 ps for hold. Every mode and corner carries
5% early and late derates on cells and nets. At SS a further 4% is added to the
late cell derate for aging. The typical-only macros carry 10% in place of the
5%, as sign-off asks of instances with a typical view only, with the aging on
top at SS, so their late derate is 1.14 at SS.

The clk tree is rooted at the south-centre pin. Everything above the leaf
buffers is routed on M5 to M7 under a non-default rule. The nine macro clock
pins hang on the register tree, and u_cmd_buf and u_replay_buf take their
clock earlier than the registers (section 7.3). Insertion delay must stay
within 350 ps and skew within 80 ps at SS. Clock gates are ICG cells behind its_clock_gate, with
the test enable on scan_en.

Each reset is asynchronous in assertion and synchronous in release, through
its_reset_sync. Functional flops use synchronous reset from the synchronized
signal, because the kit's scan flops have no asynchronous reset. The twelve
flops that drive a ready or valid port (msi_ready, redist_ack_ready,
redist_msg_valid, axi_rready and axi_bready, the two valid flags of each of
the AR, AW and W queues, and apb_pready) take the synchronized reset of their
domain asynchronously instead, so that each of those ports is 0 as soon as
its reset is asserted and at power-up. They are not scanned. rst_n and
presetn are bounded by set_max_delay to their synchronizers with the hold
check removed. Each bound is one period of the reset's own clock, taken from
the period in the constraints (0.909 ns or 1.111 ns, and 10 ns), so it
follows the grade.

7 Timing budgets
================

7.1 Stage budgets at SS
-----------------------

The budgets below are for the slow corner at the clock of release 2.0, with a
late derate of 1.09 on cells (5% OCV and 4% aging), 1.05 on nets and 1.14 on
the macros (10% typical view and 4% aging). The flop setup, clock to output
and margin are those of the 900 MHz grade.

===================================== ============ ===================================
Item                                  Value        Derivation
===================================== ============ ===================================
period                                909 ps       1.1 GHz
setup uncertainty                     33 ps
usable cycle                          876 ps       909 - 33
macro clock to output, derated        249 ps       218 x 1.14
macro setup, derated                  57 ps        50 x 1.14
S1 logic after the macro read         about 570 ps 876 - 249 - flop setup and margin
S0 logic into the macros              about 750 ps 876 - 57 - flop clock to output
===================================== ============ ===================================

The translation cache's tag compare and way select still fit in S1 with
margin. Release 1.3's layout, timed at 0.909 ns, keeps 205 ps of slack on the
paths from the macros' read data (section 17.1). The spare pipeline stage
stays unused.

7.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, so insertion
delay does not reduce them. Every input is registered first, so an input path
is one flop setup after the port. The ready inputs of the outgoing channels
pop a two-entry queue at the edge.

=============== ========= ============================================
Interface       Budget    Inside the block
=============== ========= ============================================
MSI             445 ps    909 - 445 - 33 = 431 ps
AXI4            500 ps    909 - 500 - 33 = 376 ps
redistributor   610 ps    909 - 610 - 33 = 266 ps
APB             4 ns      10,000 - 4,000 - 33 = 5,967 ps (pclk)
=============== ========= ============================================

The budgets outside the block are the same in ps as for the 900 MHz grade.
They are set by the neighbours' wires and registers, whose timing does not
scale with this block's clock, so the whole 202 ps of the shorter period
comes out of the paths inside the block. From the figures in the table,
an input path also loses the hold buffers that stand behind its port,
because the least input delay is 0, and the offset of its register's
clock from the mean arrival. Release 1.3 timed at 0.909 ns lost 31 to
87 ps and 43 to 51 ps to these (section 17.1); release 2.0's port
registers lie within 12.5 ps of the mean (sign-off's port skew).

7.3 Insertion delay and skew
----------------------------

The clock trunk runs from the south-centre pin to the north macro row, about
one core height. On M5 to M7 under a double-spacing rule the trunk stays well
inside the 350 ps cap with the leaf levels included. Skew is bounded at 80 ps by
the tree builder.

The write data of u_cmd_buf and u_replay_buf comes from registers close by,
through little or no logic, and a macro input needs 50 ps of hold. An
earlier macro clock adds to that hold slack and takes the same from the
setup slack of the macro's inputs, which was at least 428 ps for these two
macros at 1.111 ns and so about 226 ps at 0.909 ns, and adds it to the cycle
of their read data. The tree builder
balances each macro to the registers through a branch of buffers that
serve the macro alone. For these two macros the clock tree stage takes the
buffers of that branch above the leaf buffer out, top first, until the
macro's clock comes 30 ps earlier at SS or the branch has none left. One
buffer gives 20 to 30 ps. The skew over all sinks then stays within the
80 ps bound, which the own clock check measures on the routed design.

7.4 Flow margins
----------------

The repairs of the layout keep margins on top of the 8 ps hold and 33 ps
setup uncertainty and the derates. The table below gives them from release
2.0.

================= ====== ========= =============================================
Stage             Hold   Setup     Derivation
================= ====== ========= =============================================
placement         none   150 ps    setup reserve for metal-only fixes
clock tree        8 ps   150 ps    hold estimate at most 7.5 ps optimistic;
                                   setup reserve for metal-only fixes
global route      5 ps   150 ps    hold estimate at most 4.9 ps optimistic;
                                   setup reserve for metal-only fixes
ECO (extracted)   2 ps   5 ps      sign-off read the worst hold endpoints
                                   0.1 to 0.4 ps lower than the flow
================= ====== ========= =============================================

The hold margins are unchanged. Each covers how much the stage's hold
estimate was seen to read better than the extracted routed design, over the
endpoints that the stage repaired (run causes1, on the layout of release
1.0), and nothing in that comparison depends on the clock period. The ECO
stage times the extracted layout, so its 5 ps of setup margin stays as well.

Up to release 1.3 the setup margins were 0, 20 and 10 ps, derived in the
same way as the hold margins, and no endpoint came within 150 ps of
failing setup, so they added no cell. At 0.909 ns the control units keep
far less, and a metal-only fix needs a reserve of slack on the paths that
it joins (section 13.3). The reserve is set at 150 ps for
the executor, the walker, the tracker and the register file. The repair
cannot target a reserve by unit, so the margin applies to every path, and
each path gets it where the repair can reach it. The port paths cannot
reach it within their budgets and keep what the repair leaves them. The
repair works largely by choosing SLVT cells of the same footprints, which
make up 11.4% of the placed cells of release 2.0 against 1.2% of run s1,
built without the margin (section 17.3), and cost 0.268 mW of leakage at SS
(section 17.4). A margin of 200 ps made the repair worse on most units.

7.5 Flat timing
---------------

The block is one flat level with no hardened partition inside it, so its own
timing is its flat timing. Sign-off times the whole routed layout in one
session for each mode and corner, and no timing across a hierarchy arises.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.5:1 rectangle with its long edges south and north. Up to
release 1.3 it was sized from the synthesized area for 53% utilization of
cells and macros at the floorplan:

    core area = (standard-cell area + macro area) / 0.53
    width = sqrt(1.5 x core area), height = width / 1.5

The macros total 6,189 um2. From release 2.0 the outline is fixed at release
1.3's, because the block's slot in the chip and the locked die goal of
20,915 um2 do not change with the clock. The table below gives it.

=============== ===================== ===========
Item            Size (um)             Area (um2)
=============== ===================== ===========
die             177.12 x 118.08       20,914
core            172.8 x 114.48        19,782
=============== ===================== ===========

The floorplan stage keeps the die and the core as settings and stops when
the cells and macros fill that core outside 53 +/- 0.5%. The standard-cell
area at the floorplan can therefore grow only to about 4,394 um2 (0.535 x
19,782 - 6,189), against the 4,295 um2 of release 1.3. Synthesis at 0.909 ns
gives 4,234 um2 at medium effort, which fills 52.69%, and fills 52.65% at
the high effort that the flow uses. The sizing rule above rounds the core
height down to whole row groups of 2.16 um and takes the die height from
the die width, so at medium effort it gave a core of 175.07 x 112.32 um and
a die of 179.39 x 119.59 um (21,453 um2), over the die goal (the first
floorplan at 0.909 ns, run s0). The speed therefore comes from the choice of threshold
voltage and from repair after placement, not from upsizing at synthesis.
The floorplan check holds the die, the core and the utilization window, and
refuses a copy with a taller die.

8.2 Regions
-----------

The regions below follow the data flow: MSI requests enter at the south, turn
north into the caches and leave east as messages. Commands enter at the south
west.

======================= ============================================================================
Region                  Contents
======================= ============================================================================
north edge, west        the six cache macros as three mirrored pairs (device, translation 0 and 1,
to centre               translation 2 and 3), tops flush with the core edge, each pair facing a
                        shared pin channel of at least 14 um, the backs of neighbouring pairs abutting
north-east corner       u_coll_table, flush with the north and east edges, pins facing west
under the cache row     S1 compare and way-select logic, replacement state
centre east             tracker, S2 and S3, message and acknowledgment registers toward the east pins
south-west corner       u_cmd_buf, flush with the south and west edges, pins facing east, with fetch
                        and executor beside it
south centre            MSI input, S0, u_replay_buf flush with the south edge, AXI manager and walker
west, north of          APB interface, its_regs, scan ports
u_cmd_buf
======================= ============================================================================

Macros keep at least 14 um of rows on any side that is not flush with the core
edge or with another macro, so that every row gets a tap. The north row is then
6 x 16.72 + 4 x 14 + 8.36 = 165 um wide: three pin channels, and the rows in
front of u_coll_table's pins. Channels in front of macro pins get soft
placement blockages against congestion.

8.3 Pins
--------

Pins are placed by interface from the project's own pin order file, which is
also handed to chip integration: MSI and AXI on the south edge with clk and rst_n
at its centre, the redistributor port on the east edge, and APB, scan, pclk and
presetn on the west edge.

9 Power
=======

Signals use M1 to M7. VDD and VSS use M1 and M2 rails, M5 and M6 straps that
reach the macros' M4 pins, and M7, M8 and M9 straps. The block's supply pins
are its M9 straps, 16 for each net. The specification limits static drop to
3% per rail, and the drops of the block and of the chip grid above it add, so
the block keeps 1.5% per rail and the chip grid the other 1.5%.

The drop is solved at the workload's power with the specification's macro
power added. For release 2.0 that power is scaled from 900 MHz by 1100/900:
1.47 mW for each 256x64, 2.45 mW for the 64x256 and 0.62 mW for each smaller
macro, 12.51 mW in all (10.2 mW up to release 1.3).

The straps are listed below. Pitches are for one net, and VDD and VSS
alternate.

======= ========== ========== ========== ================================
Layer   Direction  Width (um) Pitch (um) Purpose
======= ========== ========== ========== ================================
M1, M2  horizontal 0.018      row height cell rails
M5      vertical   0.12       5.4        rails to M6
M5      vertical   0.12       2.7        over macros, to M4 pins
M5      vertical   0.12       1.35       over u_replay_buf, to M4 pins
M6      horizontal 0.288      5.4        macros and rails to M7
M7      vertical   0.544      10.8       to M8
M8      horizontal 1.6        10.8       to M9
M9      vertical   1.6        10.8       supply pins
======= ========== ========== ========== ================================

The M6 pitch is set by the smallest macro. At a pitch of 10.8 um at most one
VDD strap crossed the 11.2 um tall replay buffer, which then saw 4.15% of drop
(run whole1). At 5.4 um two cross it, and with the M7 to M9 pitch halved as
well the drop was 1.50% on VDD and 1.01% on VSS at 900 MHz (run r06).

At 1.1 GHz the grid of release 1.3 dropped 1.82% on VDD and 1.22% on VSS on
the layout of trial run s1, worst at the replay buffer, with 45.02 mW at the
workload at TT, 40.29 mW of it in the macros. Sign-off charges every fakeram
3.09 mW of Liberty power whatever its size ((40.29 - 12.51) / 9), besides the
figure above,
so the replay buffer draws 3.71 mW on 68 um2, about eight times the power
density of a cache way (4.56 mW on 702 um2). Its M4 supply pins reach the
grid only through the M5 straps over it, and at 2.7 um only two VDD straps
cross the 6.08 um wide macro. Its power density, not the M6 pitch alone,
therefore sets its drop. The replay buffer gets a macro grid of its own with
M5 at 1.35 um, so that four VDD and five VSS straps cross it. The core M5
pitch is halved to 5.4 um for two smaller hot spots at macro corners, where
the core straps stop at the macro halo and the cell rails run up to 10 um to
the next strap (1.37% in the pin channel beside u_dc_way1, 1.24% at the
north-east corner of u_cmd_buf).

The redrawn grid drops 1.26% on VDD and 1.01% on VSS on the same layout (run
ir-B), for 2.5% more of the M5 tracks, 0.2% more of M6 and none above. Two
more M6 pairs across the replay buffer's rows would give 1.06% and 0.71%,
but take 1.3% more of the M6 tracks in the south band, where the MSI and
AXI pins come in, and are left out. The power and drop figures rest on the
typical-only fakeram views and are estimates.

10 Test
=======

Full scan uses the kit's SDFH flops in 16 chains, 15 on clk and 1 on pclk,
shifted at 100 MHz. No chain mixes clocks or ends on a synchronizer's first
stage. The flops are swapped for scan flops after the floorplan. After the
first global placement the flops of each clock are grouped by the clock gate
that drives them, the groups are taken from south to north, and the list is
cut into chains of equal length. Once the clock tree is built, each chain is
ordered again by leaf buffer: the leaves follow each other from the latest
clock arrival to the earliest, and each leaf's flops are walked from one to
its nearest neighbour, with a synchronizer's stages kept together in order.
A link within one leaf keeps the pessimism credit of the whole common tree,
and a link between leaves launches on the later clock, so the hold check of
a shift link rarely needs a buffer (run causes1). Reset synchronizers and the
twelve flops with an asynchronous reset (section 6) are not scanned, and
scan_mode holds their resets released in shift mode.

Two checks of the project's own cover what sign-off does not. ``make
scan-shift`` shifts a pattern through every chain of the placed (and
``scan-shift-routed`` of the routed) netlist in shift mode at 10 ns, with the
chain lengths and order read from the flow's chain report, and expects it at
``scan_out`` with the polarity that the QN-only scan flops give. ``make
reset-x`` runs the RTL and the synthesized netlist in four states through a
power-on reset and fails if any control output is unknown afterwards. Each
has a fault target that must fail (``reset-x-fault``, ``scan-shift-fault``).

11 Verification
===============

The interface specification and a SystemVerilog reference model come first.
The self-checking testbench is written from the specification, not from the
RTL, and uses the model as its scoreboard. Its runs cover the workload (all
hits, acknowledgments at 60 cycles), misses and replay, each command, sync and
move under traffic, errors, back-pressure on every port, a full replay buffer
and tracker, and each reset alone in mid-traffic with an access in the first
cycle after it.

The message protocol and the pipeline were model-checked in Murphi before
their RTL (``make model``; the model README gives sizes, state counts and what
each model leaves out). The decisions below come from the models.

- The replay head is injected into S0 only while no copy of it is in S0 to
  S2, by an in-flight bit set at injection and cleared when the copy is
  decided in S2.
- The flag that the head was looked up since the last fill belongs to the head
  entry, and clears at every pop as well as at every fill.
- The quiesce request stops admission at S0 only.
- The executor loads the compare register no earlier than the first cycle in
  which its quiesce request is registered. The valid bit three cycles after the
  later of the load and S3 becoming empty is then the minimum that holds.
- A table-changing command reads and writes the tables only after the walk in
  progress has ended, fill included, and no walk starts before the command
  ends. The stale mark is a second guard.
- A message must be answered within 16 core resets, and a drain after a core
  reset covers only the messages sent since.
- The order of set-pending messages is free: a later MSI, even from the same
  device, can overtake an earlier one that waits in the replay buffer.

Each counterexample of the models is a row of the design review and a case of
the testbench.

12 Size
=======

12.1 Tracker entries
--------------------

TRACKER_ENTRIES is the only sizing parameter. The table below gives the first
synthesis and placement at the three values tried, with the flow of the commit
that set the value (runs r01 to r03 in the run records).

================ ============ ========= ============ ============= =============
TRACKER_ENTRIES  Synthesized  Registers Placed cells Core (um)     SS slack (ps)
================ ============ ========= ============ ============= =============
32               24,741       5,599     29,205       165.9 x 110.2 +127
64               26,736       6,371     31,592       169.3 x 112.3 +143
96               28,983       7,100     33,662       172.7 x 114.5 +244
================ ============ ========= ============ ============= =============

The tracker costs about 70 cells an entry. TRACKER_ENTRIES is set to 96, the
largest value allowed, which gives 32 entries of margin over the 64 needed for
one translation a cycle. No logic is added to reach a size.

12.2 Cells by unit
------------------

The first estimate of about 50,000 placed cells rested on the unit estimates
below. The synthesized figures are from a synthesis of the frozen RTL at 96
entries that keeps the unit borders for the count and still optimizes across
them (``make unit-sizes``). Registers, wrappers and logic that synthesis
moves to the top level are counted where the count places them.

=================== ============== =============
Unit                First estimate Synthesized
=================== ============== =============
its_msi_in          400            262
its_xlate           10,000         14,114
its_tracker         8,000 at 64    6,407
its_redist_port     700            414
its_cmd_fetch       3,000          1,105
its_cmd_exec        7,000          928
its_table_walk      4,000          800
its_axi_mgr         4,000          1,278
its_apb_if          800            216
its_regs            3,000          1,318
top level, wrappers none           2,091
total               40,900         28,933
=================== ============== =============

The pipeline came out larger than estimated, because of its valid and
replacement flags, and the executor and walker far smaller, because the
commands share one sequencer and one table access path. The flat synthesis
of the block gives 29,060 standard cells.

12.3 Placed cells
-----------------

The layout adds buffers at each stage. The table below counts the standard
cells of each stage's database without taps, row ends and fill, in run r20
(the layout of release 1.2), run r18 (release 1.1, run whole6) and run
whole3 (release 1.0). The column of release 2.0 holds the routed count of
its release run, whole10.

===================== ======== ======== ======== ======== ==========================================
Stage                 1.0      1.1      1.2      2.0      Added in 1.1, or in 1.2 where marked
===================== ======== ======== ======== ======== ==========================================
synthesis             29,060   29,060   29,060
spare clusters                          29,614            570 spare and tie cells (1.2), after 16
                                                          constant drivers of the scan outputs went
placement and repair  34,021   32,510   33,072            3,734 slew and load buffers, 173 setup
                                                          buffers, 64 behind tie cells, gates rebuilt
clock tree            38,492   34,112   34,799            341 clock buffers, about 600 port buffers,
                                                          216 slew, 127 setup and 713 hold buffers
global route          39,052   34,504   35,047            340 hold and 52 slew buffers
routed, after the ECO 39,098   34,505   35,050   35,578   1 hold buffer
===================== ======== ======== ======== ======== ==========================================

In release 1.0 the placer's own repair passes kept 5,206 buffers and
inverters, made on wires estimated while the cells were still spreading, and
hold repair added 4,516 buffers, most of them on scan links stitched before
the clock tree existed (run causes1). Release 1.1 keeps the placer's passes
as trials, stitches the chains by clock gate and leaf buffer, and repairs
hold to the margins of section 7.4.

From the units, the planned size is therefore 29,000 synthesized cells, plus
13% for slew and load repair at placement (3,700), 200 for setup, 600 port
buffers, 350 clock buffers, 250 slew and 100 setup buffers after the tree,
about 1,100 hold buffers (600 behind input ports, 300 at macro inputs, 100 on
scan links and 100 elsewhere) and, from release 1.2, 570 spare and tie cells
(section 13). These terms sum to 35,870, which up to release 1.3 was written
as about 35,600, the figure that the cell check held to within 10%.

In release 2.0 the spare stage places 51 clusters instead of 30, which is
969 spare and tie cells instead of 570 (section 13.3), and the repair keeps
a setup margin of 150 ps (section 7.4), which it meets largely with SLVT
cells of the same footprints rather than with added buffers. Release 2.0
places 528 cells more than release 1.2: synthesis at high effort gives 852
cells fewer (28,208), the spare stage 399 more, hold repair 277 more (1,157
hold buffers) and the repair's setup margin about 700 more. With release
2.0's terms, 28,208 synthesized cells and 969 spare and tie cells, the
planned size is 35,477, about 35,500, and the cell check holds the placed
count to 35,500 within 10%. Release 2.0 places 0.2% more.

The locked cell ceiling of 80,000 was set at twice the earlier planned size
of 40,000 and still holds.

At 96 entries the cells take 4,290 um2 and the macros 6,189 um2, so the core
is 172.7 x 114.5 um at 53.0% utilization. The north macro row needs 165.7 um,
so the core keeps about 7 um of margin in width. Release 2.0 keeps this
core (section 8.1).

13 Spare cells
==============

The layout carries clusters of spare gates and flops, so that a logic fix
found after the base layers are made can be wired in metal only. The spares
are inserted after global placement, before repair and the clock tree, by
the stage ``flow/spares.tcl``.

13.1 What a fix needs
---------------------

Three kinds of fix are likely in this block. The table below gives the
cells of each, in the kinds of the spare mix. An added state of the
executor (5-bit state) or of the walker (4-bit state) uses a free code, so
it changes the next-state terms of three bits, decodes the new code and
qualifies its entry. A compare of a 20-bit field against a register takes
one XOR a bit and a tree of 19 two-input gates. A qualifying term on a
stall or a ready takes one gate for the term and an AND-OR for its mux.

=============================== ===== ===== ====== ===== ===== ===== ===== =====
Fix                             INV   BUF   NAND2  NOR2  AO21  OA21  XOR2  flop
=============================== ===== ===== ====== ===== ===== ===== ===== =====
added state or transition       3     1     3      2     3     2     0     1
20-bit compare with a register  1     0     6      13    0     0     20    0
qualifying term and mux         2     1     2      0     1     1     0     0
two fixes at once (largest)     5     2     9      15    4     3     20    2
=============================== ===== ===== ====== ===== ===== ===== ===== =====

The last row takes, for each kind, the largest sum over two different
fixes, with one flop more for the compare. A compare's six gate levels do
not fit in the slack of the paths it would join at 0.909 ns, so from
release 2.0 its result is always registered in a spare flop: the compare
then times as a new path of a whole cycle, and the registered result joins
the logic through one or two gates. The largest single fix is the compare,
with the cells of an added state where they are more. The pool
must hold this near any place where two such fixes meet, which is 60 cells.

13.2 Cell mix
-------------

Each cluster holds a quarter of that need, rounded up, so that the four
clusters around any point of the core hold two fixes (section 13.3). The
cells are the kinds and drive strengths that the design uses most. From
release 2.0 they are SLVT, in the same footprints as the LVT spares of
releases 1.2 and 1.3, because a fix must fit in the smaller slack of the
0.909 ns clock (section 13.3). The table below gives one cluster.

============ ====== =====================================================
Cell         Count  Use
============ ====== =====================================================
INVx1        2      inversions, constants of a compare
BUFx2        1      a repeater on a long fix wire
NAND2x1      3      decodes, compare tree
NOR2x1       4      compare tree
AO21x1       1      AND-OR: added next-state terms, muxes
OA21x2       1      OR-AND: qualified stalls and readies
XOR2x2       5      bitwise compare
SDFHx1       1      a state or result bit, a scan flop like the others
TIELOx1      1      ties every input of the cluster low
============ ====== =====================================================

The AND-OR and OR-AND gates are the smallest drives the design uses for
them (AO21x1, OA21x2), and the XOR is the 2x drive, which is the one it
uses most.

13.3 Reach and lattice
----------------------

A fix joins a path of its unit, so a spare is useful only as far from the
logic as that path's setup slack allows. The reach below is derived for
release 2.0. Up to release 1.3 the same sum gave 45 um from 200 ps of slack
and 80 um from 302 ps at the macro inputs, and at 0.909 ns both slacks would
fall by 202 ps, which leaves no wire for a fix.

The table below gives the delay of the gates of a fix, from the kit's SS
Liberty at 10 ps of input slew and 1.44 fF of load, without derates.

============ ========== ========== ====================
Cell         LVT (ps)   SLVT (ps)  Load slope (ps/fF)
============ ========== ========== ====================
NAND2x1      17.3       14.7       5.1 LVT, 4.3 SLVT
AO21x1       23.6       19.2
NOR2x1       15.6       12.5
============ ========== ========== ====================

A fix of three gate levels costs about 25 ps a gate in LVT, times the late
derate of 1.09, so 82 ps, taken as 80 ps. In SLVT it costs about 0.83 of
that, 68 ps. A metal-only fix is timed on the extracted layout, where the
flow read the worst port path 6.6 ps better than sign-off on the release
layout (50.4 against 43.8 ps), so it keeps 7 ps of margin where releases
1.2 and 1.3 kept the clock tree stage's 20 ps.

An ECO wire on M2 to M4 has about 0.18 fF/um (0.154 to 0.189) and 34
ohm/um. The wire out to the cluster is driven by a cell of the design,
mostly LVT at 5.1 ps/fF, and costs 5.1 x 0.18 x 1.09 = 1.0 ps/um; the wire
back is driven by an x1 SLVT spare at 4.3 ps/fF and costs 0.84 ps/um. Each
adds a distributed term of 0.38 rc, about 0.0024 ps/um2 times the length
squared. Two wires of length d must then fit in the slack S of the path
less the gates and the margin:

    1.84 d + 0.005 d^2 <= S - 68 - 7

In the core, S is the worst setup slack at SS with aging over the paths
into and out of the registers of the executor, the walker, the tracker and
the register file, on the routed layout (flow timing on its extracted
parasitics). The north macro row holds the paths into the macros and the
translation logic, and takes the lower of the two. The table below gives S
and the reach d that it allows, for the release layout and for trial run
s3, which was built with the same margin.

=============== ============ ============ ============ ============
Layout          S core       d core       S macro row  d macro row
=============== ============ ============ ============ ============
release 2.0     161.7 ps     42 um        163.4 ps     43 um
run s3          127.0 ps     26 um        112.4 ps     19 um
=============== ============ ============ ============ ============

The spare check holds release 2.0's own bounds, 42 um in the core and 43
um in the macro row. The two layouts differ by 35 to 50 ps although their
settings differ only in how the repair holds the spare flops, so the
lattice below is drawn for the lower slack as well. It keeps every cell
within 22.0 um of a spare of each type, which a fix of three gates reaches
with 118 ps of slack, below the 127 ps of s3 in the core. With LVT spares
(80 ps and 1.0 ps/um both ways) that slack reaches 19 um, which the
lattice misses, so the spares are SLVT.

Sites lie on a lattice over the core at a pitch of 19.2 x 16.4 um, and from
release 2.0 every site gets a cluster. The farthest point of the core is
then (19.2 + 16.4) / 2, about 18 um, from a site, with room for the
cluster's own spread and for sites that move within the bound. Spares are kept 2 um
clear of the macros, 4 um from the core edge, where the port buffers stand,
and out of the channel of the clock trunk: 10 um wide and 40 um north from
the clk pin, where the root buffer and the first trunk wire stand. A site
that falls there moves to the nearest free point within 10 um, or is
dropped. Sites closer than 10 um to a kept one are dropped. The pin
channels in front of the macros are open to spares from release 2.0,
because the cells in them lay up to 53.6 um from any cluster south of the
macro row (run s2).

The table below gives the spares of the last three layouts, with the
largest distance from a functional cell to the nearest spare of each type
on the routed design.

============ ======== ======= ========= ============ ============ ==============
Layout       Clusters Cells   Spares    Core         Macro row    Bounds
============ ======== ======= ========= ============ ============ ==============
release 1.2  30       570     LVT       32.5 um      63.6 um      45 um, 80 um
run s2       41       779     LVT       25.3 um      53.6 um      29 um, 42 um
run s3       51       969     SLVT (1)  21.5 um      19.4 um      29 um, 42 um
release 2.0  51       969     SLVT      22.0 um      19.6 um      42 um, 43 um
============ ======== ======= ========= ============ ============ ==============

The bounds of s2 and s3 were those in force when they ran, taken from the
slack of s3 by the sum of releases 1.2 and 1.3. Run s2 meets the core
bound by distance, but its spares are LVT, and the cells in its closed pin
channels stand 53.6 um from a spare. (1) In run s3 the repair had swapped
the 51 spare flops to LVT (section 13.4).

Every cluster holds a quarter of two fixes of section 13.1, so a cell
keeps the capacity for two fixes where four clusters lie within its bound.
The spare check counts, for every functional cell, the spares within the
bound and reports the share of cells that have the cells of the largest
fix and of two different fixes. The table below gives the shares on the
routed layout of release 2.0.

=========================== ======= ============= ==============
Cells                       Count   One fix       Two fixes
=========================== ======= ============= ==============
core                        33,878  99.4%         99.3%
macro row                   731     84.7%         83.6%
registers of the executor,  3,196   99.7%         99.7%
walker, tracker and
register file
=========================== ======= ============= ==============

The cells without lie at the west edge, where nine bits of the register
file's read response (resp_rdata_q) and one of the executor's ITT field
stand with only three clusters within reach, and in the pin channels at
the ends of the macro row. There a second fix, or a compare, needs
spares from beyond the bound, or a change of the base layers. Two added
states at one point need six AO21 where four clusters hold four; the
second can build its AND-OR from two NAND2 and an INV of the same
clusters.

A path with less than 75 ps of slack takes no fix of three gates,
whatever its wire. The input ports keep the least slack, 43.8 ps at the
redistributor port and 44.8 ps at the MSI port in sign-off's timing of
release 2.0, because their budgets are unchanged in ps, the least input
delay is 0, so that hold buffers stand behind the ports, and their
registers are clocked up to 12.5 ps from the mean arrival. A fix on a path
from an input port, such as a qualifying term on a ready (one gate and an
AND-OR, 50 ps with no wire), therefore needs a change of the base layers
in release 2.0. Paths to the outputs keep 162 ps or more.

13.4 How the spares sit
-----------------------

Every input of a spare is on its cluster's tie net, and every output is
open. Spare gates and tie cells are dont_touch, so no repair sizes, moves
or buffers them. No spare flop is in a scan chain: its scan input and scan
enable are tied low with its data input.

The spare flops are clocked. Their clock pins are joined to clk before the
clock tree is built, so the tree builder hangs them on its leaves with the
registers, and they are held (dont_touch) from the clock tree stage on,
since a held flop stops the tree builder. The repair at placement holds
them as well while it runs, because it would otherwise swap them to LVT,
and frees them before legal placement. A fix that uses a flop then
needs no new clock wire and brings no clock of its own into the tree. The
cost is 51 sinks among about 7,100 and their clock pin power. A tied clock
would have left the flops off the tree, but a fix would then have to wire
a clock from a leaf through the metal, with a skew that no tree step
balances.

13.5 Metal-only fixes
---------------------

A change that uses the spares is made on the frozen database of the
release that it fixes, as release 1.3 was made on release 1.2 (section 16).
It may change only the layers below, so that the base layers stay as they
are.

================ ==================================================
Layers           A metal-only fix
================ ==================================================
devices, M0, M1  unchanged, with the cell layouts and their pins
V1 to V6, M2     cut a spare's input off its tie net, wire the
to M7            spares in, reroute the nets that the fix touches
M5 to M7 trunk   unchanged: clock trunk wires keep their place
V7, M8, V8, M9   unchanged: the power grid
================ ==================================================

A fix can change the layers that the design routes signals on and nothing
else. A spare flop keeps its place on its leaf, and a fix reads its QN.

14 RTL freeze
=============

The RTL (rtl/ and the macro and cell models in models/) was frozen at commit
c60622e. The routed design, the whole sign-off runs, the review table and
the testbench called for no change to it up to release 1.3: the misses they
found were in the power grid, the testbench and the sign-off lists. A later
RTL change needs a reason from a report, a review or a failing test, and is
listed in the table below with that reason.

======= =========================== ===================================================
Commit  Change                      Reason
======= =========================== ===================================================
(patch) MAPTI below 8192 refused    the specification's rule of release 1.3, made in
                                    metal only (section 16); rtl/ stayed unchanged,
                                    and eco/rtl_mapti_intid.patch was applied to a copy
8be0e05 MAPTI below 8192 refused,   the specification's rule of release 1.3, made in
        folded from release 1.3's   metal then; the testbench takes the same rule
        patch into rtl/
======= =========================== ===================================================

For release 2.0, rtl/ changed only by that fold. The speed grade called for
no RTL change (section 17.2).

15 Releases
===========

A release is a commit whose clean rebuild passed the whole sign-off, the
release bars of the sign-off command and every own check, with nothing
pending. The table below gives each release and the runs that signed it
off. Later commits that change only documents and run records leave the
released design as it is.

======= ======== ============================================================
Release Commit   Sign-off runs
======= ======== ============================================================
1.0     445fce1  whole4 (``make signoff``) and rel1 (release bars) on the
                 same rebuild
1.1     a31862a  whole6 (``make signoff``) and rel2 (release bars) on the
                 same rebuild; layout only: scan chains by clock gate and
                 leaf buffer, derived repair margins, earlier clock on
                 u_cmd_buf and u_replay_buf
1.2     3b3b87f  whole8 (``make signoff``) and rel3 (release bars) on the
                 same rebuild; layout and hand-off only: 30 spare clusters
                 (section 13), timing views of the scan shift mode, spare
                 list
1.3     8e24279  whole9 (``make signoff``, both configurations) and rel4
                 and rel-eco1 (release bars of its and its_eco1) on the
                 same rebuild; metal-only fix of release 1.2 (section 16):
                 MAPTI refuses an INTID below 8192
2.0     d83a408  whole11 (``make signoff``) and rel6 (release bars) on the
                 same rebuild; the 1.1 GHz speed grade (section 17): a new
                 layout at clk 0.909 ns of release 1.3's RTL, in its
                 outline and with its pins; whole10 and rel5 signed off the
                 same layout at 77935d0, before the spare check changed
2.1     26505eb  whole12 (``make signoff``, both grades) and rel7 and rel8
                 (release bars of its and its_900) on the same rebuild;
                 release 2.0's layout, byte for byte, signed off at the
                 1.1 GHz and the 900 MHz grade (section 18)
3.0     4c0bdc3  whole14 (``make signoff``, its, its_900 and its_tall on
                 one rebuild) and rel9 (release bars of its_tall); the tall
                 derivative its_tall (section 19), a second layout of the
                 same netlist at the 900 MHz grade, beside release 2.1's
                 layout of its and its_900, byte for byte; the release bars
                 of its and its_900 are still to run
======= ======== ============================================================

Releases 1.0 to 1.3 are layouts of the 900 MHz grade, signed off at clk
1.111 ns, release 2.0 is the layout of the 1.1 GHz grade, and release 2.1
signs that layout off at both grades. ``make signoff`` in a clean clone of
a release's commit rebuilds that release; at 8e24279 it rebuilds release
1.2 and the fix of release 1.3 on it.

16 Metal-only fix of release 1.3
================================

Release 1.3 changes one rule of the specification: a MAPTI whose INTID is
below 8192 fails with COMMAND_OPERAND among the checks that need no table
(section 7.3 of the specification). The fix is made on the routed database
of release 1.2 with spare cells alone, so that its base layers stay as they
are. Release 1.2's sources, constraints and flow are unchanged, and ``make``
still rebuilds its database cell for cell.

From release 2.0 main no longer holds the fix. Release 1.3 builds from its
own commit 8e24279 (tag v1.3), its RTL change is folded into rtl/ (section
14), and the stages of section 16.1 stay in the flow for a later fix, which
``make signoff`` builds only when eco/ holds one.

16.1 Flow
---------

The RTL and testbench changes are the patches ``eco/rtl_mapti_intid.patch``
and ``eco/tb_mapti_intid.patch``, which ``flow/metal_eco.mk`` applies to a
copy of the sources in ``build/eco1/src``. The stages below each save their
result in ``build/eco1``.

========== ============================== ======================================================
Stage      Script                         Result
========== ============================== ======================================================
source     flow/metal_eco.mk              patched copy of the sources and its design.json
synthesis  tools/synth.tcl                the patched RTL synthesized with the release's script,
                                          the netlist that equivalence compares against
wire       flow/metal_eco_wire.tcl        release 1.2's routed database with the spares wired in
                                          as ``eco/mapti_intid.eco`` lists them, and the wires of
                                          the touched nets removed
route      flow/metal_eco_route.tcl,      the touched nets routed on M2 to M4 in a session that
           flow/def_splice.py             holds every other wire as special wiring, and spliced
                                          into the wired DEF, whose other lines stay as written
final      flow/metal_eco_final.tcl       router's rule check, antenna check, routed netlist and
                                          database, with the holds and records that DEF drops
views      flow/views.tcl                 GDS, LEF, timing views, SPEF, SDCs and lists of the ECO
========== ============================== ======================================================

The router moves neighbouring wires and clock trunks even when they are
marked fixed, so the route stage turns every other net into special wiring
before it routes. ``doc/figures/its_eco1.png`` (``make picture-eco``) shows
the 12 nets' wires between x 78 and 132 um and y 20 and 48 um, with the
spares of the area and the cells whose pins the fix joins. The ECO's wires stay on M2 to M4, as the reach of section
13.3 assumes, and clear of the clock trunks on M5 to M7.

16.2 Logic change
-----------------

In the RTL the decode state gains one branch after the MAPD operand check.
In release 1.2's routed netlist that check has no net of its own. The fix
changes the next state of 11 registers of the executor: state bits 0, 1 and
4, the quiesce request, the stale flag, the done and error flags and the
four bits of the error code. ``make eco-join-points``
(``flow/eco_join_points.py``) simulates the fan-in cones of these registers
on 8,192 vectors, a quarter of them with the executor in its decode state
holding a MAPTI below 8192, against the netlist of the patched RTL. No
single net gives the fixed function when the new condition is joined to it
by an OR, and two pairs of nets do. The fix takes the pair below. The
simulation finds candidates only; the routed netlist's equivalence proof
against the patched RTL decides.

The new condition is a MAPTI with INTID bits 15 to 13 clear:

    g = MAPTI and not INTID[15] and not INTID[14] and not INTID[13]

It is joined by an OR to two terms of the decode state's next-state logic:
``net26236``, the buffered output of the AND5 ``_33151_`` that qualifies the
MAPD check, and ``_11379_``, the output of the OR2 ``_33176_``. The command
register's INTID bits have true-polarity nets (``_11999_``, ``_11993_``,
``_11987_``), and the decode already holds the inverted MAPTI opcode
(``_11351_``), so g takes two NOR2 and each OR with it one AO21:

========================= ============================================
Net                       Gate
========================= ============================================
eco_intid_15_14_clear     NOR2(INTID[15], INTID[14])
eco_mapti_intid_13_clear  NOR2(INTID[13], not MAPTI)
eco_operand_first         AO21(eco_intid_15_14_clear,
                          eco_mapti_intid_13_clear, net26236)
eco_operand_second        AO21(eco_intid_15_14_clear,
                          eco_mapti_intid_13_clear, _11379_)
========================= ============================================

The loads of ``net26236`` (``_33177_`` A1 and A2, ``_33438_`` A2) move to
``eco_operand_first``, and those of ``_11379_`` (``_33177_`` C, ``_33423_``
B) to ``eco_operand_second``.

16.3 Spares used
----------------

Four spares of two clusters are used. The table below gives each one with
its distance (Manhattan, cell origin to cell origin) to the cells whose pins
it joins. ``_11351_`` and ``net26236`` are long nets of release 1.2 whose
routes already passed the nearest of those cells, so their drivers lie
farther away than the spares' reach.

================== ======= ======= ================ ===========================================
Spare              Cell    Cluster Place (um)       Joins (distance)
================== ======= ======= ================ ===========================================
spare_07_NOR2x1_0  NOR2x1  7       126.738, 26.190  INTID[15] inverter 3.5, INTID[14] inverter
                                                    7.6, both AO21 1.5 and 17.6
spare_07_NOR2x1_1  NOR2x1  7       127.062, 26.460  INTID[13] inverter 0.8, not-MAPTI net at its
                                                    load _33408_ 16.7 (driver 53.9), both AO21
                                                    1.6 and 17.7
spare_12_AO21x1_0  AO21x1  12      125.874, 42.930  _33177_ 5.7, _33438_ 16.1, net26236's driver
                                                    46.9
spare_07_AO21x1_0  AO21x1  7       125.496, 26.460  _33176_ 16.3, _33177_ 14.2, _33423_ 17.0
================== ======= ======= ================ ===========================================

The largest distance to logic that a spare joins is 17.7 um, within the
45 um bound that section 13.3 gave for release 1.2. Cluster 7 keeps 2 NOR2
and no AO21, cluster 12 no AO21, and the other 28 clusters their full mix. With these four cells
used, the nearest unused AO21 lies at most 36.6 um from any functional cell
of the core (31.6 um before), and every other type is as before (own spare
check of the ECO).

16.4 Tie inputs and nets rerouted
---------------------------------

The used spares leave their clusters' tie nets on 10 inputs: 7 of
``spare_07_tie_lo`` (two NOR2 inputs each, three AO21 inputs) and 3 of
``spare_12_tie_lo``, which keep 29 and 33 inputs. The fix reroutes 12 nets:

====================================== ==========================================
Nets                                   Why
====================================== ==========================================
eco_intid_15_14_clear,                 new, from the spares' outputs
eco_mapti_intid_13_clear,
eco_operand_first, eco_operand_second
_11999_, _11993_, _11987_, _11351_     gain an input of a spare
net26236, _11379_                      lose their loads to the AO21 outputs and
                                       drive an AO21 input
spare_07_tie_lo, spare_12_tie_lo       lose the used spares' inputs
====================================== ==========================================

No other net is rerouted, and no clock net is among them (sign-off's frozen
check, run eco-whole1).

16.5 Layers changed
-------------------

The table below gives the layers that the fix changes, from the mask
comparison of release 1.2's GDS with the ECO's (``make eco-masks``).

=============== =========================================================
Layers          Change
=============== =========================================================
V1 to V4, M2    the ECO's wires and vias, and the vias of its pins
to M4
V4 to V6, M5    the old routes of ``_11351_`` and ``net26236`` removed
to M7
M1, V0, devices unchanged; the ECO's V1 vias land inside the M1 pin shapes
V7, M8, V8, M9  unchanged
=============== =========================================================

Sign-off's frozen check counts the 11 new V1 vias on M1 pins as changes on
M1, since a V1 via holds an M1 enclosure of 0.018 by 0.022 um. The
enclosures lie inside the pins, the mask comparison finds M1 unchanged, and
the frozen check lists the fix's nets as exceptions for that reason.

16.6 Timing of the new paths
----------------------------

The tables below give flow timing on extracted parasitics (``make
eco-paths``): setup at SS with aging and hold at FF. The first gives the
worst paths through each used spare, all of which end in the executor's
error code.

================== ============ ============ ===========================================
Spare              Setup (ps)   Hold (ps)    Worst setup path
================== ============ ============ ===========================================
spare_12_AO21x1_0  246.5        114.1        opcode_q[7] to err_code_q[0]
spare_07_NOR2x1_1  293.9        117.0        opcode_q[7] to err_code_q[0]
spare_07_AO21x1_0  306.4        103.0        opcode_q[7] to err_code_q[0]
spare_07_NOR2x1_0  465.2        114.1        intid_q[14] to err_code_q[0]
================== ============ ============ ===========================================

The second gives the worst setup slack through the drivers of the nets that
the spares join, before and after the fix.

============================== ============= =============
Net (driver)                   Release 1.2   Release 1.3
============================== ============= =============
net26236 (load_slew26236)      292.1         246.5
_11379_ (_33176_)              399.2         346.3
not-MAPTI _11351_ (_33148_)    313.5         262.8
INTID[15] _11999_ (_33796_)    707.7         491.8
INTID[13] _11987_ (_33784_)    713.3         482.5
============================== ============= =============

The fix costs 46 to 53 ps on the paths of the decode state that it joins,
against the 80 ps of logic and 102 ps of wire that section 13.3 allowed on
paths of 200 ps in release 1.2. Sign-off's worst setup slack of the block rose from
+169.5 to +171.9 ps: its worst path, from msi_eventid[15], is unchanged,
but its port budget counts from the register whose clock arrival is
nearest the mean, and the ECO wires' coupling moved that pick to a
register 2.4 ps earlier. Hold and the shift mode are unchanged (run
whole9).

17 1.1 GHz speed grade
======================

Release 2.0 is the same block with clk at 0.909 ns (1.1 GHz) at SS with the
aging derate, static drop of at most 1.5% per rail (section 9) and every
other limit of the 900 MHz grade. It is a new layout of the RTL of release
1.3, in release 1.3's outline and with its pins.

17.1 Re-timing of release 1.3 at 0.909 ns
-----------------------------------------

Release 1.3's routed database was timed at 0.909 ns by the slack check of
sign-off (run retime). Setup at SS fails by 30.1 ps, with a total of
-496.7 ps over 38 of 15,050 endpoints and 80 more endpoints within 30 ps.
Setup at TT (+64.3 ps) and FF (+107.7 ps) and hold at FF (+6.0 ps) pass.
The table below gives the endpoints by class in sign-off's timing, with
the number that fail, the number within 30 ps, the worst slack and the
worst path.

===== ================================ ==== ==== ========== ============================================
Class Endpoints                        Fail Near Worst (ps) Worst path
===== ================================ ==== ==== ========== ============================================
a     MSI inputs                       2    3    -30.1      msi_eventid[15] to u_msi_in.head_bad_q,
                                                            a carry-save chain of four full adders
b     redist_msg_ready to the queue    32   33   -27.1      redist_msg_ready to head_data_q[5] and
                                                            level_q[0], the queue's select fan-out
c     other redistributor inputs       4    6    -4.8       redist_ack_valid to ack_data_q[7]
d     AXI ready inputs                 0    31   +2.3       axi_wready to u_axi_mgr.w_data_q[28]
d     other AXI inputs                 0    0    +177.0     axi_bvalid to b_valid_q
e     APB crossing, held request       0    0    +52.0      u_apb_if.xfer_addr_q[15] to
                                                            u_regs.cmd_write_q[0], 23 stages of decode
f     reset inputs                     0    0    +727.2     presetn to u_por_reset_sync
g     executor                         0    3    +4.7       u_regs.dt_base_q[24] to
                                                            table_address_q[47], 24 levels of address
                                                            compare and carry
g     table walker                     0    2    +19.6      eventid_q[5] to address_q[26], an adder
g     tracker                          0    1    +27.8      busy_q[9] to full_q, an 18-level reduction
g     command fetch                    0    1    +21.7      u_regs.cmd_base_q[20] to base_next_q[47],
                                                            a 48-bit wrap add
g     translation pipeline             0    0    +34.1      u_cmd_exec.state[0] to coll_read_mapped_q
g     register file                    0    0    +55.2      commands_q[0] to commands_q[31], a counter
g     other units                      0    0    +185.4     u_redist_port.level_q[0] to
                                                            u_msi_in.head_data_q[32]
h     macro read data to registers     0    0    +205.2     u_tc_way1 read data to s2_intid_q[6]
h     registers to macro inputs        0    0    +101.9     u_redist_port.level_q[0] to u_dc_way0
                                                            enable, 19 stages of stall logic
i     every output                     0    0    +106.4     head_data_q[57] to redist_msg_data[57]
===== ================================ ==== ==== ========== ============================================

Every failing endpoint is the register behind an input port. Its clock
arrives 43 to 51 ps before the mean arrival that the port budgets count
from, and 31 to 87 ps of hold buffers stand right behind the port, which
hold repair added against the zero minimum input delay and those early
clocks. Without those buffers, classes a, c and d would pass in the flow's
timer and b would still miss by about 5 ps. The register paths keep some
slack, the executor's address compare least of all, and the macro paths
keep most of theirs.

17.2 Fixes by class
-------------------

The table below gives the change that met each class and the report that
called for it.

================== ============================================== ==================================
Class              Change                                         Called for by
================== ============================================== ==================================
a to d, ports      layout rebuilt at 0.909 ns, so that repair,    run retime; run s1 kept 42.0 ps
                   clock tree and hold repair time the new        or more at the ports
                   period; the repair's 150 ps margin (section
                   7.4), met with SLVT cells that it chose
g, executor        synthesis at high effort for the 40-bit ITE    runs tryA and tryC, in which the
                   address add from the walker's response, which  executor kept 103.3 and 168.7 ps
                   medium effort built as a ripple of full adders
g, other units     the repair's 150 ps margin                     the reach of section 13.3; run s1
                                                                  kept 54.9 to 94.3 ps
e, f               none: the crossing and reset bounds follow     run retime (+52.0 and +727.2 ps)
                   the period in the constraints
h, i               none                                           run retime
outline            release 1.3's, fixed (section 8.1)             synthesis at 0.909 ns sized an
                                                                  outline over the die goal
power grid         core M5 at 5.4 um, replay buffer M5 at 1.35    run s1, 1.82% on VDD
                   um (section 9)
spares             SLVT, a cluster on every site, pin channels    runs s2 and s3
                   open, bounds 42 and 43 um (section 13.3)
================== ============================================== ==================================

No class needed an RTL change. The ports keep their registers and queues
and the pipeline its four stages, so the behaviour at the ports and
registers is that of release 1.3, the architecture did not change, and no
review of an architecture change arose. The clock arrivals at the port
registers, which sign-off's clocks check measures, were not checked by the
re-timing.

17.3 Trial runs
---------------

The table below gives the worst setup slack at SS in ps by the unit of the
endpoint, from the flow's own timing, with the placed cells and the SLVT
share. Runs marked grt were timed at the global-route estimate, and routed
runs on the extracted layout after the ECO stage. All ran in the fixed
outline. Margin is the setup margin of placement, clock tree and global
route, and effort that of synthesis. In run retime the flow's timer read
about 7 ps worse than sign-off's on the worst port path.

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

What each run decided is given below.

===== ==========================================================================================
Run   Decision
===== ==========================================================================================
s1    The flow at 0.909 ns meets timing with release 1.3's settings, but the executor, the
      walker and the register file keep less than the 73 ps that a fix of three gates needs
      with no wire at all (section 13.3), so the repair needs a margin. Its layout also
      gave the drop that the power grid of section 9 corrects.
tryA  A setup margin of 150 ps raises every control unit to 103 ps or more.
tryB  A margin of 200 ps costs 2,064 cells more than tryA and lowers the MSI and redistributor
      ports.
tryC  High effort at synthesis raises the executor from 103.3 to 168.7 ps, so synthesis runs at
      high effort.
tryD  With a cluster on every site, a margin of 200 ps gives less slack than 150 ps on every
      unit, so the margin stays at 150 ps.
tryE  A cluster on every site with a margin of 150 ps at high effort gives the highest worst
      slack over the units of any trial (69.7 ps), and is taken to routing.
s2    Routed, tryE keeps 127.0 ps or more in the control units, but its LVT spares lie up to
      25.3 um from a cell in the core and 53.6 um in the macro row, where LVT reaches 20 um and
      the bounds are 29 and 42 um, so the spares become SLVT and the pin channels open to them.
s3    The SLVT spares reach 21.5 um in the core and 19.4 um in the macro row, and every unit
      keeps 54.1 ps or more. The repair had swapped the 51 spare flops to LVT, so it now holds
      them while it runs (section 13.4).
s4    With the spare flops SLVT, every unit keeps 50.4 ps or more and the control units 161.7
      ps or more. Its settings are committed as 31c5583, and the release run whole10 rebuilt
      the same layout byte for byte.
===== ==========================================================================================

17.4 Results
------------

Release 2.0 was signed off by run whole10, ``make signoff`` from a clean
clone of commit 77935d0, and by the release bars of run rel5 on the same
rebuild (runs/whole10.rst). After the review of the changed plan only the
spare check changed (section 13.3), and runs whole11 and rel6 signed off
commit d83a408 on a layout byte-identical to whole10's, with the same
figures. The table below gives them beside those of release 1.3 (run
whole9).

=================================== ====================== ======================
Figure                              Release 1.3            Release 2.0
=================================== ====================== ======================
clk period                          1.111 ns               0.909 ns
setup, func, SS / TT / FF           +171.9 / +266.3 /      +43.8 / +114.0 /
                                    +309.7 ps              +145.4 ps
setup, shift, SS / TT / FF          +254.0 / +528.3 /      +5,711.0 / +5,788.4 /
                                    +661.8 ps              +5,827.2 ps
hold, both modes, SS / TT / FF      +20.5 / +11.8 / +6.0   +18.8 / +13.0 / +7.8
                                    ps                     ps
insertion delay, skew (own check)   243.2, 53.1 ps         236.7, 46.9 ps
clock trunk M5 / M6 / M7            577 / 1,607 / 1,053 um 653 / 1,835 / 987 um
static drop VDD / VSS               1.49 / 1.00% of 3%     1.27 / 1.01% of 1.5%
power at the workload, TT           37.07 mW               45.16 mW
placed cells, SLVT share            35,050, 0.6%           35,578, 11.4%
cell leakage at SS (own check)      not measured           0.744 mW, of which the
                                                           SLVT cells cost 0.268
hold buffers (on scan links)        880 (48)               1,157 (67)
spares, largest distance            570 LVT, 36.6 um       969 SLVT, 22.0 um
die, starting utilization           20,914 um2, 52.99%     20,914 um2, 52.65%
=================================== ====================== ======================

The worst setup path of release 2.0 runs from redist_ack_valid into the
acknowledgment register, 43.8 ps at SS. The classes of section 17.1 end as
follows in sign-off's timing: the MSI inputs at +44.8 ps, redist_msg_ready
at +43.9 ps, the other redistributor inputs at +43.8 ps, and every register
path, macro path and output with more. The shift mode's setup slack grew
because its reset and crossing bounds are now one period of its 10 ns
clock, where 1.111 ns was written up to release 1.3.

18 Speed grades
===============

The same die ships in two grades: the 1.1 GHz grade (clk 0.909 ns at SS),
which the layout is built for, and the 900 MHz long-life grade of the
specification (clk 1.111 ns at SS). Both grades share the corners, the
aging derate, the uncertainty, the transition limits and the layout, so the
one layout is signed off once in each grade's configuration (``its`` and
``its_900``), on the same rebuild.

18.1 What differs
-----------------

The grade is chosen by the variable its_grade, which each mode file sets
and the clock file reads. Only the functional clk period and what is
derived from it differ. The table below lists every constraint that
depends on the grade.

================================= ============ ============ ==================================
Constraint                        1.1 GHz      900 MHz      Why it follows the period
================================= ============ ============ ==================================
clk period, func mode             0.909 ns     1.111 ns     the grade
rst_n and presetn to the clk      0.909 ns     1.111 ns     the release must be seen in the
reset synchronizers                                         cycle that samples it (section 6)
APB held request and pclk to clk  0.909 ns     1.111 ns     the held word must settle before
synchronizers                                               the synchronized request selects it
scan_in and scan_out budgets of   363.6 ps     444.4 ps     40% of the chain's clock period
the clk chains, func mode                                   in either mode
================================= ============ ============ ==================================

Everything else is the same in both grades: the interface budgets in ps
(MSI, AXI4, redistributor, APB), because they are set by the neighbours'
wires and registers (section 7.2); the pclk constraints; and the whole
shift mode, whose clocks run at 10 ns in both grades. The design
descriptions of the two grades differ only in the clk period, so the bench
and the power workload run at each grade's period. The static drop is
computed with each grade's macro power: the specification's figures at
900 MHz, and those figures scaled by 1100/900 at 1.1 GHz (section 9). Both
grades keep the block's share of 1.5% per rail.

18.2 What follows for the figures
---------------------------------

The layout, its clock tree and its hold buffers are the same, and hold
does not depend on the period, so both grades have the same hold slack.
Every functional clk path that is bounded by one period gains the 202 ps
by which the period grows, the port paths among them, because their
budgets stay the same in ps. The scan ports gain only 60% of it (121 ps),
since their budgets grow with the period. The pclk paths and the shift
mode do not change. Power at the workload falls with the clock, and the
static drop with the power.

The timing views of both grades are written from the same layout, each
grade in its own sessions, and compared. A timing model keeps no period or
budget, so the two sets agree (the minimum period at FF differs by
0.00012 ps of rounding), and one set of views serves both grades. Each
grade has its own written constraints (its_func_1100.sdc,
its_func_900.sdc and the two shift files), and the read-back holds each of
them to its grade's locked periods.

19 Tall derivative
==================

A second die, the telecom part, places one ITS in a tall slot on the west
side of its core array. The derivative ``its_tall`` is a second layout of
the main layout's synthesized netlist (28,466 cells, synthesized at
0.909 ns) with its own outline, pin edges and floorplan. It ships only in
the 900 MHz long-life grade, so its layout stages and its sign-off time clk
at 1.111 ns at SS with the aging derate and every other limit of that grade.
It has no synthesis of its own: ``make LAYOUT=its_tall`` calls the main
layout's synthesis target and lays out ``build/its/synth/its.v``, so the
derivative's build never rewrites the main netlist. Its settings are in
``flow/its_tall.mk``, which takes the main layout's and changes the outline,
the pin order, the floorplan script and the grade, and it is built into
``build/its_tall/``. The main layout and its two grades do not change.

The floorplan below is that of run t7, the last of seven floorplans taken
through global route (runs/tall.rst), with the stack of ways 2 and 3 and the
table lowered by 5.4 um in run t10 (runs/repair1.rst).

19.1 Outline
------------

The outline is sized as in section 8.1, with the long edges west and east,
from the netlist's cell area at the floorplan when it was drawn (4,227.384
um2) and the macros (6,188.756 um2) at 53% utilization:

    core area = (4,227.384 + 6,188.756) / 0.53 = 19,653 um2
    width = sqrt(19,653 / 1.5) = 114.5 um, height = 1.5 x width = 171.7 um

The height is rounded to 80 row groups of 2.16 um (172.8 um), which keeps
the M4 pins of macros flush with the north or south edge on track. The
width is then 19,653 / 172.8 = 113.73 um, rounded down to 2,106 sites of
0.054 um. The table below gives the outline with a margin of 2.16 um.

=============== ===================== =========== ==================
Item            Size (um)             Area (um2)  Height over width
=============== ===================== =========== ==================
die             118.044 x 177.12      20,908      1.5005
core            113.724 x 172.8       19,652      1.5195
=============== ===================== =========== ==================

Cells and macros fill 53.15% of the core with the present netlist's
4,255.508 um2 of cells. The locked limits hold the
outline by two goals, die area at most 20,915 um2 and die height over width
between 1.49 and 1.51. The main layout's die (177.12 x 118.08 um, 20,914
um2) meets the first and fails the second with 0.667. The floorplan stage
stops when the utilization leaves 53 +/- 0.5% or the die is not 1:1.5, and
the floorplan check of the derivative refuses the main layout's placed DEF.

19.2 Pins
---------

Pins are placed by interface from ``flow/its_tall.pins``, and each edge
keeps the interfaces in the order that they have on the main outline. A
macro flush with an edge takes its stretch of that edge and 2 um on each
side, and the ports of the edge are spread evenly over what is left, with
one empty slot between interfaces. clk and rst_n stand at the centre of the
west edge (87.564 and 89.580 um from the south die edge), 2 um apart. Pins
on the west and east edges are on M4 and those on the south and north edges
on M5. The table below gives each edge, from the floorplan script and the
pins of run t10, with the main outline's south edge for comparison.

============= =============================== ====== ========== ====== ==========
Edge          Interfaces, in order            Layer  Free span  Ports  Pins per
                                                     (um)              um
============= =============================== ====== ========== ====== ==========
west          AXI4 read channels, clk and     M4     172.8      467    2.70
              rst_n at the centre, MSI
              requests, AXI4 write channels
east          redistributor acknowledgments,  M4     82.8       84     1.01
              then messages
south         scan, pclk and presetn, APB4    M5     76.5       128    1.67
north         none                            none   36.8       0      0
main, south   AXI4 read channels, clk and     M5     127.5      467    3.66
              rst_n, MSI, AXI4 write channels
============= =============================== ====== ========== ====== ==========

No macro is flush with the west edge, so its whole length is free. The
centre pins split it into two halves of 82.4 um: the 204 ports of the AXI4
read channels take the south half at 2.48 per um, and the 261 ports of the
MSI requests and the AXI4 write channels the north half at 3.17 per um, one
pin every 0.31 um, or every sixth or seventh M4 track of 48 nm. The east
edge loses the stretches of u_coll_table and u_tc_way1, which leaves 2.16 to
68.42 um and 114.42 to 130.96 um from the south die edge. The south edge
loses that of u_cmd_buf, which leaves 2.16 to 36.18 um and 73.43 to 115.88
um from the west die edge. The north edge keeps 16.3 um west of the cache
row and 10.3 um at each of its two pin channels. On the main outline the
same 467 ports share 127.5 um of the south edge, because u_cmd_buf and
u_replay_buf are flush with it, at 3.66 pins per um. The derivative's west
edge is 36% longer and carries 26% fewer pins per um.

19.3 Regions
------------

Data flows from west to east across the short dimension. MSI requests and
AXI read data enter on the west, S0 at the west centre addresses the ways,
S1 compares the read data that leave the ways into their pin channels, S2
reads the collection table on the east edge, and the tracker and the message
port, south-east, send the message east. Over a macro only M6 runs west to
east, because the fakerams block M1 to M4 and M5 and M7 are vertical. A
west-to-east wire that crosses a macro therefore has one layer. The six ways
of 16.72 um with their pin channels need about 142 um in one row, more than
the 113.7 um core, and columns of ways across the core overflowed on M6
(runs t1 and t2). The ways are therefore placed along the north edge, where
little traffic crosses them, and the band under them stays open on every
layer.

The table below gives the regions of run t10. The logic in each is where the
placer put the unit's registers, since no region is fenced.

======================= ============================================================================
Region                  Contents
======================= ============================================================================
north edge              the cache row, tops flush with the north edge and flush with the east edge:
                        u_dc_way0 (MY) and u_dc_way1 (R0) facing a pin channel of 14.256 um,
                        u_tc_way0 (MY) back to back with u_dc_way1, and u_tc_way1 (R0) facing
                        u_tc_way0 across a second channel; west of it 18.3 um of rows with the
                        device cache's valid flops
under the device pair   u_tc_way2 (MY) and u_tc_way3 (R0), 20.52 um below the row (on the M4 track
                        20.544 um), continuing the device pair's channel
east edge, under        u_coll_table (R0, pins west), flush with the east edge, level with ways 2
u_tc_way1               and 3
band under the row,     S1 and S2 registers, the translation cache's valid and replacement flops;
column east of the      the band is 20.54 um tall and the column between u_tc_way3 and
stack                   u_coll_table 39.3 um wide
pin channels            logic and spare cells, almost no registers (soft blockages)
west edge               AXI manager along the pins, MSI input at the centre beside clk and rst_n
centre                  the 21.5 um between u_cmd_buf and the stack: S0 and the replay head, S3,
                        the collection valid flops, executor, walker and the core reset
                        synchronizer in the west half, tracker and redistributor port in the east
south-west              u_cmd_buf (R0, pins west), flush with the south edge 36 um from the core's
                        west edge; u_replay_buf (MY, pins east), 14.256 um from the west edge and
                        30 um above the core's south edge, its pins in the channel in front of
                        u_cmd_buf; command fetch, register file, APB crossing and the pclk reset
                        synchronizers between them and the south pins
south-east              tracker, the APB read data register and, along the east pins, the
                        redistributor port, in the 44.5 um east of u_cmd_buf
======================= ============================================================================

Soft placement blockages keep the 14 um in front of every macro's pins
free, as in section 8.2, and a 3 um strip behind the back of each way
(west of u_dc_way0 and u_tc_way2, east of u_tc_way3), where wires that cross
a way on M6 come down to the cells. u_dc_way1's strip lies on u_tc_way0 and
u_tc_way1's on the core edge. The command buffer stands clear of the west
pins, so that the AXI read data reaches its pins and the units east of it
without crossing it (run t4), and flush with the south edge, since a
command buffer lifted off the edge with the replay buffer on top made a
58 um tall block in front of the west pins (run t5). Ways 2 and 3 and the
table stand below the row, not against it, because macros that abut at a
north or south edge leave their M4 pins too close for the router (run t6),
and 20.52 um below it rather than a keep-out and both halos (15.12 um),
because below M6 that gap carries every wire from the channel to the east,
and at 15.12 um it overflowed at the channel's mouths (runs t8 to t11).

The picture below shows the placed registers of run t10 by unit (``make
picture-units LAYOUT=its_tall``), with the macros in grey and the other
cells faint.

.. figure:: figures/its_tall_units.png
   :width: 60%

   Placed registers of the tall derivative by unit, run t10.

The colours of the picture's key are those below, from the top, with the
number of registers of each unit.

=================== ========= ==========
Unit                Colour    Registers
=================== ========= ==========
u_xlate             blue      2,879
u_tracker           orange    2,456
u_axi_mgr           green     483
u_regs              red       328
u_cmd_fetch         purple    326
u_cmd_exec          brown     220
u_table_walk        pink      193
u_redist_port       olive     146
u_apb_if            cyan      93
u_msi_in            black     78
reset synchronizers yellow    6
spare cells         white     931
=================== ========= ==========

19.4 Clock
----------

clk enters at the west centre, and its tree is built as in sections 6 and
7.3: everything above the leaf buffers on M5 to M7 under the double-spacing
rule, the nine macro clock pins on the register tree, and u_cmd_buf and
u_replay_buf clocked up to 30 ps early. The limits are those of the
specification: insertion delay at most 350 ps and skew at most 80 ps at SS
across the registers and all nine macro clock pins.

The longest trunk leg is the Manhattan distance from the clk pin to the
farthest sink in the routed DEF, where a macro's clock pin lies near the
top of its pin edge. The table below compares the two outlines.

======================= =============================== ===============================
Figure                  Main layout (release 2.1)       Derivative (run t7)
======================= =============================== ===============================
clk pin                 south edge, x 87.564 um         west edge, y 87.564 um
farthest sink           u_coll_table clock pin, north-  u_apb_if.read_data_q[10],
                        east corner, 195.1 um           south-east corner, 191.6 um
farthest macro clock    u_coll_table, 195.1 um          u_tc_way1, north-east, 186.3 um
pin
far corner of the core  204.0 um                        203.3 um
======================= =============================== ===============================

Both pins stand at the middle of a long edge, so the leg is half the long
core edge plus the short one in both outlines (86.4 + 114.5 um against
113.7 + 86.4 um), and the derivative's is 3.5 um shorter. The own clock
check of run t7 read an insertion delay of 244.2 ps and a skew of 57.5 ps
at SS, with u_cmd_buf the earliest sink, and its trunk has 647, 1,465 and
1,135 um of wire on M5, M6 and M7 and none below M5 (236.7 ps, 46.9 ps and
653, 1,835 and 987 um in release 2.0).

19.5 Power grid
---------------

The grid is that of section 9, with the same straps, and the same pitches
below M9. Those follow from the macros' widths and power density, not from
the outline: M5 at 2.7 um over the macros to reach their M4 pins and 1.35
um over the replay buffer, M5 and M6 at 5.4 um over the core, and M7 and M8
at 10.8 um. The M9 straps are the block's supply pins and run north to
south over the whole core height. At the main pitch of 10.8 um the 118.044
um wide die holds 10 VDD and 11 VSS straps, against 16 of each in the
177.12 um wide main die. The derivative's M9 pitch is 7.2 um (10.8 x
118.044 / 177.12, rounded to 0.1 um), which gives 15 VDD and 16 VSS
straps.

The table below gives sign-off's static drop at the 900 MHz grade's macro
power for both pitches, on the layout of run t7 (the signal wires are the
same in both). The worst point is inside u_replay_buf in both, as in the
main layout.

============ ============ ============ ======================
M9 pitch     VDD          VSS          Run
============ ============ ============ ======================
10.8 um      1.217%       1.197%       tall1 (t7)
7.2 um       1.146%       1.189%       tall_m9 (t7, M9 only)
============ ============ ============ ======================

The drop stays above the main layout's 1.04% and 0.83% at 900 MHz (run
whole12). The replay buffer's own M5 grid sets most of it (section 9), and
in the derivative the buffer stands 14 um from the west die edge, where the
grid reaches it from one side only. Both figures are within the block's
share of 1.5% per rail.

19.6 Spares
-----------

The spare mix is that of section 13.2, with SLVT cells. The lattice is
drawn from the same 20 um pitch, as an odd number of columns and rows over
the core: 7 columns and 9 rows at 16.25 x 19.2 um. Sites are kept clear of
the macros by 2 um, of the core edge by 4 um, and of the trunk channel,
which runs 40 um east from the west-centre clk pin and is 10 um wide
(the spare stage takes its direction from the pin's edge). Of the
63 sites, 49 get a cluster, which is 882 spares and 49 tie cells, against
51 clusters in the main layout.

The table below gives the spare check of run t10's routed layout at the
main layout's bounds of 42 and 43 um. The macro row is every cell above the
bottom of the north row (132.96 um), which in the derivative includes the
rows west of the row and both channels.

================================ ============ ============ ============
Cells                            Largest      One fix      Two fixes
                                 distance
================================ ============ ============ ============
core, 31,826 cells               22.4 um      98.9%        98.9%
macro row, 2,469 cells           19.3 um      76.0%        74.4%
registers of the executor,       not          99.7%        99.7%
walker, tracker and register     reported
file, 3,197 cells
================================ ============ ============ ============

The derivative keeps more slack at 1.111 ns than the main layout at 0.909
ns. The worst setup slack of its extracted layout in the flow is 180.4 ps
(run t10), for which the sum of section 13.3 allows 50 um
(1.84 d + 0.005 d^2 <= 105 ps), in the core and at the macro row alike.
The spare check of the derivative holds that bound (flow/its_tall.mk). At
50 um every register of the four control units, 99.9% of the core's cells
and 97.4% of the macro row's have the spares of two fixes within reach (run
spares50 on run t10). The table above gives the shares at the main layout's
bounds of 42 and 43 um, where 1.1% of the core's cells, 25.6% of the macro
row's and 0.3% of the control units' registers lack the spares of a second
fix.

19.7 Budgets and margins
------------------------

At 1.111 ns the usable cycle is 1,078 ps after the 33 ps of setup
uncertainty. The port budgets outside the block are the same in ps as in
section 7.2, which leaves 633 ps inside the block behind the MSI ports,
578 ps behind AXI4 and 468 ps behind the redistributor port. The flow
margins are those of section 7.4, with the 150 ps setup reserve for
metal-only fixes at placement, clock tree and global route.

The main layout was repaired at 0.909 ns to that reserve, and every path
bounded by one period gains 202 ps at 1.111 ns, so it reads +245.8 ps at 900
MHz (run whole12). The derivative is repaired at 1.111 ns to the same
reserve, and its repair stops once every path keeps 150 ps, with what the
logic leaves above that. The flow reads +224.7 ps at SS after global route
and +224.4 ps on the extracted layout after the ECO stage, and +7.3 ps of
hold at FF (run t7). The repair needed fewer SLVT cells (3.8% of the placed
cells against 11.4%) and fewer hold buffers (857, 50 of them on scan links,
against 1,157 and 67). The routed derivative holds 34,715 cells, within the
cell check's 35,500 +/- 10%. Sign-off read +224.7 ps of setup at SS and
+7.7 ps of hold at FF on the release rebuild (run whole14). The worst hold
endpoint is the APB input apb_paddr[9], which the clock tree stage held to
its 8 ps margin and extraction reads 0.3 ps lower.

19.8 What differs from the main layout
--------------------------------------

The table below lists what differs between the two layouts of the one
netlist, and why.

===================== ======================== ======================== ==================================
Item                  Main layout              Derivative               Why
===================== ======================== ======================== ==================================
grades                1.1 GHz and 900 MHz,     900 MHz, built at        the telecom part ships the
                      built at 0.909 ns        1.111 ns                 long-life grade only
netlist               synthesized at 0.909 ns  the same netlist         one netlist, proven once; the
                                                                        derivative cannot rewrite it
die                   177.12 x 118.08 um,      118.044 x 177.12 um,     the tall slot; die aspect goal
                      20,914 um2               20,908 um2               of 1.49 to 1.51
utilization           52.65%                   53.00%                   the main outline is fixed from
                                                                        release 1.3, the derivative's
                                                                        sized for its netlist
MSI, AXI4, clk, rst_n south edge, M5           west edge, M4            the slot's neighbours
APB4, scan, pclk,     west edge, M4            south edge, M5           the slot's neighbours
presetn
cache ways            one north row of three   a north row of two       a row of six ways and channels
                      mirrored pairs           pairs, ways 2 and 3      (142 um) does not fit the 113.7
                                               under the device pair    um core
u_coll_table          north-east corner        east edge, under         beside S2 and the east port
                                               u_tc_way1
u_cmd_buf             south-west corner, pins  south edge at 36 um,     clear of the west pins
                      east                     pins west
u_replay_buf          south edge, south centre 14.256 um from the west  beside S0 and the MSI input,
                                               edge, 30 um up, pins     sharing u_cmd_buf's channel
                                               east
blockages             14 um in front of pins   and a 3 um strip behind  wires crossing a way on M6 come
                                               each way's back          down there
M9 supply straps      16 VDD, 16 VSS at 10.8   15 VDD, 16 VSS at 7.2    the same supply pins per net in
                      um                       um                       the narrower die
clk root              south centre, longest    west centre, longest     the pin edge
                      leg 195.1 um             leg 191.6 um
spare trunk channel   north from the clk pin   east from the clk pin    follows the clk pin's edge
spare clusters        51                       47                       the same pitch over another core
spare reach           42 um, 43 um             68 um                    the derivative's own slack
SLVT share            11.4%                    3.8%                     repaired at 1.111 ns
hand-off views        its, both grades         its_tall, 900 MHz only   the cell is ``its`` in both
===================== ======================== ======================== ==================================
