==========================================================
ITS command processor: ports, registers and behaviour
==========================================================

1 Function
==========

The block translates MSI writes from the devices of one I/O quadrant into
set-pending messages for one of 128 redistributors, and executes commands that
software places in a ring in memory. A translation uses three tables: the
device table and the interrupt translation tables (ITTs) in memory, reached
over AXI, and the collection table, held on chip. Recently used device and
translation entries are cached. Every message is tracked until the
redistributor acknowledges it, so that synchronization and move commands can
wait for the messages already sent.

This document gives everything that is seen at the ports and registers. It is
the reference for the testbench and the reference model. Where two requests
can meet on one resource, the outcome is stated, or the order is stated to be
free. Internal structure is described in the plan.

2 Ports
=======

The ports below are grouped by interface. Every output is driven from a
register. Every input is registered before use, except the ready inputs of the
outgoing channels (``redist_msg_ready``, ``axi_awready``, ``axi_wready``,
``axi_arready``), which only advance an output queue.

================== ===== ===== ========================================================
Port               Dir   Bits  Function
================== ===== ===== ========================================================
clk                in    1     core clock, 0.909 ns (1.1 GHz)
rst_n              in    1     core reset, active low, asynchronous
pclk               in    1     APB clock, 10 ns, asynchronous to clk
presetn            in    1     APB reset, active low, asynchronous
msi_valid          in    1     MSI request valid
msi_ready          out   1     MSI request ready
msi_devid          in    20    DeviceID
msi_eventid        in    16    EventID
msi_parity         in    1     even parity over DeviceID and EventID
axi_aw*            out         write address: awvalid, awid[3:0], awaddr[47:0], awlen[7:0], awsize[2:0], awburst[1:0]
axi_awready        in    1     write address ready
axi_w*             out         write data: wvalid, wdata[127:0], wstrb[15:0], wlast
axi_wready         in    1     write data ready
axi_b*             in          write response: bvalid, bid[3:0], bresp[1:0]
axi_bready         out   1     write response ready
axi_ar*            out         read address: arvalid, arid[3:0], araddr[47:0], arlen[7:0], arsize[2:0], arburst[1:0]
axi_arready        in    1     read address ready
axi_r*             in          read data: rvalid, rid[3:0], rdata[127:0], rresp[1:0], rlast
axi_rready         out   1     read data ready
redist_msg_valid   out   1     message valid
redist_msg_ready   in    1     message ready
redist_msg_data    out   64    message (section 5.1)
redist_ack_valid   in    1     acknowledgment valid
redist_ack_ready   out   1     acknowledgment ready
redist_ack_data    in    16    acknowledgment (section 5.2)
apb_psel           in    1     APB4 select
apb_penable        in    1     APB4 enable
apb_pwrite         in    1     APB4 write
apb_paddr          in    16    APB4 byte address
apb_pwdata         in    32    APB4 write data
apb_pstrb          in    4     APB4 write strobes
apb_pprot          in    3     APB4 protection type, ignored
apb_prdata         out   32    APB4 read data
apb_pready         out   1     APB4 ready
apb_pslverr        out   1     APB4 error
scan_en            in    1     scan shift enable, 0 in functional mode
scan_mode          in    1     scan mode, 0 in functional mode
scan_in            in    16    scan chain inputs (15 on clk, bit 15 on pclk)
scan_out           out   16    scan chain outputs
================== ===== ===== ========================================================

All valid/ready channels follow the AXI rules: a transfer happens at a rising
edge of its clock where valid and ready are both 1, and a valid that is raised
stays raised, with its data unchanged, until that transfer.

3 Clocks and resets
===================

3.1 Clocks
----------

The core logic runs on ``clk``. Only the APB interface runs on ``pclk``. The two
are asynchronous. In scan shift (``scan_en`` and ``scan_mode`` at 1) both are
driven at 10 ns.

3.2 Resets
----------

Each reset is asserted asynchronously and released synchronously to its own
clock, two edges after the input rises. The table below gives what each reset
alone does.

============================ ==========================================================================
Reset                        Effect
============================ ==========================================================================
rst_n alone (core reset)     Every clk-domain register returns to its reset value: caches and the
                             collection table become invalid, the tracker, replay buffer and command
                             buffer empty, and every APB register reads its reset value. The epoch
                             (section 5.3) is kept and advances by one when the reset ends. The tables
                             in memory are untouched. The APB interface keeps running (section 8.3).
