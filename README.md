# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in a ring in memory. It
is one flat block (`its`) on ASAP7 with nine SRAM macros, laid out for
1.1 GHz at SS with the long-life aging derate and signed off at both speed
grades of the die, 1.1 GHz and the 900 MHz long-life grade. It is handed to
chip integration as GDS, SS and FF timing views, each grade's constraints,
pin order and a clock-trunk report.

<img src="doc/figures/its_routed.png" alt="routed design" width="480">

Status: release 2.1 is commit 26505eb: release 2.0's layout, byte for
byte, signed off at both speed grades of the block. `make signoff` from a
clean clone of 26505eb rebuilt the layout once and gave SIGNOFF PASS in
both configurations, `its` (1.1 GHz, clk 0.909 ns at SS) and `its_900`
(900 MHz long-life grade, clk 1.111 ns at SS), with every own check
passing (run whole12, `runs/grades.rst`); the release bars passed for both
on the same rebuild (runs rel7 and rel8). The rebuild's final DEF and
routed netlist are the same bytes as release 2.0's (run whole11), and its
GDS the same content. Both grades hold the aging derate, a static drop
within the block's 1.5% per rail and every other limit of the
specification. Nothing is pending.

Releases 1.0 to 1.3 are layouts of the 900 MHz grade (clk 1.111 ns),
release 2.0 is the layout of the 1.1 GHz grade, and release 2.1 signs that
layout off at both grades. Each release builds from its own commit: `make
signoff SIGNOFF_RECORD=--record` in a clean clone of the release commit
rebuilds it and signs it off, and then writes the record rather than
comparing it. A release commit holds the previous release's
`runs/signoff.csv`, because its records land in a later commit, so a plain
`make signoff` there compares the figures with the older record, or for
release 2.1's `its_900` with none, and fails wherever they differ. The
records commit holds the release's own figures; a plain `make signoff` in
a clean clone of it compares them. Release 1.3 is a metal-only fix of
release 1.2, and `make signoff` at its commit rebuilds release 1.2 and then
the fix.

