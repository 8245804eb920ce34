# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in a ring in memory. It
is one flat block (`its`) on ASAP7 with nine SRAM macros. The main layout is
signed off at 1.1 GHz (`its`, clk 0.909 ns at SS) and at the 900 MHz
long-life grade (`its_900`, clk 1.111 ns at SS), both with the aging derate.
A derivative layout, `its_tall`, is the same design in a tall slot of a
second die and ships in the 900 MHz grade only. Its status is "in progress,
not signed off". The block is handed to chip integration as GDS, SS and FF
timing views, each grade's constraints, pin order and a clock-trunk report.

![Routed layout of release 2.1](doc/figures/its_routed_small.png)

## Targets and results

The figures of `its` and `its_900` come from run whole12, the clean rebuild
of commit 26505eb (release 2.1), unless a cell names another run. "Same"
means that the figure of `its` holds, because the grades share the layout.
Figures marked (est.) rest on the typical-only SRAM views.
[runs/releases.rst](runs/releases.rst) gives the other corners and the check
behind each row.

| Target | Limit | its (1.1 GHz) | its_900 | its_tall |
|---|---|---|---|---|
| clk period at SS | 0.909 ns (its), 1.111 ns | 0.909 ns | 1.111 ns | not yet run |
| setup at SS, routed, with aging | at least 0 | +43.8 ps | +245.8 ps | not yet run |
| setup in shift mode at SS | at least 0 | +5,711.0 ps | same | not yet run |
| hold, routed, both modes | at least 0 | +7.8 ps (FF) | same | not yet run |
| clk insertion delay at SS | at most 350 ps | 236.7 ps | same | not yet run |
| clk skew at SS, macros included | at most 80 ps | 46.9 ps | same | not yet run |
| port skew at SS | at most 5% of the period | 12.5 of 45.5 ps | 12.5 of 55.6 ps | not yet run |
| clock slew at SS | at most 60 ps | none over 60 ps | same | not yet run |
| data slew at SS | at most 100 ps | 84.7 ps | same | not yet run |
| clock trunk below M5 | none | none | same | not yet run |
| router and DRC violations | 0 | 0 | same | not yet run |
| static IR drop per rail | at most 1.5% | 1.27% VDD, 1.01% VSS (est.) | 1.04% VDD, 0.83% VSS (est.) | not yet run |
| power at the workload, TT | recorded | 45.16 mW (est.) | 37.18 mW (est.) | not yet run |
| hit throughput per 100 cycles | 100 | 100 | 100 | not yet run |
| hit latency in cycles | at most 5 | 4 | 4 | not yet run |
| lines, branches covered | 90% | 98.2%, 96.7% | 97.9%, 96.7% | not yet run |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | same | not yet run |
| written SDCs against the grade | agree | agree | agree, 1.1 GHz SDC refused | not yet run |
| timing views of the grades | equal, or one set each | one set, equal | same | not yet run |
| die area | at most 20,915 um2 | 20,914 um2 (177.12 x 118.08 um) | same | not yet run |
| die height over width | 1.49 to 1.51 (its_tall) | 0.67, no limit | same | not yet run |
| utilization at the floorplan | 53% +/- 0.5% | 52.65% | same | not yet run |
| outline, pins, pin order | release 1.3's (main layout) | unchanged | same | not yet run |
| placed standard cells | about 35,600, within 10% | 35,578 | same | not yet run |
| cells | at most 80,000 | 35,578 placed, 28,208 synthesized | same | not yet run |
| hold buffers (on scan links) | at most 1,500 (300) | 1,157 (67) | same | not yet run |
| SLVT share | at most 32% | 11.4% | same | not yet run |
| spare cells | count and mix of plan section 13 | 969 in 51 clusters | same | not yet run |
| distance to the nearest spare | at most 42 um, 43 um in the macro row (main layout) | 22.0 um, 19.6 um in the row | same | not yet run |
| spares of two fixes in reach | reported | 99.3% of the core | same | not yet run |
| scan chains | 16 (15 clk, 1 pclk) | 16 | same | not yet run |
| routed netlist, scan_en at 0 | equivalent to the RTL | equivalent | same | not yet run |
| timing views read back | within 3 ps | within 1.9 ps | same | not yet run |
| hand-off views read back | every view | all agree | same | not yet run |

