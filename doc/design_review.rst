==========================================================
ITS command processor: design review
==========================================================

1 Scope
=======

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a failing case, and the plan was changed. The
table gives the failing case, its severity, the fix, and the test or run that
covers it. Findings R1 to R12 come from the first review, C1 to C5 from a second
reading of the plan, and M rows from the Murphi models. Findings S1 to S4 come
from the review of the 1.1 GHz speed grade (section 3), V1 to V10 from
the review of the plan as changed for it (section 4), T1 to T5 from the
review of the sign-off of one layout at both grades (section 5), U1 to
U5 from the review of the tall derivative (section 6), and W1 to W7 from
the review of the port resets, the held APB response and the trunk check
(section 7).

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

3 Review of the 1.1 GHz speed grade
===================================

Release 2.0 runs clk at 0.909 ns and holds the block's static drop to 1.5%
per rail. Before design work on it, its limits were reviewed against the
plan and the runs of release 1.3, hunting faults in the budgets and at mode
changes. Each finding below was shown with a failing case, and the plan and
the limits were changed. The grade changed no architecture, but it changed
the plan's budgets, outline, power grid and spares, so the changed plan had
a review of its own (section 4).

===== ======== ============================================== ============================================ ==========================================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ==========================================
S1    major    The spares' reach bounds (45 and 80 um) rest   Reach derived again from release 2.0's own   spare check of the routed design at the
               on 200 and 302 ps of slack at 1.111 ns; at     routed slack: SLVT spares, a cluster on      new bounds (42 and 43 um, after V4 and
               0.909 ns both fall by 202 ps, leaving no wire  every lattice site, bounds 42 and 43 um,     V5) in release run whole11; derivation
               for a fix, while the spare check, which        fix capacity stated and reported by the      in plan section 13.3 with the slack of
               measures distance only, still passes           spare check                                  whole10 and of run s3
S2    major    The chip grid keeps 1.5% of the 3% and the     Locked drop limit of 1.5% per rail, the      sign-off ir check in release run whole10
               block dropped 1.49%; at 1.1 GHz the power      block's share; core M5 at 5.4 um and the
               scales by 1.22, the block drops about 1.8%,    replay buffer's M5 at 1.35 um
               and the two add to about 3.3%
S3    major    Synthesis that upsizes for 0.909 ns fails the  Outline fixed at release 1.3's; speed from   floorplan check in CI (holds die, core
               53 +/- 0.5% window beyond about 4,394 um2 of   threshold choice in the same footprints,     and window, refuses a taller die);
               cells, and a larger outline breaks the die     placement and repair, not upsizing           sign-off die_area_um2 goal
               goal of 20,915 um2 and the unchanged LEF
S4    minor    A target listed under the three-attempt rule   Two outcomes only: signed off with nothing   verdict line of release run whole10 in
               leaves the verdict open, and the release bars  pending, or not signed off with the item     its record
               allow nothing open, so a pass with listed      pending and the README saying so
               items cannot occur
===== ======== ============================================== ============================================ ==========================================

4 Review of the plan changed for 1.1 GHz
========================================

The plan as changed for release 2.0 was reviewed by one reader who had no
part in it and was given only the requirements and the plan. The reader
recomputed the changed budgets and derivations and reported the faults
below, each with its failing case. None breaks a limit of the
specification; most concern what the spare cells can still do at 0.909 ns.
Where no change of the layout followed, the reason is given.

===== ======== ============================================== ============================================ ==========================================
ID    Severity Failing case                                   Fix, or the reason for none                  Covered by
===== ======== ============================================== ============================================ ==========================================
V1    major    A qualifying term on a ready needs about 50 ps The plan states that a fix on a path from an sign-off's slack lines of run whole10;
               with no wire, and the input ports keep 43.8 to input port needs a change of the base layers plan section 13.3
               44.8 ps; section 7.2 did not count the hold    in release 2.0; 7.2 now names both losses.
               buffers behind the ports or the registers'     No reserve was made: the budgets and the
               clock offset                                   least input delay of 0 are the
                                                              specification's, and the port registers lie
                                                              within 12.5 ps of the mean already
