# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in a ring in memory. It
is one flat block (`its`) on ASAP7 with nine SRAM macros, built for 900 MHz at
SS with the long-life aging derate, and handed to chip integration as GDS, SS
and FF timing views, pin order and a clock-trunk report.

<img src="doc/figures/its_placed.png" alt="placed design" width="480">

Status: the placed trial netlist is complete (all units at full size,
TRACKER_ENTRIES = 96). The design is not signed off: no whole sign-off run has
been made yet.

## Targets and results

Figures come from the runs named, on the commits given; run records are in
`runs/`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| SS setup after placement, ideal clocks | WNS no worse than -56 ps | +169.0 ps, TNS 0 | r04 | 08d27d5 |
| hit throughput (acknowledgments at 60 cycles) | 100 per 100 cycles | 100 | sign-off bench | 08d27d5 |
| hit latency, request to message | at most 5 cycles | 4 | sign-off bench | 08d27d5 |
| utilization at the floorplan | 53% | 52.99% | r04 | 08d27d5 |
| outline | 1.5:1, long edges north and south | 172.80 x 114.48 um core | r04 | 08d27d5 |
| placed standard cells | about 50,000 | 34,021 (open, see below) | r04 | 08d27d5 |
| SLVT share | at most 32% | 0.6% placed | r04 | 08d27d5 |
| scan chains | 16 (15 clk, 1 pclk) | 16 | r04 | 08d27d5 |
| SS timing after routing, clock tree, IR drop, DRC, LVS | all limits | not yet measured | | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the review table with every
finding covered, the protocol models (`make model`), the full RTL, the
testbench (eleven runs, all passing in sign-off's bench check), the
constraints for both modes, and the flow through global placement with
equivalence of the placed netlist to the RTL, sign-off's early checks and the
floorplan check, all in CI.

Open:
- Size: every value of TRACKER_ENTRIES allowed (32 to 96) places well below
  50,000 cells, because the units are smaller than the plan estimated; 96
  is used and no logic is added (`runs/sizing.rst`).
- Mutants and coverage are not yet in CI.
- Clock tree, routing, GDS, hand-off views and the whole sign-off run.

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
