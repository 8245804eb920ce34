=================================================
Run whole2: whole sign-off of r06, stopped early
=================================================

``make signoff SIGNOFF_RECORD=--record`` was started on commit 171c92f. It
cloned the commit, rebuilt the layout to GDS in 10 minutes (the same figures
as r06) and ran the whole sign-off on eight cores. After 40 minutes the gate
simulation of the routed netlist had failed, and the run was stopped in the
mutant check, whose bench was then out of date. Its record was not written.

1 Result
========

Every check that finished passed except gatesim:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1668 s
           fail final/test=capacity: fails from seed1, ones: BENCH FAIL: cycle 60871:
           command #874 op 0x08 slot 106 completed without writing its table entry
   PASS  ir           2 of 2 items passed, 1676 s

The checks placement, size, grid, structure, design, lvs, parasitics,
electrical, slack (42 items), corners, equiv, crossings, rtl, bench,
exceptions, constrained, clocks, sdc, routing, coverage, power, macros, drc
and ir passed. lock was N/A, because the clone in the build folder has no
locked copy beside it; CI compares the lock on every landing. mutants, goals
and record did not finish.

2 Diagnosis
===========

The run capacity queues ten MAPDs to devices drawn at random, and two of
them named the same device, so two queued commands wrote the same DTE with
the same value. The scoreboard gave each write to the first queued command
that matched, so both went to the first MAPD, and the second completed with
no write of its own. Whether the first MAPD had already left the queue when
the second write came depends on when the testbench read CREADR, which the
routed netlist shifts by 62 cycles from the synthesized one (the APB crossing
resolves on another edge in a simulation without delays). So the run passed
on the RTL and the synthesized netlist and failed on the routed netlist from
two of four starts.

3 Fix
=====

A table write now goes to the oldest queued command that matches and has
not yet seen its write (commit 7efdffb). The gate-level bench of whole2,
rebuilt with the fixed scoreboard, passed run capacity from seed1, seed2
and a start of all ones. The design was not changed. The next whole run
(whole3) was started on the commit with the fix and the new tests.