V2    major    A 20-bit compare has six gate levels, about    A compare's result is always registered in a plan section 13.1; the flop of the mix
               141 ps with the margin, more than the slack of a spare flop, so it times as a new path of a  (one in each cluster)
               the paths it would join                        whole cycle
V3    major    The plan claimed two fixes anywhere in the     The claim is replaced by measured shares:    own spare check, which reports the
               core, but near the edges only three clusters   the spare check counts the spares within the shares and the registers that lack two
               lie within reach, and two added states need    bound of every cell (99.3% of the core, all  fixes (run whole11); plan section 13.3
               six AO21 where four clusters hold four         but ten registers of the control units, for
                                                              two fixes). No clusters were added, since
                                                              that changes the base layers of the signed
                                                              release; the second AO21 can be built from
                                                              two NAND2 and an INV
V4    minor    The reach sum priced the wire out to the       The outbound wire costs 1.0 ps/um and the    own spare check at 42 and 43 um; plan
               cluster at the spare's drive, and its 5 ps     margin is 7 ps; the bounds are taken from    section 13.3
               margin is below the 6.6 ps by which the flow   release 2.0's own slack with that sum
               reads the ports better than sign-off
V5    minor    The macro-row bound used only the paths into   The macro row takes the lower of the paths   plan section 13.3
               the macros, while the translation logic there  into the macros and the translation logic
               kept 112.4 ps in run s3                        (163.4 ps on the release layout, 43 um)
V6    minor    Section 6 read as a macro derate of 1.19 at SS Section 6 now says that the macros carry 10% sign-off's sdc check of the derates (10%
               (5% + 10% + 4%), against 1.14 in section 7.1   in place of the 5%, as sign-off asks of      on instances with a typical view only)
                                                              typical-only instances: 1.14 at SS
V7    minor    The 179.39 x 119.59 um outline did not follow  Section 8.1 gives the rounding of the sizing run s0, floorplan report; plan section
               from the sizing rule as written                rule: the core height is rounded down to     8.1
                                                              row groups and the die height taken from its
                                                              width
V8    minor    The terms of the planned size summed to        The sum is stated; release 2.0's terms give  own cell check at 35,500 within 10%
               35,870, not 35,600                             35,477, and the check holds 35,500
V9    minor    The Liberty power per macro was given as 2.96  Corrected to 3.09 mW                         plan section 9
               mW; the plan's own figures give 3.09 mW
V10   minor    The reliability of the two-flop synchronizers  None: the kit's Liberty gives no figure for  open item in the README
               at the shorter period was not derived; each    the resolution of its flops, so the
               loses 202 ps of resolution time                reliability was not derived; a stage keeps
                                                              about 800 ps of a cycle to resolve
===== ======== ============================================== ============================================ ==========================================

5 Review of the two-grade sign-off
==================================

The sign-off of release 2.0's layout at the 900 MHz grade as well, with the
limits of that grade, was reviewed in one pass given the requirements, the
job, the limits and the project at release 2.0. The pass hunted faults in
the configuration, the views and the records. Its findings are below.

===== ======== ============================================== ============================================ ==========================================
ID    Severity Failing case                                   Fix, or the reason for none                  Covered by
===== ======== ============================================== ============================================ ==========================================
T1    major    A timing view's read-back compares port arcs,  Each grade's written SDC is held to that     SDC read-back of both grades in make
               insertion and minimum period, none of which    grade's locked periods: clk period, the      handoff-check (release run whole12), with
               depends on the period, so a 900 MHz view read  reset and crossing bounds and the scan       its refusal of the 1.1 GHz SDC under the
               against 1.1 GHz timing agrees on every arc;    budgets. The views of both grades are        900 MHz name; the comparison of the two
               the SDC read-back failed only on a read error  written and compared, and one set ships      sets of views
               or an unconstrained endpoint                   while they agree
T2    major    A release commit holds the previous release's  runs/releases.rst names for each release the release table of runs/releases.rst; plain
               runs/signoff.csv, so a plain make signoff of   records commit, whose runs/signoff.csv holds make signoff of release 2.1's records
               it compares against the older record and fails the release's own figures, and says that     commit
                                                              --record writes the record without comparing
                                                              it; the lock is checked in the working
                                                              checkout only
