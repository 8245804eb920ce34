# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in a ring in memory. It
is one flat block (`its`) on ASAP7 with nine SRAM macros, built for 900 MHz at
SS with the long-life aging derate, and handed to chip integration as GDS, SS
and FF timing views, pin order and a clock-trunk report.

<img src="doc/figures/its_routed.png" alt="routed design" width="480">

Status: release 1.3 is commit 8e24279. It is a metal-only fix of release 1.2
(commit 3b3b87f): a MAPTI whose INTID is below 8192 now fails with
COMMAND_OPERAND (`doc/interface.rst`, section 7.3), made with four spare
cells on release 1.2's routed database, whose cells, places and base layers
it keeps (`doc/plan.rst`, section 16). `make signoff` from a clean clone of
commit 8e24279 rebuilt release 1.2, signed it off, built the fix on it and
signed that off (run whole9, `runs/eco1.rst`), and the release bars were run
on the same rebuild for both configurations (runs rel4 and rel-eco1). The
RTL in `rtl/` stays frozen at commit c60622e; the fix's RTL and testbench
changes are patches in `eco/`, which make applies to a copy. Later commits
add only records, documents, the picture of the fix's wires
(`doc/figures/its_eco1.png`) and the join-point search
(`make eco-join-points`), and leave both releases as they are.

Which release a command builds:

| Command | Release | Views in |
|---|---|---|
| `make handoff` | 1.2, the base layers and the layout before the fix | `build/its/handoff/` |
| `make eco-handoff` | 1.3, release 1.2 with the fix in metal | `build/eco1/handoff/` |
| `make signoff` | both, each signed off in turn | `build/clean/build/` |

## Targets and results

The first table gives release 1.2. Every figure comes from run whole8, a
clean rebuild and whole sign-off of commit 3b3b87f, unless its row names
another run; run whole9 rebuilt release 1.2 from commit 8e24279 and its
sign-off gave the same figures. Figures marked as estimates rest on the
typical-only SRAM views.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| SS setup, routed, with aging (func) | WNS at least 0 | +169.5 ps (TT +267.6, FF +309.6); +208.0 in release 1.1 | sign-off |
| hold, routed (func and shift, FF) | at least 0 | +6.0 ps (SS +20.5, TT +11.8) | sign-off |
| setup in shift mode (SS) | at least 0 | +254.0 ps | sign-off |
| clk insertion delay at SS | at most 350 ps | 243.2 ps | own check |
| clk skew at SS, macros included | at most 80 ps | 53.1 ps | own check |
| clock slew | at most 60 ps | 47.2 ps at SS (flow report), 34.4 ps at TT | sign-off, flow |
| data slew at SS | at most 100 ps | 83.8 ps | sign-off |
| clock trunk below M5 | none | none (M5/M6/M7: 577/1,607/1,053 um) | own check |
| router and DRC violations | 0 | 0 | sign-off |
| static IR drop | at most 3% per rail | 1.49% VDD, 1.00% VSS (estimate) | sign-off |
| hit throughput (acknowledgments at 60 cycles) | 100 per 100 cycles | 100 | sign-off (bench) |
| hit latency, request to message | at most 5 cycles | 4 | sign-off (bench) |
| die area | at most 20,915 um2 | 20,914 um2 (177.12 x 118.08 um) | sign-off (goal) |
| utilization at the floorplan | 53% | 52.99% | own check |
| outline | 1.5:1, long edges north and south | 1.5:1, long edges north and south | own check |
| placed standard cells | first estimate about 50,000; planned about 35,600, within 10% | 35,050 (34,505 in release 1.1) | own check |
| cells | at most 80,000 | 35,050 placed, 29,060 synthesized | sign-off |
| hold buffers | at most 1,500 | 880 (1,054 in release 1.1) | `make hold-buffers` |
| hold buffers on scan links | at most 300 | 48 (61 in release 1.1) | `make hold-buffers` |
| spare cells | the derived count and mix (plan, section 13) | 30 clusters of 17 spare gates, 1 spare flop and 1 tie cell: 570 cells | own check |
| distance to the nearest spare of each type | at most 45 um (80 um in the north macro row) | 32.5 um (63.6 um) | own check |
| SLVT share | at most 32% | 0.6% | own check |
| scan chains | 16 (15 clk, 1 pclk) | 16, flushed in simulation, order handed over; no spare on a chain | own check |
| routed netlist against the RTL, scan_en at 0 | equivalent | equivalent | sign-off, own check |
| lines and branches covered | 90% | 97.9%, 96.5% | sign-off |
| mutants caught | 85% of all, 70% of control | 93.3% (28 of 30), 100% (20 of 20) | sign-off |
| timing views of scan shift | SS and FF, read back within 3 ps | `its_shift_SS.lib`, `its_shift_FF.lib`, within 2.0 ps of flat timing | own check |
| hand-off views read back | every view | LEF, SS and FF views of both modes, both SDCs, scan chains and spare list agree | own check |
| power at the workload, TT | recorded | 37.07 mW (36.92 in release 1.1) | sign-off |