presetn alone (APB reset)    The APB interface returns to idle. No clk-domain register changes, and MSI
                             translation, commands and messages continue. A register write whose request
                             had already reached the clk domain completes there.
both together (power-on)     As both of the above, except that the epoch is cleared to 0 and does not
                             advance.
============================ ==========================================================================

At power-on, ``rst_n`` and ``presetn`` must be asserted together for at least
four cycles of each clock, with both clocks running. A reset alone may be of
any length.

No port accepts a transfer while the logic behind it is in reset. While the
core is in reset ``msi_ready``, ``redist_ack_ready``, ``axi_rready`` and
``axi_bready`` are 0, and ``redist_msg_valid``, ``axi_awvalid``,
``axi_wvalid`` and ``axi_arvalid`` are 0. The AXI subordinate must reset its
channel state with ``rst_n``. While the APB interface is in reset
``apb_pready`` is 0.

For 256 clk cycles after a core reset ends, ``msi_ready`` stays 0, no message
is sent, and acknowledgments are accepted and dropped. ``msi_ready`` rises one
cycle after these 256 cycles. Acknowledgments of
messages sent before the reset are also recognised by their epoch and dropped
at any later time.

4 MSI requests
==============

4.1 Handshake and parity
------------------------

A request is taken at the edge where ``msi_valid`` and ``msi_ready`` are both
1. ``msi_parity`` must equal the exclusive OR of all bits of ``msi_devid`` and
``msi_eventid``. A request with wrong parity is taken, dropped, counted in
CNT_RECEIVED and CNT_DROPPED, and recorded with error code PARITY. Every other
request is translated.

4.2 Translation
---------------

The DeviceID selects a device table entry (DTE) and the EventID selects an
interrupt translation entry (ITE) in that device's ITT (section 6). The ITE
gives the INTID and the collection (ICID), and the collection table gives the
target redistributor. The block then sends one set-pending message with that
target and INTID. The request is dropped, counted in CNT_DROPPED and recorded
with the error code given, when any of the following holds:

========================================================== =======================
Condition                                                  Error code
========================================================== =======================
DTE not valid                                              UNMAPPED_DEVICE
EventID at or above the ITT size (2 to the power Size+1)   EVENT_RANGE
ITE not valid                                              UNMAPPED_EVENT
collection not mapped                                      UNMAPPED_COLLECTION
AXI error response on the DTE or ITE read                  TABLE_ACCESS
========================================================== =======================

Every taken request ends in exactly one set-pending message or one drop. No
request is delivered twice.

4.3 Latency and throughput
--------------------------

A request whose DTE, ITE and collection are cached (a hit) takes 4 clk cycles
without contention, counted from the edge where the MSI handshake happens to
the edge after which ``redist_msg_valid`` presents its message. The bound is 5.

With every request a hit, ``redist_msg_ready`` held at 1, and every
acknowledgment returned exactly 60 cycles after its message handshake, the
block takes one request and sends one message in every cycle.

A request that misses is held in a replay buffer of 32 entries while its
entries are read from memory, and is looked up again afterwards. The block
keeps taking requests that hit while misses wait, one a cycle except while a
fill or the lookup of a waiting request uses the pipeline, as long as the replay buffer
has room. Requests are therefore not delivered in the order they were taken:
the order between messages for different requests is free. The order of
set-pending messages that all hit without any command in between is the order
of their requests.

4.4 Caches and memory reads
---------------------------

DTEs are cached in a device cache of 256 sets of two ways, and ITEs in a
translation cache of 256 sets of four ways. The sets are chosen as follows,
where d is the DeviceID, e the EventID and ^ the bitwise exclusive OR:

