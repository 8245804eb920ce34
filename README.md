# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in a ring in memory. It
is one flat block (`its`) on ASAP7 with nine SRAM macros, built for 900 MHz at
SS with the long-life aging derate, and handed to chip integration as GDS, SS
and FF timing views, pin order and a clock-trunk report.

<img src="doc/figures/its_routed.png" alt="routed design" width="480">

Status: the sign-off command gives SIGNOFF PASS on a clean rebuild of commit
f60965e (run whole3, `runs/whole3.rst`). The design is not signed off as a
whole, because the project's own cell check misses the planned size of about
50,000 placed cells (39,098). The RTL is frozen at commit c60622e.

## Targets and results

Figures come from the runs named, on the commits given; run records are in
`runs/`. whole3 rebuilt the layout of r06 from a clean clone of f60965e.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| SS setup, routed, with aging (func) | WNS at least 0 | +174.6 ps | whole3 | f60965e |
| hold, routed (func and shift, FF) | at least 0 | +13.4 ps | whole3 | f60965e |
| setup in shift mode (SS) | at least 0 | +261.4 ps | whole3 | f60965e |
| clk insertion delay at SS | at most 350 ps | 235 ps | whole3 (own check) | f60965e |
| clk skew at SS, macros included | at most 80 ps | 44 ps | whole3 (own check) | f60965e |
| clock slew | at most 60 ps | 31.9 ps at TT, 48.6 ps at SS | whole3, r06 | f60965e |
| data slew at SS | at most 100 ps | 84.5 ps | whole3 | f60965e |
| clock trunk below M5 | none | none | whole3 (own check) | f60965e |
| router and DRC violations | 0 | 0 | whole3 | f60965e |
| static IR drop | at most 3% per rail | 1.50% VDD, 1.01% VSS | whole3 | f60965e |
| hit throughput (acknowledgments at 60 cycles) | 100 per 100 cycles | 100 | whole3 | f60965e |
| hit latency, request to message | at most 5 cycles | 4 | whole3 | f60965e |
| utilization at the floorplan | 53% | 52.99% | whole3 (own check) | f60965e |
| outline | 1.5:1, long edges north and south | 177.12 x 118.08 um die | whole3 | f60965e |
| placed standard cells | about 50,000 | 39,098 (open) | whole3 (own check) | f60965e |
| SLVT share | at most 32% | 1.1% | whole3 (own check) | f60965e |
| scan chains | 16 (15 clk, 1 pclk) | 16, flushed in simulation | whole3 (own check) | f60965e |
| lines and branches covered | 90% | 97.9%, 96.5% | whole3 | f60965e |
| mutants caught | 85% of all, 70% of control | 86.7%, 85%; 90%, 85% after the SYNC sweep | whole3; ci157 | f60965e; 157a259 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the review table with every
finding covered, the protocol models (`make model`), the RTL (frozen), the
testbench, the constraints for both modes, and the flow to GDS and the
hand-off views (`make handoff`). `make signoff` rebuilds the block from a
clean clone, runs the sign-off command and the project's own checks: floorplan
and scan, insertion delay and skew, trunk layers, cell mix and derate,
four-state reset and scan shift of the routed netlist. CI (`make ci`) runs the
sign-off checks of the RTL and testbench with coverage and mutants, eleven own
mutants, the flow through placement with equivalence of the placed netlist,
sign-off's early checks and the floorplan check. The RTL has been frozen since
c60622e; the testbench has gained tests since whole3, which the CI run ci157
of 157a259 passed.

Open:
- Size: every value of TRACKER_ENTRIES allowed (32 to 96) places well below
  50,000 cells, because the units are smaller than the plan estimated; 96
  is used and no logic is added (`runs/sizing.rst`). The own cell check
  misses, and the row stands in `signoff/pending`.
- Six mutants survive in the CI run ci157, within the bars
  (`runs/whole3.rst`): device-cache way 1 never written, which only costs
  walks; a command bit that the specification ignores; a redundant re-read of
  the collection macro in a stall; and three in control logic, of which one
  is seen only by an RTL assertion that the mutant runs leave out.
- CI takes about 45 minutes (48 in ci157), over the 20-minute aim, because
  the mutant check compiles the mutated design for about 35 minutes.
- The testbench reaches the review's model case M3 (a SYNC in the cycle an
  MSI enters the pipeline) only to within an APB access, because a
  command's start is not visible at the ports to the cycle.

## Documents

- `doc/interface.rst`: ports, registers and behaviour (the specification).
- `doc/plan.rst`: the design plan, with the floorplan, clocking, power grid,
  budgets, sizing and the RTL freeze.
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

Test command: `make ci`