### Release 1.3 against release 1.2

The table below gives the fix's figures from run whole9 (`make signoff` of
commit 8e24279, signoff/its_eco1.toml), beside release 1.2's from whole8,
unless a row names another run.

| Figure | Release 1.2 | Release 1.3 | Checked by |
|---|---|---|---|
| sign-off | PASS (its) | PASS for its and its_eco1, whole and with `--release`, nothing pending | sign-off |
| cells added / removed / moved / resized | none | 0 / 0 / 0 / 0 | sign-off (frozen, goals) |
| base-layer masks changed | none | none | `make eco-masks` |
| metal and via layers changed | none | M2 to M4 and V1 to V4 for the new wires; M5 to M7 and V4 to V6 where two old routes were removed | `make eco-masks`, plan section 16.5 |
| nets rerouted | none | 12: 4 new, 6 joined, 2 tie nets; no clock net | sign-off (frozen) |
| spares used | none | 2 NOR2x1 and 2 AO21x1 of clusters 7 and 12, at most 17.7 um from the logic they join (bound 45 um) | plan section 16.3 |
| reach left, AO21x1 / other types | 31.6 / 32.5 um | 36.6 / 32.5 um | `make eco-check-spares` |
| setup SS with aging, func / shift | +169.5 / +254.0 ps | +171.9 / +254.0 ps (func TT +266.3, FF +309.7); new paths +246.5 ps (flow) | sign-off, `make eco-paths` |
| hold FF (SS, TT) | +6.0 ps (+20.5, +11.8) | +6.0 ps (+20.5, +11.8); new paths +103.0 ps (flow) | sign-off, `make eco-paths` |
| insertion delay, skew | 243.2 / 53.1 ps | 243.2 / 53.1 ps | own check |
| clock trunk M5 / M6 / M7 | 577 / 1,607 / 1,053 um | 577 / 1,607 / 1,053 um | own check |
| hold buffers, placed cells | 880, 35,050 | 880, 35,050 | own check |
| routed netlist against the fixed RTL | | equivalent; release 1.2's netlist refused | sign-off, own check |
| power at the workload, TT | 37.07 mW | 37.07 mW | sign-off |
| LEF, pin order | | byte-identical to release 1.2 | `make eco-handoff` |
| mutants, coverage | 28 of 30, 20 of 20; 97.9% / 96.5% | 28 of 30 (the same two survivors), 20 of 20; 97.9% / 96.7% | sign-off |
| synthesized cells | 29,060 | 28,827 (the patched RTL, for the equivalence checks) | sign-off |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the review table with every
finding covered, the protocol models (`make model`), the RTL (frozen), the
testbench, the constraints for both modes, the flow to GDS with the spare
clusters, the hand-off views with the timing views of both modes and their
read-back, the whole sign-off of releases 1.0, 1.1 and 1.2, and the
metal-only fix of release 1.3 with its own sign-off configuration
(`signoff/its_eco1.toml`), views and checks.

Open, none of which stands in the pending list:
- Setup at SS fell from +208.0 to +169.5 ps with the spares. The worst
  paths are two input-port paths of release 1.1's five worst, the MSI event
  ID into the range flag and the message queue's ready into its head: the
  repair, which finds no setup violation at any stage, took other choices
  on them once legal placement had made room for the clusters
  (`runs/spares1.rst`). The executor, walker, tracker and register file
  keep 200 ps, on which the spares' reach rests.
- The shift-mode timing views carry the same arcs as the functional views,
  because a timing model keeps no case value, period or budget, so the
  shift mode reaches a chip top only through `its_shift.sdc`. The read-back
  refuses a functional view in place of a shift view by its library name
  alone (`doc/integration.rst`, section 9).
- Two of sign-off's 30 mutants survive, both invisible under the
  specification: a command bit that every command ignores, and a re-read of
  the collection macro during a stall, which returns the word it already
  shows (`runs/whole4.rst`).
- 490 of the 880 hold buffers sit behind input ports, 403 of them on
  axi_rdata: the port budgets count from the mean clock arrival with a
  least input delay of 0, and only an earlier clock on those registers
  would remove them (`runs/causes1.rst`). The kit's delay cells, which the
  flow's cell list bars, were not tried.
- The hold margins of the clock tree and global route stages (8 and 5 ps)
  were derived on the layout of release 1.0; on that of release 1.1 their
  estimates were up to 10.7 and 5.5 ps optimistic over the few endpoints
  they repaired, and the ECO on extracted parasitics covers the rest
  (`runs/whole6.rst`, section 7).
