==========================================================
ITS command processor: design review
==========================================================

1 Scope
=======

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a failing case, and the plan was changed. The
table gives the failing case, its severity, the fix, and the test or run that
covers it. Findings R1 to R12 come from the first review, C1 to C5 from a second
reading of the plan, and M rows from the Murphi models.

2 Findings
==========

The findings and their coverage are listed below.

===== ======== ============================================== ============================================ ==========================================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ==========================================
R1    critical Two back-to-back hits read the same busy       S3 picks the lowest free entry from the live tracker assertion (no allocation of a busy
               vector and get the same tag, so an early       busy flops and marks it in the same cycle    entry); tag check in every bench run;
               acknowledgment ends a drain too soon                                                        pipeline model
R2    critical A second miss to a device already filled is    The head is walked only after a lookup since xlate assertion (no tag in two valid ways);
               walked again and fills the other way, so a     the last fill; a fill writes nothing if the  bench run misses; pipeline model
               later update leaves a stale copy               tag is present
R3    critical A miss with no valid entry replays forever     Every walk ends in a fill, fault or discard; bench run errors (32 unmapped requests,
               and closes S0 for every device                 a fault drops the request and records it     msi_ready recovers)
R4    major    The drained flag still shows the previous      A valid bit travels with the flag, cleared   bench run sync_move (back-to-back SYNCs);
               target for two cycles, so a SYNC or MOVI ends  on each load, set three cycles after the     message model
               early                                          later of the load and S3 empty
R5    major    64 entries gave 98.5% of the rate and 5        Output queue head is the port register,      bench run workload (throughput and
               cycles of latency                              pick in S3: 63-cycle turnaround              latency goals)
R6    critical Valid bits in the SRAMs survive a core reset   Valid bits are flops cleared by reset and    bench run core_reset (MSI in the first
               and a lookup reads stale or unknown words      invalidate-all; own read-before-write models cycle after reset misses); four-state
                                                                                                           reset simulation (make reset-x)
R7    major    Responses to traffic from before a core reset  AXI subordinate resets with rst_n; 256-cycle bench run core_reset
               land on new transfers                          window after reset
R8    major    The replay room check admits one request too   Admit only while free slots outnumber the    xlate assertion (no write to a full
               many                                           new requests in S0 to S2                     buffer); bench run misses
R9    critical The north macro row did not fit the core       Backs of pairs abut, pin channels 14 um,     floorplan check in CI; sign-off placement
                                                              row 165 um
R10   critical A registered ready input halves the rate or    Each ready input pops a two-entry output     bench run backpressure; workload rate
               loses messages                                 queue at the edge and nothing else
R11   major    The reset ports had no bound                   set_max_delay to the synchronizers with the  sign-off early run in CI (constrained,
                                                              hold check removed, with reasons             exceptions)
R12   major    The APB budget matched no port                 Every APB port carries the apb\_ prefix      sign-off early run in CI (sdc)
C1    critical Invalidate-all cleared the collection valid    Invalidate-all clears only the cache valid   bench run commands (INVALL keeps
               bits, which have no copy in memory, so every   bits; collection bits change only on MAPC    collections); message model
               later MSI was lost until each MAPC was redone  and core reset
C2    major    Move set pending at the new target for an      Clear-pending returns the old pending bit;   bench run sync_move (MOVI of a serviced
               interrupt that was not pending, and move-all   set-pending follows only if it was set;      interrupt); message model
               could not name what to move                    move-all is one message to the old target
C3    critical A walk in progress filled a translation that   Table-changing commands mark a walk in       bench run commands (slow ITE read
               INV had just removed, so later MSIs used the   progress stale; a stale walk neither fills   overtaken by INV); message model
               old mapping                                    nor faults and is walked again
C4    critical After MAPD remapped a device, its old          Every MAPD clears all translation-cache      bench run commands (remap to an ITT
               translations still hit, because the tag does   valid bits as well as the device's own       where the event is invalid)
               not name the ITT                               cache set
C5    major    An acknowledgment later than the 256-cycle     A 4-bit epoch travels in each message and    bench run core_reset (acknowledgments
               window released a tag reused after a core      acknowledgment; it is cleared at power-on    after 400 cycles); message model
               reset                                          and advanced by each core reset
M1    critical The replay head was injected again while a     An in-flight bit is set at injection and     pipeline model; xlate assertion (head
               copy was in flight, so one miss popped two     cleared when the copy is decided in S2; the  never looked up and in flight at once);
               entries: a request lost, a hit sent twice      head is injected only while it is clear      bench run misses
M2    major    The looked-up flag survived a pop, so the next The flag belongs to the head entry: it       both models (fault run head_flag); bench
               head was walked although a fill covered it     clears at every pop as well as every fill    run misses (replay D0, D1, D0: one walk
                                                                                                           serves both D0); own mutant
                                                                                                           head_flag_kept
M3    major    A SYNC that loaded its compare register on the The compare register is loaded no earlier    pipeline model (fault run early_load);
               edge that raised quiesce saw a valid drained   than the first cycle with quiesce            bench run sync_move (an MSI to the SYNC's
               flag while a hit was still in S3               registered; three cycles are then the        target from 6 cycles before to 7 after the
                                                              minimum                                      start); not observable at the ports to
                                                                                                           the cycle, so no bench fault is caught
M4    major    Read as a stall of S1 to S3, the quiesce       Quiesce stops admission at S0 only, and S1   pipeline model (fault run quiesce_stall)
               request deadlocks the pipeline                 to S3 advance until the pipeline is empty
M5    major    A command that changed the tables while a walk The executor reads and writes the tables     message model (fault run walk_order);
               was still in progress let that walk fill the   only after the walk in progress has ended;   bench run commands (MAPD to a new ITT
               old entry                                      the stale mark is a second guard             during a 300-cycle DTE read; a walk
                                                                                                           overtaken by each table command)
M6    minor    With a 4-bit epoch, an acknowledgment that     Stated in the specification: a message must  message model (fault run epoch_wrap)
               waits through 16 core resets reads as current  be answered within 16 core resets
M7    minor    A drain after a core reset ignores messages    Stated in the specification: a drain covers  message model (fault run reset_drain);
               sent before it, because the tracker was        only messages sent since the last core reset bench run core_reset
               cleared
===== ======== ============================================== ============================================ ==========================================