T3    minor    The GDS writer puts the time into the header,  DEF and routed netlist are compared with     make compare-release on the rebuild of
               so cmp against release 2.0's GDS always fails, cmp, the GDS by content (make                whole12 against release 2.0's files from
               and make signoff removes the files to compare  compare-release); release 2.0's files were   run whole11
               with                                           copied aside first
T4    minor    Each scan port has 40% of its clock's period,  The interface budgets are the same in ps;    SDC read-back of both grades (scan
               so 363.6 ps at 0.909 ns and 444.4 ps at 1.111  the scan budgets follow the period, and the  budgets, 32 ports each)
               ns; "every budget the same in ps" was false    integration notes list what differs
T5    minor    The CI bound allowed 22 minutes against the    CI stays within 20 minutes                   a clean-clone run of .ci/run, recorded in
               requirements' aim of 20                                                                     the README
===== ======== ============================================== ============================================ ==========================================

6 Review of the tall derivative
===============================

The derivative in a tall slot (plan, section 19) was reviewed in one pass
given the requirements, the plan, the locked limits and the project at
release 2.1. The pass hunted faults in ordinary operation, at limits and
mode changes, and against the budgets. Each finding below was checked
against sign-off's figures and the project's flow, and the limits and the
flow were changed.

===== ======== ============================================== ============================================ ==========================================
ID    Severity Failing case                                   Fix, or the reason for none                  Covered by
===== ======== ============================================== ============================================ ==========================================
U1    major    The derivative's limits differed from the 900  A locked goal holds the die's height over    sign-off's goals check of its_tall; make
               MHz grade's only in the title, with die area   width between 1.49 and 1.51, so a wide die   LAYOUT=its_tall check-floorplan, and
               at most 20,915 um2 as the only outline bound.  fails it. The floorplan check of the         check-floorplan-early in CI, each refusing
               Release 2.1's wide die (177.12 x 118.08 um,    derivative must refuse the main layout's     the main outline's placed DEF
               20,914 um2) meets it, and the floorplan check  placed DEF
               compares a DEF only with the settings that
               built it
U2    major    Synthesis records its constraints in its       The derivative has no synthesis of its own   make compare-release of the main layout
               checksum, so a derivative build that           and lays out the main netlist:               against release 2.1's files; the
               synthesizes at 1.111 ns into the main build    LAYOUT=its_tall calls the main layout's      equivalence proof of the derivative's
               rewrites its.v (29,060 cells at 1.111 ns       synthesis target, and signoff/its_tall.toml  routed netlist (make LAYOUT=its_tall
               against 28,208), and the main layout is no     reads build/its/synth/its.v. Its layout      equivalence-routed)
               longer release 2.1's bytes                     stages read the 900 MHz constraints
U3    minor    The lock fails on main until the project holds The locked its_tall.limits.toml was          signoff lock; make signoff
               a copy of the new limits. runs/signoff.csv has committed first, on its own (435b924). The   SIGNOFF_RECORD=--record, whose
               no its_tall rows, so a plain make signoff      release run records its_tall alone and       signoff-here passed --record only to
               fails its record check, and a --record run of  compares its and its_900 with release 2.1's  its_tall until the RTL repair of
               every configuration would rewrite its and      records without rewriting them               section 7 moved the main layout's
               its_900 and hide any drift of the main layout                                               figures; it now reaches all three
U4    minor    The grade list, the built grade and the SDC    The grade list, SDCs and limits file are set make LAYOUT=its_tall handoff-check, with
               read-back were fixed to the main layout's      per layout (flow/its_tall.mk: 900 MHz only,  its refusal of the main layout's 1.1 GHz
               grades (1.1 GHz and 900 MHz, built at 1.1      its_tall.limits.toml). The derivative's SDCs functional SDC given as
               GHz). For a layout built at 900 MHz alone the  are read back against its_tall.limits.toml,  its_tall_func_900.sdc
               read-back misses files or resolves the 1.1 GHz and the read-back must refuse the main
               SDC and limits, and passes a 1.1 GHz SDC       layout's 1.1 GHz functional SDC given as
               shipped under the derivative's name            its_tall_func_900.sdc
