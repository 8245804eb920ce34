================================================
Releases: commits, rebuilds and sign-off figures
================================================

Releases 1.0 to 1.3 are layouts of the 900 MHz grade (clk 1.111 ns),
release 2.0 is the layout of the 1.1 GHz grade, and release 2.1 signs that
layout off at both grades. The tall-slot derivative its_tall has no release.

Release 2.1 is commit 26505eb, release 2.0's layout, byte for byte, signed
off at both speed grades of the block. ``make signoff`` from a clean clone
of 26505eb rebuilt the layout once and gave SIGNOFF PASS in both
configurations, its (1.1 GHz, clk 0.909 ns at SS) and its_900 (900 MHz
long-life grade, clk 1.111 ns at SS), with every own check passing (run
whole12, runs/grades.rst). The release bars passed for both on the same
rebuild (runs rel7 and rel8). The rebuild's final DEF and routed netlist
are the same bytes as release 2.0's (run whole11), and its GDS the same
content. Both grades hold the aging derate, a static drop within the
block's 1.5% per rail and every other limit of the specification. Nothing
is pending.

1 Release commits
=================

The table below gives, for each release, the commit that builds it, the
later commit that holds its records in runs/signoff.csv, and the runs that
signed it off.

======= =========== ======== ====================== ============================== ========================
Release Grade       Release  Records commit         What a clean clone's make      Sign-off runs
                    commit                          signoff builds