## What is closed and what is open

Closed: the specification, the review table with every finding covered
(those of the speed grade and of the two-grade sign-off included), the
protocol models (`make model`), the RTL, the testbench, the constraints of
both modes and both grades, the flow to GDS with the spare clusters, and the
hand-off views with each grade's constraints and their read-back. The main
layout's sign-off of releases 1.0 to 2.1 is closed, release 2.1 at both
grades, and nothing is pending.

The items below are open. None of them stands in the pending list, and
[runs/releases.rst](runs/releases.rst) gives each in full.

- `its_tall` is in progress, not signed off, and has no run yet.
- The input ports keep the least setup slack at 1.1 GHz, +43.8 ps against
  the 150 ps that the repair aims at. No useful skew was tried on them.
- The spares do not give two fixes everywhere. 0.7% of the core's cells,
  16.4% of the macro row's and ten registers at the west edge have fewer
  than four clusters within reach.
- The reliability of the two-flop synchronizers was not derived at
  0.909 ns, because the kit gives no resolution figure for its flops.
- At 1.1 GHz the SLVT share rose from 0.6% to 11.4% and the power at the
  workload from 37.07 to 45.16 mW.
- The hold buffers rose from 880 to 1,157. The kit's delay cells were not
  tried.
- The shift-mode timing views carry the functional arcs, and one set of
  views serves both grades. Only the written constraints tell them apart.
- Two of sign-off's 30 mutants survive, both invisible under the
  specification.
- Model case M3 is reached only to within an APB access, and two tests rest
  on one-cycle windows found by a sweep.
- An ITE with an INTID below 8192 is still translated. The specification
  does not rule on it, and no test covers it.
- The timing views carry no path exception, so the reset bounds stay in
  each grade's functional constraints.
- The 900 MHz bench covers 3 fewer lines than the 1.1 GHz bench.
- The tie nets of the spare clusters hold 36 inputs each.
- The SRAM views are typical only, and the macros' GDS cells are empty.

## Using the repository

Test command: `make ci`

`make ci` runs sign-off's checks of the RTL and testbench, the flow through
placement with its equivalence proof, sign-off's early checks and the
floorplan and spare checks. A run from a clean clone of commit 4a5cca7 took
19 minutes 31 seconds (run ci4a5). `make bench` runs the testbench, `make
handoff` builds GDS and every hand-off view, and `make handoff-check` and
`make checks` run the project's own checks on them. `make signoff` clones
the committed design, rebuilds it and signs it off in every configuration
(52 minutes in run whole12). Everything is built under `build/`, and `make
signoff SIGNOFF_RECORD=--record` also writes `runs/signoff.csv`.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour
  (the specification).
- [doc/plan.rst](doc/plan.rst): the design plan, with the floorplan,
  clocking, power grid, budgets, sizing, spares, the RTL freeze, release
  1.3's metal fix (section 16), the 1.1 GHz grade (section 17) and what
  differs between the grades (section 18).
- [doc/integration.rst](doc/integration.rst): notes for chip integration
  on the hand-off views, with the spare cells, what releases 1.3 and 2.0
  change and which views belong to which grade (section 13).
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  test or run for each.
- [runs/runs.rst](runs/runs.rst): the table of runs and their records.
- [runs/releases.rst](runs/releases.rst): every release with its commits,
  how to rebuild it, and its sign-off figures.
- [model/README.rst](model/README.rst): the Murphi models.
- [doc/figures/README.rst](doc/figures/README.rst): the pictures and the
  make targets that draw them.

## Tools

The sign-off command `signoff`, installed on the build machine, is a tool
that the project needs, and only its SIGNOFF PASS counts as signed off.
[tools/README.rst](tools/README.rst) lists the tools of synthesis, layout,
simulation and equivalence, their versions and which step each runs.
