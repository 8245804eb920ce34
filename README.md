# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in a ring in memory. It
is one flat block (`its`) on ASAP7 with nine SRAM macros, built for 900 MHz at
SS with the long-life aging derate, and handed to chip integration as GDS, SS
and FF timing views, pin order and a clock-trunk report.

<img src="doc/figures/its_routed.png" alt="routed design" width="480">

Status: release 1.0 is commit 445fce1, and the block is signed off at it.
`make signoff` from a clean clone of that commit gave SIGNOFF PASS (run
whole4, `runs/whole4.rst`), `signoff run signoff/its.toml --release` on the
same rebuild gave SIGNOFF PASS (run rel1), every own check passed, and
nothing is pending. The RTL is frozen at commit c60622e.

## Targets and results

Every figure comes from run whole4, a clean rebuild and whole sign-off of
commit 445fce1 (release 1.0). Figures marked as estimates rest on the
typical-only SRAM views.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| SS setup, routed, with aging (func) | WNS at least 0 | +174.6 ps | sign-off |
| hold, routed (func and shift, FF) | at least 0 | +13.4 ps | sign-off |
| setup in shift mode (SS) | at least 0 | +261.4 ps | sign-off |
| clk insertion delay at SS | at most 350 ps | 235.4 ps | own check |
| clk skew at SS, macros included | at most 80 ps | 44.1 ps | own check |
| clock slew | at most 60 ps | 48.6 ps at SS (flow report), 31.9 ps at TT | sign-off, flow |
| data slew at SS | at most 100 ps | 84.5 ps | sign-off |
| clock trunk below M5 | none | none (M5/M6/M7: 467/1,736/1,234 um) | own check |
| router and DRC violations | 0 | 0 | sign-off |
| static IR drop | at most 3% per rail | 1.50% VDD, 1.01% VSS (estimate) | sign-off |
| hit throughput (acknowledgments at 60 cycles) | 100 per 100 cycles | 100 | sign-off (bench) |
| hit latency, request to message | at most 5 cycles | 4 | sign-off (bench) |
| die area | at most 20,915 um2 | 20,914 um2 (177.12 x 118.08 um) | sign-off (goal) |
| utilization at the floorplan | 53% | 52.99% | own check |
| outline | 1.5:1, long edges north and south | 1.5:1, long edges north and south | own check |
| placed standard cells | about 40,000, within 10% (first estimate about 50,000) | 39,098 | own check |
| cells | at most 80,000 | 39,098 placed, 29,060 synthesized | sign-off |
| SLVT share | at most 32% | 1.1% | own check |
| scan chains | 16 (15 clk, 1 pclk) | 16, flushed in simulation | own check |
| lines and branches covered | 90% | 97.9%, 96.5% | sign-off |
| mutants caught | 85% of all, 70% of control | 93.3% (28 of 30), 100% (20 of 20) | sign-off |
| hand-off views read back | every view | LEF, SS and FF views, both SDCs agree | own check |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the review table with every
finding covered, the protocol models (`make model`), the RTL (frozen), the
testbench, the constraints for both modes, the flow to GDS, the hand-off
views and their read-back, and the whole sign-off of release 1.0.

Open, none of which stands in the pending list:
- Two of sign-off's 30 mutants survive, both invisible under the
  specification: a command bit that every command ignores, and a re-read of
  the collection macro during a stall, which returns the word it already
  shows (`runs/whole4.rst`).
- About 4,500 hold buffers (11.5% of the placed cells) were added after the
  clock tree, 70% of them on scan shift paths (`runs/whole4.rst`). Stitching
  the chains again after the tree, by leaf buffer, would remove most of them;
  the layout was not changed for it.
- CI takes about 40 minutes (40 in a run of `.ci/run` from a clean clone
  of 62797ce), over the 20-minute aim, because sign-off's mutant check
  compiles the mutated design for about 35 minutes.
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
floorplan check. It needs about 40 minutes and 27 GB.

| Target | What it does | Time on 8 cores |
|---|---|---|
| `make bench` | the testbench's twelve runs on the RTL | 5 minutes on 4 threads, mostly the build |
| `make handoff` | synthesis, layout to GDS and every hand-off view, into `build/its/handoff/` | 10 minutes |
| `make handoff-check` | reads every view back against the routed layout | 1 minute after `handoff` |
| `make signoff` | clones the committed design, rebuilds it, runs the sign-off command and the own checks | about 55 minutes, 27 GB |
| `make unit-sizes` | synthesized cells of each unit, for the size plan | 1 minute |
| `make hold-buffers` | the routed design's hold buffers by the pins they reach | 1 minute after `handoff` |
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
