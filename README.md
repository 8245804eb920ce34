# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in a ring in memory. It
is one flat block (`its`) on ASAP7 with nine SRAM macros. The main layout is
signed off at 1.1 GHz (`its`, clk 0.909 ns at SS) and at the 900 MHz
long-life grade (`its_900`, clk 1.111 ns at SS), both with the aging derate.
A derivative layout, `its_tall`, is the same design in a tall slot of a
second die and ships in the 900 MHz grade only. Run whole14 signed off
all three configurations on one clean rebuild of commit 4c0bdc3. The block is handed to chip integration as GDS, SS and FF
timing views, each grade's constraints, pin order and a clock-trunk report.

![Routed layout of release 2.1](doc/figures/its_routed_small.png)

## Targets and results

The figures of `its` and `its_900` come from run whole12, the clean rebuild
of commit 26505eb (release 2.1), unless a cell names another run. "Same"
means that the figure of `its` holds, because the grades share the layout.
The figures of `its_tall` come from run whole14, the clean rebuild of
commit 4c0bdc3 ([runs/tall.rst](runs/tall.rst)). Figures marked (est.) rest on the
typical-only SRAM views.
[runs/releases.rst](runs/releases.rst) gives the other corners and the check
behind each row.

| Target | Limit | its (1.1 GHz) | its_900 | its_tall |
|---|---|---|---|---|
| clk period at SS | 0.909 ns (its), 1.111 ns | 0.909 ns | 1.111 ns | 1.111 ns |
| setup at SS, routed, with aging | at least 0 | +43.8 ps | +245.8 ps | +224.7 ps |
| setup in shift mode at SS | at least 0 | +5,711.0 ps | same | +5,723.7 ps |
| hold, routed, both modes | at least 0 | +7.8 ps (FF) | same | +7.7 ps (FF) |
| clk insertion delay at SS | at most 350 ps | 236.7 ps | same | 244.3 ps |
| clk skew at SS, macros included | at most 80 ps | 46.9 ps | same | 57.6 ps |
| port skew at SS | at most 5% of the period | 12.5 of 45.5 ps | 12.5 of 55.6 ps | 7.2 of 55.6 ps |
| clock slew at SS | at most 60 ps | none over 60 ps | same | none over 60 ps |
| data slew at SS | at most 100 ps | 84.7 ps | same | 84.0 ps |
| clock trunk below M5 | none | none | same | none |
| router and DRC violations | 0 | 0 | same | 0 |
| static IR drop per rail | at most 1.5% | 1.27% VDD, 1.01% VSS (est.) | 1.04% VDD, 0.83% VSS (est.) | 1.15% VDD, 1.19% VSS (est.) |
| power at the workload, TT | recorded | 45.16 mW (est.) | 37.18 mW (est.) | 37.18 mW (est.) |
| hit throughput per 100 cycles | 100 | 100 | 100 | 100 |
| hit latency in cycles | at most 5 | 4 | 4 | 4 |
| lines, branches covered | 90% | 98.2%, 96.7% | 97.9%, 96.7% | 97.9%, 96.7% |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | same | 93.3%, 100% |
| written SDCs against the grade | agree | agree | agree, 1.1 GHz SDC refused | agree, 1.1 GHz SDC refused |
| timing views of the grades | equal, or one set each | one set, equal | same | one grade, one set |
| die area | at most 20,915 um2 | 20,914 um2 (177.12 x 118.08 um) | same | 20,908 um2 (118.044 x 177.12 um) |
| die height over width | 1.49 to 1.51 (its_tall) | 0.67, no limit | same | 1.5005 |
| utilization at the floorplan | 53% +/- 0.5% | 52.65% | same | 53.00% |
| outline, pins, pin order | release 1.3's (main layout) | unchanged | same | its own (plan section 19) |
| placed standard cells | about 35,600, within 10% | 35,578 | same | 34,715 |
| cells | at most 80,000 | 35,578 placed, 28,208 synthesized | same | 34,715 placed, 28,208 synthesized |
| hold buffers (on scan links) | at most 1,500 (300) | 1,157 (67) | same | 857 (50) |
| SLVT share | at most 32% | 11.4% | same | 3.8% |
| spare cells | count and mix of plan section 13 | 969 in 51 clusters | same | 893 in 47 clusters |
| distance to the nearest spare | at most 42 um, 43 um in the macro row (main layout) | 22.0 um, 19.6 um in the row | same | 22.3 um, 20.5 um in the row, bound 68 um |
| spares of two fixes in reach | reported | 99.3% of the core | same | 100% at 68 um |
| scan chains | 16 (15 clk, 1 pclk) | 16 | same | 16 |
| routed netlist, scan_en at 0 | equivalent to the RTL | equivalent | same | equivalent |
| timing views read back | within 3 ps | within 1.9 ps | same | within 3 ps |
| hand-off views read back | every view | all agree | same | all agree |

## What is closed and what is open

Closed: the specification, the review table, the protocol models, the
RTL, the testbench, the constraints of both modes and grades, the flow of
both outlines to GDS with spares, and the hand-off views with their
read-back. The main layout's releases 1.0 to 2.1 are signed off, and
nothing is pending.

The items below are open. None of them stands in the pending list, and
[runs/releases.rst](runs/releases.rst) gives each in full.

- Release 3.0 is not closed: the `--release` bars passed for `its_tall`
  (run rel9), and those of `its` and `its_900` on whole14's rebuild are
  still to run.
- CI took 21 minutes 28 seconds (run cidb1). The derivative's placement
  and proof run in `make signoff` only.
- `its_tall` drops 1.15% on VDD and 1.19% on VSS at the replay buffer,
  within the 1.5% share but above the main layout's 1.04% and 0.83%.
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

`make ci` runs sign-off's checks of the RTL and testbench, the main flow
through placement with its equivalence proof, sign-off's early checks, the
floorplan and spare checks, and the tall derivative's floorplan checks. A
clean-clone run at commit db1da06 took 21 minutes 28 seconds (run cidb1),
over the 20-minute aim. `make bench` runs the testbench, `make
handoff` builds GDS and every hand-off view, and `make handoff-check` and
`make checks` run the project's own checks on them. `make signoff` clones
the committed design, rebuilds it and signs it off in every configuration
(52 minutes in run whole12). Everything is built under `build/`, and `make
signoff SIGNOFF_RECORD=--record` also writes `runs/signoff.csv`.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour
  (the specification).
- [doc/plan.rst](doc/plan.rst): the design plan, with the grades
  (sections 17, 18) and the tall derivative (section 19).
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  with the grades (section 13) and the tall derivative (section 14).
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  test or run for each.
- [runs/runs.rst](runs/runs.rst): the table of runs and their records.
- [runs/releases.rst](runs/releases.rst): every release with its commits,
  how to rebuild it, and its sign-off figures.
- [model/README.rst](model/README.rst): the Murphi models.
- [doc/figures/README.rst](doc/figures/README.rst): the pictures.

## Tools

The sign-off command `signoff`, installed on the build machine, is a tool
that the project needs, and only its SIGNOFF PASS counts as signed off.
[tools/README.rst](tools/README.rst) lists the tools of synthesis, layout,
simulation and equivalence, their versions and which step each runs.
