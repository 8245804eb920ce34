# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in a ring in memory. It
is one flat block (`its`) on ASAP7 with nine SRAM macros, built for 900 MHz at
SS with the long-life aging derate, and handed to chip integration as GDS, SS
and FF timing views, pin order and a clock-trunk report.

<img src="doc/figures/its_routed.png" alt="routed design" width="480">

Status: release 1.1 is commit a31862a, and the block is signed off at it.
`make signoff` from a clean clone of that commit gave SIGNOFF PASS (run
whole6, `runs/whole6.rst`), `signoff run signoff/its.toml --release` on the
same rebuild gave SIGNOFF PASS (run rel2), every own check passed, and
nothing is pending. Release 1.1 changes only the layout of release 1.0
(commit 445fce1, runs whole4 and rel1): the scan chains are stitched by
clock gate and leaf buffer, the repair margins follow their derivation, and
two macros take an earlier clock, which removed 3,462 of the 4,516 hold
buffers (`runs/causes1.rst`, `runs/buffers1.rst`). The RTL is frozen at
commit c60622e.

## Targets and results

Every figure comes from run whole6, a clean rebuild and whole sign-off of
commit a31862a (release 1.1), unless its row names another run. Figures
marked as estimates rest on the typical-only SRAM views.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| SS setup, routed, with aging (func) | WNS at least 0 | +208.0 ps (TT +293.6, FF +329.7) | sign-off |
| hold, routed (func and shift, FF) | at least 0 | +5.7 ps (SS +8.9, TT +10.1) | sign-off |
| setup in shift mode (SS) | at least 0 | +276.3 ps | sign-off |
| clk insertion delay at SS | at most 350 ps | 237.8 ps | own check |
| clk skew at SS, macros included | at most 80 ps | 57.3 ps | own check |
| clock slew | at most 60 ps | 50.9 ps at SS (flow report), 34.6 ps at TT | sign-off, flow |
| data slew at SS | at most 100 ps | 79.9 ps | sign-off |
| clock trunk below M5 | none | none (M5/M6/M7: 370/1,400/982 um) | own check |
| router and DRC violations | 0 | 0 | sign-off |
| static IR drop | at most 3% per rail | 1.49% VDD, 1.00% VSS (estimate) | sign-off |
| hit throughput (acknowledgments at 60 cycles) | 100 per 100 cycles | 100 | sign-off (bench) |
| hit latency, request to message | at most 5 cycles | 4 | sign-off (bench) |
| die area | at most 20,915 um2 | 20,914 um2 (177.12 x 118.08 um) | sign-off (goal) |
| utilization at the floorplan | 53% | 52.99% | own check |
| outline | 1.5:1, long edges north and south | 1.5:1, long edges north and south | own check |
| placed standard cells | first estimate about 50,000; planned about 35,000, within 10% | 34,505 (39,098 in release 1.0) | own check |
| cells | at most 80,000 | 34,505 placed, 29,060 synthesized | sign-off |
| hold buffers | at most 1,500 | 1,054 (4,516 in release 1.0) | `make hold-buffers` |
| hold buffers on scan links | at most 300 | 61 (3,153 in release 1.0) | `make hold-buffers` |
| SLVT share | at most 32% | 0.9% | own check |
| scan chains | 16 (15 clk, 1 pclk) | 16, flushed in simulation, order handed over | own check |
| routed netlist against the RTL, scan_en at 0 | equivalent | equivalent | sign-off, own check |
| lines and branches covered | 90% | 97.9%, 96.5% | sign-off |
| mutants caught | 85% of all, 70% of control | 93.3% (28 of 30), 100% (20 of 20) | sign-off |
| hand-off views read back | every view | LEF, SS and FF views, both SDCs, scan chains agree | own check |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the review table with every
finding covered, the protocol models (`make model`), the RTL (frozen), the
testbench, the constraints for both modes, the flow to GDS, the hand-off
views and their read-back, and the whole sign-off of releases 1.0 and 1.1.

Open, none of which stands in the pending list:
- Two of sign-off's 30 mutants survive, both invisible under the
  specification: a command bit that every command ignores, and a re-read of
  the collection macro during a stall, which returns the word it already
  shows (`runs/whole4.rst`).
- About 600 of the 1,054 hold buffers sit behind input ports, mostly on
  axi_rdata: the port budgets count from the mean clock arrival with a
  least input delay of 0, and only an earlier clock on those registers
  would remove them (`runs/causes1.rst`). The kit's delay cells, which the
  flow's cell list bars, were not tried.
- The hold margins of the clock tree and global route stages (8 and 5 ps)
  were derived on the layout of release 1.0; on that of release 1.1 their
  estimates were up to 10.7 and 5.5 ps optimistic over the few endpoints
  they repaired, and the ECO on extracted parasitics covers the rest
  (`runs/whole6.rst`, section 7).
- CI takes about 32 minutes (32 in a run of `.ci/run` from a clean clone
  of c3728c8 with an empty HOME), over the 20-minute aim, because sign-off's
  mutant check compiles the mutated design for about 30 minutes.
- The testbench reaches the review's model case M3 (a SYNC in the cycle an
  MSI enters the pipeline) only to within an APB access, because a
  command's start is not visible at the ports to the cycle. Two tests
  (a core reset as a walk faults, a fill under INV's quiesce) each rest on a
  one-cycle window found by a sweep, and stop reaching it if pipeline depths
  change.
- The timing views carry no path exception, so the reset inputs' bounds and
  any budget reference pin stay in `its_func.sdc`; no shift-mode timing view
  is written (`doc/integration.rst`).

## Using the repository

Test command: `make ci`

`make ci` runs sign-off's checks of the RTL and testbench with coverage and
mutants, the project's own mutants, the flow through placement with the
equivalence proof of the placed netlist, sign-off's early checks and the
floorplan check. It needs about 32 minutes and 27 GB.

| Target | What it does | Time on 8 cores |
|---|---|---|
| `make bench` | the testbench's twelve runs on the RTL | 5 minutes on 4 threads, mostly the build |
| `make handoff` | synthesis, layout to GDS and every hand-off view, into `build/its/handoff/` | 10 minutes |
| `make handoff-check` | reads every view back against the routed layout | 1 minute after `handoff` |
| `make signoff` | clones the committed design, rebuilds it, runs the sign-off command and the own checks | about 46 minutes, 27 GB |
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
  budgets, sizing, the RTL freeze and the releases.
- `doc/integration.rst`: notes for chip integration on the hand-off views.
- `doc/design_review.rst`: review findings and the test or run for each.
- `model/README.rst`: the Murphi models.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something.

## Tools

The sign-off command `signoff` (installed on the build machine) is a tool the
project needs, and only its SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs are listed in `tools/README.rst`.