| Release | Grade | Release commit | Records commit | What a clean clone's `make signoff` builds | Sign-off runs |
|---|---|---|---|---|---|
| 1.0 | 900 MHz | 445fce1 | 445fce1 (its record equals whole3's) | release 1.0 | whole4, rel1 |
| 1.1 | 900 MHz | a31862a | a71d2aa | release 1.1 | whole6, rel2 |
| 1.2 | 900 MHz | 3b3b87f | 89e64df | release 1.2 | whole8, rel3 |
| 1.3 | 900 MHz | 8e24279 | 5508ab0 | release 1.2, then its metal fix (release 1.3) | whole9, rel4, rel-eco1 |
| 2.0 | 1.1 GHz | d83a408 | d518f0d | release 2.0 | whole11, rel6 (whole10 and rel5 at 77935d0) |
| 2.1 | 1.1 GHz and 900 MHz | 26505eb | 424f345 | release 2.0's layout, signed off in both configurations | whole12, rel7, rel8 |

The release runs used `--record`, and their release bars compared each
record with the figures that the run had just written, which the records
commit holds. A plain `make signoff` (without `--record`) in a clean
clone of release 2.1's records commit 424f345 gave SIGNOFF PASS in both
configurations, 28 checks each with the record check 17 of 17, and every
own check passed (run whole13, 106 minutes; `runs/grades.rst`, section 10).
It was not run at the records commits of releases 1.0 to 2.0. The lock is
checked in the working checkout of main (`signoff lock`: LOCK PASS); it is
not applicable in `make signoff`'s clone. Commits before 26505eb lack `signoff/its_900.limits.toml`, so
`signoff lock` fails in a checkout of them.

## Targets and results

Every figure comes from run whole12, the clean rebuild of commit 26505eb
signed off in both configurations, unless its row names another run. A
row with one figure holds for both grades, because they share the layout.
Figures marked as estimates rest on the typical-only SRAM views.

| Target | Limit | 1.1 GHz (its) | 900 MHz (its_900) | Checked by |
|---|---|---|---|---|
| clk period at SS | 0.909 ns / 1.111 ns | 0.909 ns | 1.111 ns | sign-off |
| SS setup, routed, with aging (func) | WNS at least 0 | +43.8 ps (TT +114.0, FF +145.4) | +245.8 ps (TT +316.0, FF +347.4) | sign-off |
| setup in shift mode (SS) | at least 0 | +5,711.0 ps (TT +5,788.4, FF +5,827.2) | the same | sign-off |
| hold, routed (func and shift) | at least 0 | FF +7.8 ps (SS +18.8, TT +13.0) | the same | sign-off |
| clk insertion delay at SS | at most 350 ps | 236.7 ps | | own check |
| clk skew at SS, macros included | at most 80 ps | 46.9 ps | | own check |
| port skew at SS | at most 5% of the period | 12.5 ps of 45.5 | 12.5 ps of 55.6 | sign-off |
| clock slew | at most 60 ps at SS | no clock pin over 60 ps at SS (sign-off's slew check); worst 33.3 ps at TT (sign-off's clock check) | | sign-off |
| data slew at SS | at most 100 ps | 84.7 ps | | sign-off |
| clock trunk below M5 | none | none (clk M5/M6/M7: 653/1,835/987 um) | | own check |
| router and DRC violations | 0 | 0 | | sign-off |
| static IR drop, the grade's macro power | at most 1.5% per rail | 1.27% VDD, 1.01% VSS (estimate) | 1.04% VDD, 0.83% VSS (estimate) | sign-off |
| power at the workload, TT | recorded | 45.16 mW, 40.29 mW of it in the macros (estimate) | 37.18 mW, 33.15 mW in the macros (estimate) | sign-off |
| hit throughput (acknowledgments at 60 cycles) | 100 per 100 cycles | 100 | 100 | sign-off (bench) |
| hit latency, request to message | at most 5 cycles | 4 | 4 | sign-off (bench) |
| lines and branches covered | 90% | 98.2%, 96.7% | 97.9%, 96.7% | sign-off |
| mutants caught | 85% of all, 70% of control | 93.3% (28 of 30), 100% (20 of 20) | the same | sign-off |
| written SDCs against the grade's locked periods | clk period, reset and crossing bounds, 32 scan budgets | `its_func_1100.sdc`, `its_shift_1100.sdc` agree | `its_func_900.sdc`, `its_shift_900.sdc` agree; the 1.1 GHz SDC under the 900 MHz name refused | own check |
| timing views of the two grades | equal, or one set per grade | one set: equal, the FF minimum period within 0.00012 ps | | own check |
| die area | at most 20,915 um2 | 20,914 um2 (177.12 x 118.08 um, release 1.3's outline) | | sign-off (goal), own check |
| utilization at the floorplan | 53% +/- 0.5% | 52.65% | | own check |
| outline, pins and pin order | release 1.3's | LEF byte-identical to release 1.3's, pin order unchanged | | `cmp`, own check |
| placed standard cells | planned about 35,600, within 10% | 35,578 | | own check |
| cells | at most 80,000 | 35,578 placed, 28,208 synthesized | | sign-off |
| hold buffers | at most 1,500 | 1,157 | | `make hold-buffers` |
| hold buffers on scan links | at most 300 | 67 | | `make hold-buffers` |
| SLVT share | at most 32% | 11.4%, costing 0.268 mW of 0.744 mW cell leakage at SS | | own check |
| spare cells | the count and mix of plan section 13 | 51 SLVT clusters of 17 gates, 1 flop and 1 tie cell: 969 cells | | own check |
| distance to the nearest spare of each type | at most 42 um (43 um in the north macro row), from release 2.0's slack (plan section 13.3) | 22.0 um (19.6 um) | | own check |
| cells with the spares of two fixes within that distance | reported (plan section 13.3) | 99.3% of the core, 83.6% of the macro row, all but 10 of the 3,196 registers of the control units | | own check |
| scan chains | 16 (15 clk, 1 pclk) | 16, flushed in simulation, order handed over; no spare on a chain | | own check |
| routed netlist against the RTL, scan_en at 0 | equivalent | equivalent | | sign-off, own check |
| timing views read back | SS and FF of both modes, within 3 ps | within 1.9 ps of flat timing | | own check |
| hand-off views read back | every view | LEF, timing views of both modes, four SDCs, scan chains and spare list agree | | own check |

The checks of the layout itself (floorplan, spares, clock insertion and
skew, trunk, cells, hold buffers, scan, reset and equivalence) ran once for
both grades, and their figures equal those of release 2.0's run whole11.
The checks whose figures follow the period ran for each grade: sign-off in
each configuration, the read-back of each grade's SDCs and the comparison
of the two grades' timing views.

### Release 2.0's layout at 900 MHz against release 1.3

Release 1.3 (run whole9) is the last layout of the 900 MHz grade. The
table below gives it beside release 2.0's layout signed off at the same
grade (run whole12, its_900); `runs/grades.rst` has both grades' worst
paths and this table in full, and `runs/whole10.rst` compares release 2.0
at 1.1 GHz with release 1.3.

| Figure at 900 MHz | Release 1.3 | Release 2.1 |
|---|---|---|
| setup, func, SS / TT / FF | +171.9 / +266.3 / +309.7 ps | +245.8 / +316.0 / +347.4 ps |
| hold, FF / SS / TT | +6.0 / +20.5 / +11.8 ps | +7.8 / +18.8 / +13.0 ps |
| power at the workload, TT | 37.07 mW | 37.18 mW |
| static drop VDD / VSS | 1.49 / 1.00% (limit 3%) | 1.04 / 0.83% (limit 1.5%) |
| placed cells, SLVT share | 35,050, 0.6% | 35,578, 11.4% |
| hold buffers (scan links) | 880 (48) | 1,157 (67) |
| spares, largest distance | 30 LVT clusters, 36.6 um | 51 SLVT clusters, 22.0 um |
| die, LEF, pin order | 177.12 x 118.08 um | unchanged, LEF byte-identical |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the review table with every
finding covered, the review findings of the speed grade and of the
two-grade sign-off included, the protocol models (`make model`), the RTL,
the testbench, the constraints for both modes and both grades, the flow to
GDS with the spare clusters, the hand-off views with the timing views of
both modes, each grade's constraints and their read-back, and the whole
sign-off of releases 1.0 to 2.1, release 2.1 at both grades.

Open, none of which stands in the pending list:
- The input ports keep the least setup slack at 1.1 GHz, +43.8 ps at SS, against the
  150 ps that the repair aims at. Their registers are clocked up to 45 ps
  before the mean arrival that the port budgets count from, and hold
  buffers stand behind the ports (plan section 17.1). No useful skew on the
  port registers was tried. A metal-only fix on such a path must be smaller
  than the three gates of the reach derivation.
- The spares do not give two fixes everywhere: 0.7% of the core's cells,
  16.4% of the macro row's (the ends of its pin channels) and ten
  registers at the west edge (nine read-response bits of the register file
  and one ITT bit of the executor) have fewer than four clusters within
  reach. A fix on a path from an input port needs a change of the base
  layers. The review of the changed plan found both (`doc/design_review.rst`,
  V1 and V3); adding clusters was left for the next full-layer release.
- The reliability of the two-flop synchronizers was not derived at the
  shorter period, which takes 202 ps from each stage's resolution time,
  because the kit gives no resolution figure for its flops.
- The SLVT share rose from 0.6% to 11.4%, which costs 0.268 mW of leakage
  at SS, and the power at the workload rose from 37.07 to 45.16 mW at TT,
  mostly in the macros' scaled power.
- The hold buffers rose from 880 to 1,157, most of them behind input ports
  and at macro inputs; the kit's delay cells, which the flow's cell list
  bars, were not tried.
- The shift-mode timing views carry the same arcs as the functional views,
  because a timing model keeps no case value, period or budget, so the
  shift mode reaches a chip top only through the shift constraints. For
  the same reason one set of views serves both grades, and only the
  written constraints tell the grades apart. The read-back
  refuses a functional view in place of a shift view by its library name
  alone (`doc/integration.rst`, section 9).
- Two of sign-off's 30 mutants survive, both invisible under the
  specification: a command bit that every command ignores, and a re-read of
  the collection macro during a stall, which returns the word it already
  shows (`runs/whole4.rst`).
- The testbench reaches the review's model case M3 (a SYNC in the cycle an
  MSI enters the pipeline) only to within an APB access, because a
  command's start is not visible at the ports to the cycle. Two tests
  (a core reset as a walk faults, a fill under INV's quiesce) each rest on a
  one-cycle window found by a sweep, and stop reaching it if pipeline depths
  change.
- An ITE that software writes into memory with an INTID below 8192 is still
  translated, and MOVI and DISCARD act on it: the specification does not
  rule on such an entry, and no test covers it. The directed test of a
  refused MAPTI checks that no message is sent, which a MAPTI never does;
  the hazard is covered by the MSIs that the test sends after each refusal.
- The timing views carry no path exception, so the reset inputs' bounds and
  any budget reference pin stay in each grade's functional constraints
  (`its_func_1100.sdc`, `its_func_900.sdc`; `doc/integration.rst`).
- The 900 MHz bench covers 3 fewer lines than the 1.1 GHz bench (97.9%
  against 98.2%): at 1.111 ns no walk is found stale as it starts, a case
  that the random runs reach at 0.909 ns only, because pclk stays at 10 ns
  and the interleaving changes (`runs/grades.rst`). No directed test was
  added.
- The spare clusters' tie nets hold 36 inputs each, which the repair
  reports and leaves (`tools/README.rst`).
- The SRAM views are typical only, so every timing and power figure of a
  path through a macro is an estimate, and the macros' GDS cells are empty.

## Using the repository

Test command: `make ci`

`make ci` runs sign-off's checks of the RTL and testbench with coverage and
mutants, the project's own mutants, the lock and design description of the
900 MHz configuration with the check that the two design descriptions
differ only in the clk period, the flow through placement with the
equivalence proof of the placed netlist, sign-off's early checks, the
floorplan check and the spare check. The bench at the 900 MHz period runs
in `make signoff`, not in CI. A run of `.ci/run` from a clean clone of
commit 4a5cca7 with an empty HOME passed in 19 minutes 31 seconds (17
minutes 31 seconds at release 2.0's commit bd87da4). Most of it is
sign-off's mutant check, whose single-threaded compile of the mutated
design took 17.4 minutes of it and needs 28 GB; the 900 MHz checks add 20
seconds beside it.

| Target | What it does | Time on 8 cores |
|---|---|---|
| `make bench` | the testbench's twelve runs on the RTL, at the clk period of `design.json` | 5 minutes on 4 threads, mostly the build |
| `make final` | synthesis and layout to the routed database, DEF and netlist | 5 minutes |
| `make handoff` | synthesis, layout to GDS and every hand-off view, into `build/its/handoff/` | 10 minutes |
| `make handoff-check` | reads every view back against the routed layout, holds each grade's SDCs to its locked periods and compares the two grades' timing views | 2 minutes after `handoff` |
| `make checks` | the own clock, trunk and cell checks, the cell check with the leakage of the SLVT cells | 2 minutes after `handoff` |
| `make check-spares` | the spare clusters of the placed design against the plan, with two bad copies | 20 seconds after `place` |
| `make signoff` | clones the committed design, rebuilds it, signs it off in both grades' configurations and runs the own checks; a metal-only fix in `eco/` is then built and signed off on it | 52 minutes (whole12) |
| `make compare-release RELEASE_FILES=DIR` | compares the built DEF and netlist with a release's by `cmp`, and the GDS by content | 1 minute after `gds` |
| `make check-grades` | the 900 MHz design description against the 1.1 GHz one, with two bad copies, and sign-off's lock and design checks of `its_900` | 20 seconds |
| `make eco` and the other `eco-` targets | a metal-only fix on the routed database, as for release 1.3 (`doc/plan.rst` section 16); they stop while `eco/` holds no fix | |
| `make unit-sizes` | synthesized cells of each unit, for the size plan | 1 minute |
| `make hold-buffers` | the routed design's hold buffers by the pins they reach | 1 minute after `handoff` |
| `make hold-causes` | scan links, estimated and extracted slack of every endpoint, and placement repair buffers, summed up | 6 minutes after `handoff` |
| `make equivalence-routed` | proves the routed netlist equal to the RTL with scan_en at 0 | 2 minutes after `handoff` |
| `make model` | the Murphi protocol models, outside CI; needs Debian's `rumur` package | 5 minutes |

Everything is built under `build/`.
`make signoff SIGNOFF_RECORD=--record` also writes `runs/signoff.csv`.

## Documents

- `doc/interface.rst`: ports, registers and behaviour (the specification).
- `doc/plan.rst`: the design plan, with the floorplan, clocking, power grid,
  budgets, sizing, spares, the RTL freeze, the releases, release 1.3's metal
  fix (section 16), the 1.1 GHz speed grade (section 17) and what differs
  between the two grades (section 18).
- `doc/integration.rst`: notes for chip integration on the hand-off views,
  with the spare cells, what releases 1.3 and 2.0 change and which views
  belong to which grade (section 13);
  `doc/figures/its_spares.png` shows the clusters and
  `doc/figures/its_eco1.png` the wires of release 1.3's fix.
- `doc/design_review.rst`: review findings and the test or run for each.
- `model/README.rst`: the Murphi models.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something; `runs/speed1.rst` holds the speed grade's runs,
  `runs/whole10.rst` release 2.0's release run and `runs/grades.rst`
  release 2.1's, at both grades.

## Tools

The sign-off command `signoff` (installed on the build machine) is a tool the
project needs, and only its SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs are listed in `tools/README.rst`.
