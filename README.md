# Codling-ITS: ITS command processor

The ITS command processor translates MSI writes from the devices of one I/O
quadrant into set-pending messages for 128 redistributors, and executes the
interrupt translation commands that software queues in memory. It is one flat
block (`its`) on ASAP7, with about 50,000 standard cells and nine SRAM macros,
closed at 900 MHz at SS with the long-life aging derate and handed to chip
integration as GDS, SS and FF timing views, pin order and a clock-trunk report.

Status: trial netlist in progress; the design is not signed off.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| core clock at SS with aging | 1.111 ns | not yet measured | | |
| hit throughput | 100 per 100 cycles | not yet measured | | |
| hit latency | at most 5 cycles | not yet measured | | |
| placed cells | about 50,000 | not yet measured | | |

## Documents

- `doc/interface.rst`: ports, registers and behaviour (the specification).
- `doc/plan.rst`: the design plan, with the floorplan, clocking and derivations.
- `doc/design_review.rst`: review findings and their tests.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The sign-off command `signoff` (installed on the build machine) is a tool the
project needs: only its SIGNOFF PASS counts as signed off. Synthesis,
place-and-route, simulation and equivalence tools, their versions and which
step each runs are listed in `tools/README.rst`.

Test command: `make ci`