======= =========== ======== ====================== ============================== ========================
1.0     900 MHz     445fce1  445fce1 (its record    release 1.0                    whole4, rel1
                             equals whole3's)
1.1     900 MHz     a31862a  a71d2aa                release 1.1                    whole6, rel2
1.2     900 MHz     3b3b87f  89e64df                release 1.2                    whole8, rel3
1.3     900 MHz     8e24279  5508ab0                release 1.2, then its metal    whole9, rel4, rel-eco1
                                                    fix (release 1.3)
2.0     1.1 GHz     d83a408  d518f0d                release 2.0                    whole11, rel6 (whole10
                                                                                   and rel5 at 77935d0)
2.1     1.1 GHz and 26505eb  424f345                release 2.0's layout, signed   whole12, rel7, rel8
        900 MHz                                     off in both configurations
3.0     1.1 GHz and 4c0bdc3  the commit after it    both outlines: release 2.1's   whole14; release bars
        900 MHz;                                    layout, signed off in both     of its_tall (rel9); those
        its_tall                                    configurations, and the tall   of its and its_900 not
        900 MHz                                     derivative its_tall            yet run
======= =========== ======== ====================== ============================== ========================

Commit 9f334ec, after release 3.0, repairs the ports' reset behaviour and
the held APB response and relays both outlines; run whole15 signed it off
in all three configurations (runs/repair1.rst), and its records are at
commit bfef18c. It is not a release: its release bars were not run.

runs/runs.rst names the record of every run. runs/speed1.rst holds
the speed grade's runs, runs/whole10.rst release 2.0's release run and
runs/grades.rst release 2.1's, at both grades, and runs/tall.rst the
tall derivative's floorplans and release 3.0's release run.

2 Rebuilding a release
======================

Each release builds from its own commit. In a clean clone of the release
commit, the command below rebuilds the release and signs it off, and then
writes the record rather than comparing it:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

A release commit holds the previous release's runs/signoff.csv, because
its records land in a later commit. A plain ``make signoff`` there compares
the figures with the older record, or for release 2.1's its_900 with none,
and fails wherever they differ. The records commit holds the release's own
figures, and a plain ``make signoff`` in a clean clone of it compares them.
Release 1.3 is a metal-only fix of release 1.2, and ``make signoff`` at its
commit rebuilds release 1.2 and then the fix.

The release runs used ``--record``, and their release bars compared each
record with the figures that the run had just written, which the records
commit holds. A plain ``make signoff`` (without ``--record``) in a clean
clone of release 2.1's records commit 424f345 gave SIGNOFF PASS in both
configurations, 28 checks each with the record check 17 of 17, and every
own check passed (run whole13, 106 minutes, runs/grades.rst section 10).
It was not run at the records commits of releases 1.0 to 2.0.

The lock is checked in the working checkout of main (``signoff lock``:
LOCK PASS). It is not applicable in the clone of ``make signoff``. Commits
before 26505eb lack signoff/its_900.limits.toml, so ``signoff lock`` fails
in a checkout of them.

3 Targets and results of release 2.1
====================================

Every figure in the table below comes from run whole12, the clean rebuild
of commit 26505eb signed off in both configurations, unless its row names
another run. A row with one figure holds for both grades, because they
share the layout. Figures marked as estimates rest on the typical-only
SRAM views.

=================================== ======================== ========================== ========================== ============
Target                              Limit                    1.1 GHz (its)              900 MHz (its_900)          Checked by
=================================== ======================== ========================== ========================== ============
clk period at SS                    0.909 ns / 1.111 ns      0.909 ns                   1.111 ns                   sign-off
SS setup, routed, with aging (func) WNS at least 0           +43.8 ps (TT +114.0, FF    +245.8 ps (TT +316.0, FF   sign-off
                                                             +145.4)                    +347.4)
setup in shift mode (SS)            at least 0               +5,711.0 ps (TT +5,788.4,  the same                   sign-off
                                                             FF +5,827.2)
hold, routed (func and shift)       at least 0               FF +7.8 ps (SS +18.8, TT   the same                   sign-off
                                                             +13.0)
clk insertion delay at SS           at most 350 ps           236.7 ps                                              own check
clk skew at SS, macros included     at most 80 ps            46.9 ps                                               own check
port skew at SS                     at most 5% of the period 12.5 ps of 45.5            12.5 ps of 55.6            sign-off
clock slew                          at most 60 ps at SS      no clock pin over 60 ps at                            sign-off
                                                             SS (sign-off's slew
                                                             check), worst 33.3 ps at
                                                             TT (sign-off's clock
                                                             check)
data slew at SS                     at most 100 ps           84.7 ps                                               sign-off
clock trunk below M5                none                     none (clk M5/M6/M7:                                   own check
                                                             653/1,835/987 um)
router and DRC violations           0                        0                                                     sign-off
static IR drop                      at most 1.5% per rail,   1.27% VDD, 1.01% VSS       1.04% VDD, 0.83% VSS       sign-off
                                    with the grade's macro   (estimate)                 (estimate)
                                    power
power at the workload, TT           recorded                 45.16 mW, 40.29 mW of it   37.18 mW, 33.15 mW in the  sign-off
                                                             in the macros (estimate)   macros (estimate)
hit throughput                      100 per 100 cycles,      100                        100                        sign-off
                                    acknowledgments at 60                                                          (bench)
                                    cycles
hit latency, request to message     at most 5 cycles         4                          4                          sign-off
                                                                                                                   (bench)
lines and branches covered          90%                      98.2%, 96.7%               97.9%, 96.7%               sign-off
mutants caught                      85% of all, 70% of       93.3% (28 of 30), 100% (20 the same                   sign-off
                                    control                  of 20)
written SDCs                        agree with the grade's   its_func_1100.sdc,         its_func_900.sdc,          own check
                                    locked clk period, reset its_shift_1100.sdc agree   its_shift_900.sdc agree,
                                    and crossing bounds, 32                             the 1.1 GHz SDC under the
                                    scan budgets                                        900 MHz name refused
timing views of the two grades      equal, or one set per    one set: equal, the FF                                own check
                                    grade                    minimum period within
                                                             0.00012 ps
die area                            at most 20,915 um2       20,914 um2 (177.12 x                                  sign-off
                                                             118.08 um, release 1.3's                              (goal), own
                                                             outline)                                              check
utilization at the floorplan        53% +/- 0.5%             52.65%                                                own check
outline, pins and pin order         release 1.3's            LEF byte-identical to                                 cmp, own
                                                             release 1.3's, pin order                              check
                                                             unchanged
placed standard cells               planned about 35,600,    35,578                                                own check
                                    within 10%
cells                               at most 80,000           35,578 placed, 28,208                                 sign-off
                                                             synthesized
hold buffers                        at most 1,500            1,157                                                 make
                                                                                                                   hold-buffers
hold buffers on scan links          at most 300              67                                                    make
                                                                                                                   hold-buffers
SLVT share                          at most 32%              11.4%, costing 0.268 mW of                            own check
                                                             0.744 mW cell leakage at
                                                             SS
spare cells                         the count and mix of     51 SLVT clusters of 17                                own check
                                    plan section 13          gates, 1 flop and 1 tie
                                                             cell: 969 cells
nearest spare of each type          distance at most 42 um   22.0 um (19.6 um)                                     own check
                                    (43 um in the north
                                    macro row), from release
                                    2.0's slack (plan
                                    section 13.3)