U5    minor    The last clean-clone CI run took 19 minutes 31 CI places the main layout as before and      run cidb1, a clean-clone run of .ci/run
               seconds against the 20 that the requirements   checks the derivative's floorplan, pins and  at db1da06: 21 minutes 28 seconds, the
               aim at. A second placement, equivalence proof  early sign-off on its floorplan database     function half 1,283 s and the layout half
               and early check add about five minutes to the  (make ci-tall). Its placement and proof stay 1,005 s; over the aim, and open
               layout half, which was never timed alone       in make signoff unless a clean-clone run
                                                              shows room. CI times its function and layout
                                                              halves separately
===== ======== ============================================== ============================================ ==========================================

7 Review of the port resets, the held response and the trunk check
===================================================================

The reset behaviour at the ports, the APB crossing across a core reset and
the project's clock-trunk check were reviewed against the specification
(sections 3.2 and 8.3) and the requirements. Each finding was shown with a
failing case before the change, and the design, the flow or the check was
changed.

===== ======== ============================================== ============================================ ==========================================
ID    Severity Failing case                                   Fix, or the reason for none                  Covered by
===== ======== ============================================== ============================================ ==========================================
W1    major    Ready and valid outputs stay 1 from the fall   The twelve flops behind msi_ready,           bench runs core_reset (readies and valids
               of a reset until the next clock edge, and      redist_ack_ready, redist_msg_valid,          0.01 ns after rst_n falls between edges)
               hold their power-up value until the first      axi_rready, axi_bready, the AR, AW and W     and apb_reset (PREADY after presetn falls
               edge: their flops took the synchronized reset  valid flags and apb_pready take their        in a cycle with PREADY at 1); both failed
               synchronously, so a transfer could be taken or domain's synchronized reset asynchronously   before the change (cycle 4218 and cycle
               offered while the logic behind it was in reset                                              6767, run pre1)
W2    major    A core reset in the last pclk cycle of a read  The held response has a clock gate of its    RTL assertion in its_regs (the held
               reloads the held response (data 0, error 1)    own, enabled only by the serve of a          response changes only in a cycle that
               through the access gate, whose enable held     request, so it never changes in reset        served a request), run by every bench
               !rst_n, while the pclk side takes it, so                                                    run; it failed before the change, at
               apb_prdata and apb_pslverr can tear or go                                                   power-up in every run and in core_reset
               metastable                                                                                  at 3,840 ns with power-up left out (run
                                                                                                           pre1)
W3    major    The trunk check took any metal below M5 that   Metal below M5 counts as pin access only     make check-trunk on both layouts, with
               touched a pin of its net as pin access, so a   when the whole shape lies inside the 0.3 um  its refusal of a copy that has 20 um of
               long M4 or M2 run that leaves a tree buffer's  reach box around one pin of its net          M4 from a tree buffer's input pin
               pin or crosses a sink passed
W4    minor    With that rule the tall layout has one trunk   The ECO stage routes every trunk net with    the ECO stage, which fails if such a net
               net with wire below M5: a 0.41 um M3 jumper    wire below M5 outside its pins' reach again  is left; make check-trunk
               from a clock gate to the buffer in the next    with M5 to M7 as its only wire layers
               row, 0.087 um beyond the reach of either pin
W5    minor    Timing repair put a CKINVDCx20 on a scan link, The netlist walks take CKINVDC cells as      the chain rules of the scan view (make
               and the chain rules, the scan view and its     inverters, as the clock-tree walk does       handoff) and make scan-shift-routed on
               read-back, which knew INV and BUF cells only,                                               both layouts
               saw chain 0 stop after 466 flip-flops
W6    minor    On the new netlist the tall layout overflowed  The stack stands 20.52 um below the row;     the global-route stage, which stops on
               42 times at global route in the 15.12 um gap   below M6 that gap carries every wire from    any overflow (runs t8 to t11)
               between the stack and the row                  the channel to the east
W7    minor    The twelve flops with an asynchronous reset    None: the kit's scan flops have no           listed as open in the README; make
               are on no scan chain, so their D and Q logic   asynchronous reset, and a scan flop with a   scan-shift-routed checks the 16 chains
               is tested only through the functional paths    gate on its output would drive the port from only
                                                              logic, not from a register
===== ======== ============================================== ============================================ ==========================================