=================== =================================================================
Cache               Set index
=================== =================================================================
device cache        d[7:0] ^ d[15:8] ^ {4'b0, d[19:16]}
translation cache   e[7:0] ^ e[15:8] ^ {d[3:0], d[7:4]} ^ d[15:8] ^ {4'b0, d[19:16]}
=================== =================================================================

A request whose translation is cached makes no memory access, whether or
not its DTE is still cached. A request whose DTE is cached and whose EventID
is at or above that DTE's ITT size is dropped with EVENT_RANGE, also without
a memory access. Every other request is walked: the block reads its DTE,
then, if the DTE is valid and the EventID in range, its ITE, one table read
each. When the ITE is valid too, the walk fills both caches. A fill takes an
empty way of the set if there is one, and otherwise replaces one entry of
that set (which one is free).

An entry stays cached until a fill replaces it, a core reset, or a command
removes it. The commands remove entries as follows:

=========================== ============================================================
Command                     Entries removed
=========================== ============================================================
MAPD                        every DTE in the device-cache set of its DeviceID, and every
                            cached ITE
MAPTI, MOVI, DISCARD, INV   every ITE in the translation-cache set of its DeviceID and
                            EventID
INVALL                      every cached DTE and ITE
=========================== ============================================================

A command that fails a check, or gets an AXI error on a table read, removes no
entry (section 7.3).

Two devices whose DeviceIDs share a device-cache set therefore both stay
cached as long as no third device of that set is filled and no command above
removes them. Until then a request of either device for a cached translation,
or for an EventID beyond its ITT size, reads no memory, and a request for an
uncached translation reads the DTE and ITE once.

5 Redistributor port
====================

5.1 Messages
------------

Each message occupies the 64 bits of ``redist_msg_data`` as follows.

======== ================= ======================================================
Bits     Field             Content
======== ================= ======================================================
15:0     INTID             interrupt ID (0 in a move-all message)
22:16    TARGET            redistributor that the message is for
29:23    NEW_TARGET        for move-all, the redistributor that takes over; else 0
36:30    TAG               tracker entry of the message
38:37    TYPE              0 set-pending, 1 clear-pending, 2 move-all
42:39    EPOCH             epoch at the time the message was formed
63:43    reserved          0
======== ================= ======================================================

Set-pending makes INTID pending at TARGET. Clear-pending removes the pending
state of INTID at TARGET, and its acknowledgment returns whether the INTID was
pending. Move-all tells TARGET to transfer all of its pending state for this
block to NEW_TARGET, and is acknowledged once the transfer is complete.

5.2 Acknowledgments
-------------------

Every message is acknowledged exactly once, on ``redist_ack_data``, in any
order and after any delay. ``redist_ack_ready`` is 1 whenever the core is out
of reset.

======== ========== ==============================================================
Bits     Field      Content
======== ========== ==============================================================
6:0      TAG        TAG of the message acknowledged
7        PENDING    for clear-pending: 1 if the INTID was pending; else 0
11:8     EPOCH      EPOCH of the message acknowledged
15:12    reserved   ignored
======== ========== ==============================================================

5.3 Tags and epoch
------------------

A message holds its tag from the cycle it is formed until its acknowledgment
is taken, and no other message carries that tag meanwhile. The block has
TRACKER_ENTRIES tags (96 in the delivered block, 32 to 96 supported; TYPER
gives the number). When all are in use, new messages wait.

The epoch is a 4-bit count of core resets. It is cleared at power-on and
advances by one at the end of each core reset alone, wrapping from 15 to 0; a
core reset that overlaps an APB reset counts as power-on. A core reset and an
APB reset overlap when both inputs are 0 at the same time. When one input falls
within two clk cycles after the other rises, the epoch may be cleared or
advanced. An acknowledgment
whose EPOCH differs from the current epoch is dropped, as is one whose TAG is
not in use or not below TRACKER_ENTRIES. A dropped acknowledgment has no other
effect. Because the epoch wraps, every message must be acknowledged before 16
further core resets have ended. An acknowledgment of a message sent before a
power-on reset must not arrive after it.

The tracker forgets every message at a core reset. A SYNC, MOVI, DISCARD or
MOVALL after a core reset therefore waits only for messages sent since that
reset.

6 Tables in memory
==================

Entries are 64-bit little-endian words at 8-byte-aligned addresses. Reserved
bits are written as 0 and ignored on reads.

The device table is flat: the DTE of DeviceID d is at DT_BASE + 8 d, where
DT_BASE is set in DTBASER.

======== ========== ======================================================
Bits     Field      Content
======== ========== ======================================================
0        V          entry valid
5:1      SIZE       the ITT holds 2 to the power SIZE+1 entries (SIZE at most 15)
47:8     ITT        ITT address bits 47:8 (ITTs are 256-byte aligned)
======== ========== ======================================================

The ITE of EventID e is at ITT + 8 e.

======== ========== ======================================================
Bits     Field      Content
======== ========== ======================================================
0        V          entry valid
31:16    INTID      interrupt ID
39:32    ICID       collection ID
======== ========== ======================================================

The collection table has 256 entries, one for each ICID, and is written only
by MAPC. Each entry is either unmapped or holds a target redistributor.

7 Commands
==========

7.1 Command queue
-----------------

Commands are 32 bytes, read from a ring in memory at CMD_BASE, which holds
(SIZE+1) x 128 commands (CBASER). Software writes commands, then advances
CWRITER past them. While CTLR.ENABLED is 1 the block reads commands from
CREADR up to CWRITER, executes them one at a time in ring order, and advances
CREADR past each command when it has completed. The queue is empty when
CREADR equals CWRITER. Up to 64 commands from CREADR on, the one being executed
included, are read ahead.

When ENABLED is cleared, the command being executed completes, no further
command starts, and commands read ahead are discarded. Command reads already
requested may still be presented and answered until QUIESCENT reads 1, and
their data is discarded. When ENABLED is set
again, execution resumes at CREADR.

7.2 Command format
------------------

A command is four 64-bit words, DW0 at the lowest address. The fields used are:

========== =========== ================================
Field      Place       Commands
========== =========== ================================
OPCODE     DW0[7:0]    all
DeviceID   DW0[51:32]  MAPD, MAPTI, MOVI, DISCARD, INV
EventID    DW1[15:0]   MAPTI, MOVI, DISCARD, INV
SIZE       DW1[4:0]    MAPD
INTID      DW1[47:32]  MAPTI
ICID       DW2[7:0]    MAPTI, MOVI, MAPC
ITT        DW2[47:8]   MAPD
TARGET     DW2[22:16]  MAPC, SYNC, MOVALL (old target)
TARGET2    DW3[22:16]  MOVALL (new target)
V          DW2[63]     MAPD, MAPC
========== =========== ================================

All other bits are ignored.

7.3 Commands
------------

The table below gives each command and its effect. Every command takes effect
for all requests that start translation after it completes. An MSI taken while
a command is queued or executing may be translated with the tables as they were
before or after that command (the order is free), but any message formed after
the command has completed reflects it (messages leave in the order they are
formed, and at most two formed before the completion are presented after it).
This holds also for a request that was
waiting in the replay buffer while the command ran.

========= ====== ======================================================================================
Command   Code   Effect
========= ====== ======================================================================================
MAPD      0x08   Writes the DTE of DeviceID with V, SIZE and ITT. Removes every cached translation.
MAPTI     0x0A   Needs an INTID of 8192 or above, a valid DTE and EventID below its ITT size. Writes
                 the ITE with V = 1, INTID and ICID.
MAPC      0x09   Maps ICID to TARGET when V is 1, or unmaps it when V is 0.
INV       0x0C   Removes any cached translation of DeviceID and EventID.
INVALL    0x0D   Removes every cached device and translation entry. Collections are not affected.
DISCARD   0x0F   Needs a valid DTE, EventID in range and a valid ITE. Writes the ITE as invalid. If its
                 collection is mapped, waits until every message for that INTID at the old target has
                 been acknowledged, then sends clear-pending for the INTID to the old target and waits
                 for its acknowledgment.
MOVI      0x01   Needs a valid DTE, EventID in range, a valid ITE, and both the old and the new
                 collection (ICID) mapped. Writes the ITE with the new ICID. If the old and new targets
                 differ: waits until every message for that INTID at the old target has been
                 acknowledged, sends clear-pending to the old target, and when its acknowledgment has
                 PENDING = 1 sends set-pending for the INTID to the new target.
MOVALL    0x0E   If TARGET and TARGET2 differ: waits until every message to TARGET has been
                 acknowledged, then sends one move-all message to TARGET with NEW_TARGET = TARGET2 and
                 waits for its acknowledgment.
SYNC      0x05   Completes when no message to TARGET formed before its completion is waiting for
                 an acknowledgment.
========= ====== ======================================================================================

While a command executes, no MSI starts translation. A command that fails a
check has no effect on the tables, is recorded in the error record with the
command flag and its opcode, and completes. A SIZE above 15 in MAPD and an
INTID below 8192 in MAPTI fail with COMMAND_OPERAND, because INTIDs below 8192
are SGIs, PPIs and SPIs, not LPIs. A MAPTI refused for its INTID writes no
table entry, removes no cached entry and sends no message. This INTID check
holds from release 1.3, and releases 1.2 and earlier accept any INTID in
MAPTI. A missing DTE, an EventID out of range, a missing ITE and an
unmapped collection fail with UNMAPPED_DEVICE, EVENT_RANGE, UNMAPPED_EVENT and
UNMAPPED_COLLECTION. An AXI error response on a table access fails the command
with TABLE_ACCESS, and the command may then have written part of its entries.
An opcode that is not in the table fails with UNKNOWN_COMMAND. A command whose
read from the ring returned an AXI error is not executed, is recorded as
COMMAND_FETCH with OPCODE, DeviceID and EventID recorded as 0, and CREADR
advances past it. It counts in CNT_COMMANDS like every other command.

The COMMAND_OPERAND checks need no table and are made first. The other checks
of a command are made in the order UNMAPPED_DEVICE, EVENT_RANGE,
UNMAPPED_EVENT, UNMAPPED_COLLECTION, and the first that fails is recorded. A
MAPTI with an INTID below 8192 therefore fails with COMMAND_OPERAND even when
its DTE is not valid or its EventID is out of range. For
MOVI the old collection is checked before the new one. A DTE in memory with a
SIZE above 15 accepts every EventID. MAPD checks SIZE whatever V is, and writes
V, SIZE and ITT as given. DISCARD writes the whole ITE as 0. When a table write
of MAPD, MAPTI, MOVI or DISCARD gets an AXI error response, the cache entries
are still removed (the write may have reached memory), no message is sent, and
the command fails with TABLE_ACCESS. MOVI completes once its set-pending
message has been formed, which may still wait at the port, without waiting for that acknowledgment. MOVALL with
TARGET equal to TARGET2 completes at once.

8 APB registers
===============

8.1 Register map
----------------

Registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` and
``apb_pprot`` are ignored. A write changes only the bytes whose strobe is 1.
A read or write at an address not listed completes with ``apb_pslverr`` = 1,
reads 0 and changes nothing. Writes to read-only registers are ignored without
an error. Every register resets to 0 on a core reset, except TYPER and CTLR.QUIESCENT,
which reads 1 once the core is idle.

======== ============ ====== ===================================================================
Offset   Name         Access Fields
======== ============ ====== ===================================================================
0x0000   CTLR         RW     [0] ENABLED; [31] QUIESCENT (read only): no command is being read,
                             buffered or executed
0x0008   TYPER        RO     [7:0] TRACKER_ENTRIES; [15:8] DeviceID bits (20); [23:16] EventID
                             bits (16); [31:24] ICID bits (8)
0x0010   CBASER_LO    RW     [31:12] CMD_BASE bits 31:12; [7:0] SIZE (ring of (SIZE+1) x 128 commands)
0x0014   CBASER_HI    RW     [15:0] CMD_BASE bits 47:32
0x0018   CWRITER      RW     [19:5] offset of the next command slot that software will fill
0x001C   CREADR       RO     [19:5] offset of the next command to execute
0x0020   DTBASER_LO   RW     [31:12] DT_BASE bits 31:12
0x0024   DTBASER_HI   RW     [15:0] DT_BASE bits 47:32
0x0030   CNT_RECEIVED RO     MSI requests taken
0x0034   CNT_XLATED   RO     set-pending messages formed for MSI requests
0x0038   CNT_DROPPED  RO     MSI requests dropped
0x003C   CNT_COMMANDS RO     commands completed, including failed ones
0x0040   ERR_STATUS   W1C    [0] VALID; [1] OVERFLOW; [2] COMMAND (read only); [7:4] CODE (read
                             only); [15:8] OPCODE (read only)
0x0044   ERR_DEVICE   RO     [19:0] DeviceID of the recorded error
0x0048   ERR_EVENT    RO     [15:0] EventID of the recorded error
======== ============ ====== ===================================================================

CBASER_LO, CBASER_HI, DTBASER_LO and DTBASER_HI ignore writes while ENABLED is
1. A write to CBASER_LO or CBASER_HI sets CREADR to 0, whatever its strobes;
a command that is still completing after ENABLED was cleared then does not
advance CREADR. A write to CWRITER with
an offset at or beyond the ring size is ignored, and if SIZE is reduced below
CWRITER the queue reads as empty and CWRITER keeps its value. Counters are 32 bits and wrap, and may show
an event one cycle after it. Bits outside the listed fields read 0 and ignore
writes. A request taken before a DTBASER write completes may be walked with the
old or the new base.

8.2 Error record
----------------

The error record holds the first error since it was cleared.

========= ======================== ===================================================
Code      Name                     Cause
========= ======================== ===================================================
1         PARITY                   MSI parity error
2         UNMAPPED_DEVICE          DTE not valid
3         EVENT_RANGE              EventID at or above the ITT size
4         UNMAPPED_EVENT           ITE not valid
5         UNMAPPED_COLLECTION      collection not mapped
6         TABLE_ACCESS             AXI error response on a DTE or ITE access
7         COMMAND_FETCH            AXI error response on a command read
8         UNKNOWN_COMMAND          opcode not defined
9         COMMAND_OPERAND          operand out of range (MAPD SIZE, MAPTI INTID)
========= ======================== ===================================================

When an error occurs with VALID at 0, VALID is set and CODE, COMMAND, OPCODE,
ERR_DEVICE and ERR_EVENT record it. For an MSI, COMMAND and OPCODE are 0 and
the request's DeviceID and EventID are recorded. For a command, COMMAND is 1,
and its opcode and its DeviceID and EventID fields (as in section 7.2, whether
or not the command uses them) are recorded. A MAPTI refused for its INTID
therefore records CODE 9, COMMAND 1, OPCODE 0x0A and its DeviceID and
EventID. An error that occurs while VALID
is 1 sets OVERFLOW and changes nothing else. When several errors occur in the
same cycle, one of them is recorded and OVERFLOW is set (which one is free).
Writing 1 to VALID clears VALID, and writing 1 to OVERFLOW clears OVERFLOW.
If an error occurs in the cycle in which software clears VALID, the error is
recorded.

8.3 Access timing and resets
----------------------------

A transfer crosses into the clk domain and back, and ``apb_pready`` rises
within 8 pclk cycles of the access phase while clk runs. Transfers complete in
order, one at a time.

While the core is in reset, and until its release has crossed into the pclk
domain (at most 4 pclk cycles after ``rst_n`` rises), every transfer completes
with ``apb_pslverr`` = 1, reads 0 and changes nothing. A transfer in progress
when a core reset begins completes either normally or with an error, and every
register then holds its reset value.

9 Contention
============

The table below gives the outcome wherever two requests can meet on one
resource.

============================================= ===============================================================
Meeting                                       Outcome
============================================= ===============================================================
two MSIs for one cache set                    each is looked up in turn; a fill writes nothing if its entry is
                                              already cached, so one device or translation never occupies two
                                              ways of a set
two MSIs for one device and event, both miss  one walk serves both; both are delivered, in either order
a command and an MSI on one table entry       section 7.3: the MSI sees the entry before or after the command
a command and a walk in progress              the walk is discarded and repeated after the command
two messages for one tag                      cannot happen (section 5.3)
acknowledgment and new message on one tag     the tag is reused only after its acknowledgment has been taken
command reads and table accesses on AXI       both can be outstanding; reads use ARID 0 for commands and 1
                                              for tables, and the responses may return in any order between IDs
replay buffer full                            new MSI requests wait (``msi_ready`` stays 0 while the pipeline
                                              cannot take them); requests already taken are never lost
tracker full                                  translation waits; nothing is lost
ERR_STATUS written by software and hardware   section 8.2
CREADR and a write to CBASER                  CBASER is written only while ENABLED is 0, when CREADR does not
                                              move
============================================= ===============================================================

10 AXI4 manager
===============

The block reads commands and reads and writes table entries. Command reads use
ARID 0, INCR bursts of 16-byte beats (ARSIZE 4) of one to eight commands, that
never cross the end of the ring or a 4 KB boundary. Table reads use ARID 1,
one 8-byte beat (ARSIZE 3, ARLEN 0, ARBURST INCR); the entry is in ``axi_rdata[63:0]`` when
``axi_araddr[3]`` is 0, else in ``axi_rdata[127:64]``. Table writes use AWID 1,
one 8-byte beat (AWSIZE 3, AWLEN 0, AWBURST INCR, WLAST 1) with WSTRB 0x00FF or
0xFF00 by ``axi_awaddr[3]``, and the entry in both halves of
``axi_wdata``. WVALID may come before, with or after AWVALID. At most one table
access is outstanding. RRESP or BRESP of SLVERR or DECERR is an error; OKAY and
EXOKAY are success. ``axi_rready`` and ``axi_bready`` are 1 whenever the core is
out of reset. A response with an ID that the block did not issue is ignored.

11 Scan
=======

In shift mode (``scan_mode`` and ``scan_en`` at 1) the scan flip-flops form 16
chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold clk
flip-flops and chain 15 holds pclk flip-flops. The reset synchronizers are not
scanned and hold their resets released while ``scan_mode`` is 1. In functional
mode both inputs must be 0, and ``scan_out`` is not defined.
