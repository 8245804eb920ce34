# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in a ring in memory. It
is one flat block (`its`) on ASAP7 with nine SRAM macros, built for 900 MHz at
SS with the long-life aging derate, and handed to chip integration as GDS, SS
and FF timing views, pin order and a clock-trunk report.

<img src="doc/figures/its_placed.png" alt="placed design" width="480">

Status: the trial netlist is placed, and a first pass has taken it through
the clock tree and routing to GDS, with the timing, clock, electrical,
routing, DRC and LVS groups of sign-off passing when run alone. The design is
not signed off: the whole sign-off run has not yet given SIGNOFF PASS.

## Targets and results

Figures come from the runs named, on the commits given; run records are in
`runs/`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| SS setup after placement, ideal clocks | WNS no worse than -56 ps | +169.0 ps, TNS 0 | r04 | 08d27d5 |
| SS setup after routing, with aging | WNS at least 0 | +160.1 ps | r05 | 5e3a740 |
| hold after routing (FF) | at least 0 | +13.2 ps | r05 | 5e3a740 |
| clk insertion delay at SS | at most 350 ps | 247 ps | r05 | 5e3a740 |
| clk skew at SS, macros included | at most 80 ps | 37 ps | r05 | 5e3a740 |
| clock slew at SS | at most 60 ps | 47 ps | r05 | 5e3a740 |
| clock trunk below M5 | none | none | r05 | 5e3a740 |
| router and DRC violations | 0 | 0 | r05 | 5e3a740 |
| hit throughput (acknowledgments at 60 cycles) | 100 per 100 cycles | 100 | sign-off bench | 08d27d5 |
| hit latency, request to message | at most 5 cycles | 4 | sign-off bench | 08d27d5 |
| utilization at the floorplan | 53% | 52.99% | r04 | 08d27d5 |
| outline | 1.5:1, long edges north and south | 177.12 x 118.08 um die | r04 | 08d27d5 |
| placed standard cells | about 50,000 | 34,021 (open, see below) | r04 | 08d27d5 |
| SLVT share | at most 32% | 0.6% placed, 0.8% routed | r04, r05 | |
| scan chains | 16 (15 clk, 1 pclk) | 16, flushed in simulation | r04 | 08d27d5 |
| static IR drop | at most 3% per rail | 4.15% on VDD (open) | whole1 | 08d27d5 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the review table with every
finding covered, the protocol models (`make model`), the full RTL, the
testbench (all runs passing in sign-off's bench check), the constraints for
both modes, and the flow through global placement with equivalence of the
placed netlist to the RTL, sign-off's early checks and the floorplan check,
all in CI (`make ci`, about 14 minutes). The back end reaches GDS and the
hand-off views (`make handoff`), and the project's own checks of insertion
delay and skew, trunk layers, cell mix, scan shift and four-state reset pass.

Open:
- Size: every value of TRACKER_ENTRIES allowed (32 to 96) places well below
  50,000 cells, because the units are smaller than the plan estimated; 96
  is used and no logic is added (`runs/sizing.rst`).
- Sign-off's mutant check is not in CI: its build compiles the mutated design
  into one 25 MB C++ function, which took 36 minutes and up to 27 GB in the
  first whole run. Seven deliberate faults of the project's own
  (`make own-mutants`), each caught by the bench, run in CI instead
  (`signoff/pending`).
- The first whole sign-off run (whole1, `runs/whole1.rst`) gave SIGNOFF
  FAIL: mutants 83.3% caught (85% needed, five survivors listed),
  IR drop 4.15% on VDD against 3%, structure (constant outputs and unread
  inputs, now listed with their reasons) and record (no `runs/signoff.csv`
  yet). Its other 25 checks passed, among them slack, clocks, drc, lvs,
  gatesim, equiv, rtl, crossings, power and coverage (97.9% of lines, 96.5%
  of branches). Coverage is not yet in CI, and RTL freeze is not declared.

## Documents

- `doc/interface.rst`: ports, registers and behaviour (the specification).
- `doc/plan.rst`: the design plan, with the floorplan, clocking, budgets and
  sizing.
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