spares of two fixes in reach        cells with the spares of 99.3% of the core, 83.6%                              own check
                                    two fixes within that    of the macro row, all but
                                    distance, reported (plan 10 of the 3,196 registers
                                    section 13.3)            of the control units
scan chains                         16 (15 clk, 1 pclk)      16, flushed in simulation,                            own check
                                                             order handed over, no
                                                             spare on a chain
routed netlist, scan_en at 0        equivalent to the RTL    equivalent                                            sign-off,
                                                                                                                   own check
timing views read back              SS and FF of both modes, within 1.9 ps of flat                                 own check
                                    within 3 ps              timing
hand-off views read back            every view               LEF, timing views of both                             own check
                                                             modes, four SDCs, scan
                                                             chains and spare list
                                                             agree
=================================== ======================== ========================== ========================== ============

The checks of the layout itself (floorplan, spares, clock insertion and
skew, trunk, cells, hold buffers, scan, reset and equivalence) ran once for
both grades, and their figures equal those of release 2.0's run whole11.
The checks whose figures follow the period ran for each grade: sign-off in
each configuration, the read-back of each grade's SDCs and the comparison
of the two grades' timing views.

4 Release 2.0's layout at 900 MHz against release 1.3
=====================================================

Release 1.3 (run whole9) is the last layout of the 900 MHz grade. The
table below gives it beside release 2.0's layout signed off at the same
grade (run whole12, its_900). runs/grades.rst has both grades' worst paths
and this table in full, and runs/whole10.rst compares release 2.0 at
1.1 GHz with release 1.3.

=========================== ============================ ==============================
Figure at 900 MHz           Release 1.3 (whole9)         Release 2.1 (whole12)
=========================== ============================ ==============================
setup, func, SS / TT / FF   +171.9 / +266.3 / +309.7 ps  +245.8 / +316.0 / +347.4 ps
hold, FF / SS / TT          +6.0 / +20.5 / +11.8 ps      +7.8 / +18.8 / +13.0 ps
power at the workload, TT   37.07 mW                     37.18 mW
static drop VDD / VSS       1.49 / 1.00% (limit 3%)      1.04 / 0.83% (limit 1.5%)
placed cells, SLVT share    35,050, 0.6%                 35,578, 11.4%
hold buffers (scan links)   880 (48)                     1,157 (67)
spares, largest distance    30 LVT clusters, 36.6 um     51 SLVT clusters, 22.0 um
die, LEF, pin order         177.12 x 118.08 um           unchanged, LEF byte-identical
=========================== ============================ ==============================

5 Open items of release 2.1
===========================

None of the items below stands in the pending list.

- The tall-slot derivative its_tall is in progress, not signed off, and
  has no run yet.
- The input ports keep the least setup slack at 1.1 GHz, +43.8 ps at SS,
  against the 150 ps that the repair aims at. Their registers are clocked
  up to 45 ps before the mean arrival that the port budgets count from, and
  hold buffers stand behind the ports (plan section 17.1). No useful skew on
  the port registers was tried. A metal-only fix on such a path must be
  smaller than the three gates of the reach derivation.
- The spares do not give two fixes everywhere. 0.7% of the core's cells,
  16.4% of the macro row's (the ends of its pin channels) and ten registers
  at the west edge (nine read-response bits of the register file and one
  ITT bit of the executor) have fewer than four clusters within reach. A
  fix on a path from an input port needs a change of the base layers. The
  review of the changed plan found both (doc/design_review.rst, V1 and
  V3). Adding clusters was left for the next full-layer release.
- The reliability of the two-flop synchronizers was not derived at the
  shorter period, which takes 202 ps from each stage's resolution time,
  because the kit gives no resolution figure for its flops.
- The SLVT share rose from 0.6% to 11.4%, which costs 0.268 mW of leakage
  at SS, and the power at the workload rose from 37.07 to 45.16 mW at TT,
  mostly in the macros' scaled power.
- The hold buffers rose from 880 to 1,157, most of them behind input ports
  and at macro inputs. The kit's delay cells, which the flow's cell list
  bars, were not tried.
- The shift-mode timing views carry the same arcs as the functional views,
  because a timing model keeps no case value, period or budget, so the
  shift mode reaches a chip top only through the shift constraints. For
  the same reason one set of views serves both grades, and only the written
  constraints tell the grades apart. The read-back refuses a functional
  view in place of a shift view by its library name alone
  (doc/integration.rst, section 9).
- Two of sign-off's 30 mutants survive, both invisible under the
  specification: a command bit that every command ignores, and a re-read
  of the collection macro during a stall, which returns the word it already
  shows (runs/whole4.rst).