- CI takes 22 minutes (1,314 s for a run of `.ci/run` from a clean clone
  of ee9138f with an empty HOME, the ECO's checks included), over the
  20-minute aim, because sign-off's mutant check compiles and runs the
  mutated design for most of it; the ECO's lock, design and bench checks
  (2 minutes 48 seconds) run in the layout half beside it. An earlier run at
  89e64df, with the machine less idle, took 37 minutes. The ECO's mutants
  and coverage run in `make signoff` only.
- The testbench reaches the review's model case M3 (a SYNC in the cycle an
  MSI enters the pipeline) only to within an APB access, because a
  command's start is not visible at the ports to the cycle. Two tests
  (a core reset as a walk faults, a fill under INV's quiesce) each rest on a
  one-cycle window found by a sweep, and stop reaching it if pipeline depths
  change.
- The timing views carry no path exception, so the reset inputs' bounds and
  any budget reference pin stay in `its_func.sdc` (`doc/integration.rst`).
- The spare clusters' tie nets hold 36 inputs each, which the repair
  reports and leaves (`tools/README.rst`).
- The fix's directed test checks that a refused MAPTI sends no message, but
  a MAPTI sends none in release 1.2 either; the hazard of the old rule, a
  set-pending message for an INTID below 8192, is covered by the MSIs that
  the test sends after each refusal. An ITE that software writes into memory
  with an INTID below 8192 is still translated, and MOVI and DISCARD act on
  it: the specification does not rule on such an entry, and no test covers
  it.
- The ECO's join points come from a simulation of the cones
  (`make eco-join-points`), which finds candidates only; the routed
  equivalence proof against the patched RTL is what decides. The same proof
  of release 1.2's netlist against the patched RTL ends undecided rather
  than with a trace, which the ECO's checks count as the refusal it must
  give.
- Used spares leave cluster 7 with 2 NOR2 and no AO21 and cluster 12 with
  no AO21, so the reach to the nearest AO21 grew from 31.6 to 36.6 um, still
  within the 45 um bound.

## Using the repository

Test command: `make ci`

`make ci` runs sign-off's checks of the RTL and testbench with coverage and
mutants, the project's own mutants, the flow through placement with the
equivalence proof of the placed netlist, sign-off's early checks, the
floorplan check and the spare check, and the lock, design and bench checks
of the ECO's configuration on its patched copy. It needs about 22 minutes
and 27 GB.

| Target | What it does | Time on 8 cores |
|---|---|---|
| `make bench` | the testbench's twelve runs on the RTL | 5 minutes on 4 threads, mostly the build |
| `make handoff` | synthesis, layout to GDS and every hand-off view, into `build/its/handoff/` | 10 minutes |
| `make handoff-check` | reads every view back against the routed layout | 1.5 minutes after `handoff` |
| `make check-spares` | the spare clusters of the placed design against the plan, with two bad copies | 20 seconds after `place` |
| `make signoff` | clones the committed design, rebuilds release 1.2 and signs it off with the own checks, then builds the fix of release 1.3 on it and signs that off too | 80 minutes, 27 GB (whole9; whole8, release 1.2 alone, took 56) |
| `make eco` | the metal-only fix of release 1.3 on release 1.2's routed database, to GDS, in `build/eco1/` | 5 minutes after `handoff` |
| `make eco-handoff` | the fix's hand-off views, into `build/eco1/handoff/` | 4 minutes after `eco` |
| `make eco-checks` | the own checks on the fix's database, each with its bad input | 15 minutes after `eco-handoff` |
| `make eco-masks` | GDS of release 1.2 against the fix's, layer by layer | 2 minutes after `eco` |
| `make eco-join-points` | nets where the fix's condition can join release 1.2's netlist | 30 seconds |
| `make unit-sizes` | synthesized cells of each unit, for the size plan | 1 minute |
| `make hold-buffers` | the routed design's hold buffers by the pins they reach | 1 minute after `handoff` |
| `make hold-causes` | scan links, estimated and extracted slack of every endpoint, and placement repair buffers, summed up | 6 minutes after `handoff` |
| `make equivalence-routed` | proves the routed netlist equal to the RTL with scan_en at 0 | 2 minutes after `handoff` |
| `make model` | the Murphi protocol models, outside CI; needs Debian's `rumur` package | 5 minutes |

Everything is built under `build/`.
`make signoff SIGNOFF_RECORD=--record` also writes `runs/signoff.csv`, with
the figures of both configurations.

## Documents

- `doc/interface.rst`: ports, registers and behaviour (the specification).
- `doc/plan.rst`: the design plan, with the floorplan, clocking, power grid,
  budgets, sizing, the RTL freeze and the releases.
- `doc/integration.rst`: notes for chip integration on the hand-off views,
  with the spare cells and what release 1.3 changes;
  `doc/figures/its_spares.png` shows the clusters and
  `doc/figures/its_eco1.png` the wires of the fix.
- `doc/design_review.rst`: review findings and the test or run for each.
- `model/README.rst`: the Murphi models.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something; `runs/eco1.rst` holds the ECO's runs and its release run.
- `eco/`: the fix of release 1.3, as patches to the RTL and testbench and
  the spare wiring that `flow/metal_eco.mk` applies.

## Tools

The sign-off command `signoff` (installed on the build machine) is a tool the
project needs, and only its SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs are listed in `tools/README.rst`.