- The testbench reaches the review's model case M3 (a SYNC in the cycle an
  MSI enters the pipeline) only to within an APB access, because a
  command's start is not visible at the ports to the cycle. Two tests (a
  core reset as a walk faults, a fill under INV's quiesce) each rest on a
  one-cycle window found by a sweep, and stop reaching it if pipeline
  depths change.
- An ITE that software writes into memory with an INTID below 8192 is
  still translated, and MOVI and DISCARD act on it. The specification does
  not rule on such an entry, and no test covers it. The directed test of a
  refused MAPTI checks that no message is sent, which a MAPTI never does.
  The hazard is covered by the MSIs that the test sends after each refusal.
- The timing views carry no path exception, so the reset inputs' bounds
  and any budget reference pin stay in each grade's functional constraints
  (its_func_1100.sdc, its_func_900.sdc, doc/integration.rst).
- The 900 MHz bench covers 3 fewer lines than the 1.1 GHz bench (97.9%
  against 98.2%). At 1.111 ns no walk is found stale as it starts, a case
  that the random runs reach at 0.909 ns only, because pclk stays at 10 ns
  and the interleaving changes (runs/grades.rst). No directed test was
  added.
- The spare clusters' tie nets hold 36 inputs each, which the repair
  reports and leaves (tools/README.rst).
- The SRAM views are typical only, so every timing and power figure of a
  path through a macro is an estimate, and the macros' GDS cells are empty.

6 Continuous integration and make targets
=========================================

``make ci`` runs sign-off's checks of the RTL and testbench with coverage
and mutants, the project's own mutants, the lock and design description of
the 900 MHz configuration with the check that the two design descriptions
differ only in the clk period, the flow through placement with the
equivalence proof of the placed netlist, sign-off's early checks, the
floorplan check and the spare check. The bench at the 900 MHz period runs
in ``make signoff``, not in CI. A run of .ci/run from a clean clone of
commit 4a5cca7 with an empty HOME passed in 19 minutes 31 seconds (run
ci4a5), against 17 minutes 31 seconds at release 2.0's commit bd87da4.
Most of it is sign-off's mutant check, whose single-threaded compile of the
mutated design took 17.4 minutes of it and needs 28 GB. The 900 MHz checks
add 20 seconds beside it.

The table below gives the main make targets and their times on eight
cores. Everything is built under build/, and ``make signoff
SIGNOFF_RECORD=--record`` also writes runs/signoff.csv.

======================= ==================================================== ========================
Target                  What it does                                         Time on 8 cores
======================= ==================================================== ========================
make bench              the testbench's twelve runs on the RTL, at the clk   5 minutes on 4 threads,
                        period of design.json                                mostly the build
make final              synthesis and layout to the routed database, DEF and 5 minutes
                        netlist
make handoff            synthesis, layout to GDS and every hand-off view,    10 minutes
                        into build/its/handoff/
make handoff-check      reads every view back against the routed layout,     2 minutes after handoff
                        holds each grade's SDCs to its locked periods and
                        compares the two grades' timing views
make checks             the own clock, trunk and cell checks, the cell check 2 minutes after handoff
                        with the leakage of the SLVT cells
make check-spares       the spare clusters of the placed design against the  20 seconds after place
                        plan, with two bad copies
make signoff            clones the committed design, rebuilds it, signs it   52 minutes (whole12)
                        off in both grades' configurations and runs the own
                        checks. A metal-only fix in eco/ is then built and
                        signed off on it.
make compare-release    with RELEASE_FILES=DIR, compares the built DEF and   1 minute after gds
                        netlist with a release's by cmp, and the GDS by
                        content
make check-grades       the 900 MHz design description against the 1.1 GHz   20 seconds
                        one, with two bad copies, and sign-off's lock and
                        design checks of its_900
make eco                with the other eco- targets, a metal-only fix on the
                        routed database, as for release 1.3 (plan section
                        16). They stop while eco/ holds no fix.
make unit-sizes         synthesized cells of each unit, for the size plan    1 minute
make hold-buffers       the routed design's hold buffers by the pins they    1 minute after handoff
                        reach
make hold-causes        scan links, estimated and extracted slack of every   6 minutes after handoff
                        endpoint, and placement repair buffers, summed up
make equivalence-routed proves the routed netlist equal to the RTL with      2 minutes after handoff
                        scan_en at 0
make model              the Murphi protocol models (model/README.rst),       5 minutes
                        outside CI, with Debian's rumur package
======================= ==================================================== ========================
