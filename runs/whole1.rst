====================================
Run whole1: first whole sign-off run
====================================

The whole sign-off (``signoff run signoff/its.toml -j 4``) was run on a copy of
the r05 layout, with the RTL of 08d27d5, in 83 minutes. Its verdict was
SIGNOFF FAIL. The lines below are from its report.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 29 constant outputs not listed under [[allow]]
           fail unread_input: 11 unread inputs not listed under [[allow]]
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 4.1481 % (at most 3), 29 mV at u_replay_buf.u_mem (111.634, 7.584)
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for its
   SIGNOFF FAIL its (not signed off): 25 passed; failed: mutants, structure, ir, record

Every other check passed: lock, design, bench, coverage, gatesim, size,
equiv, rtl, crossings, placement, macros, grid, routing, power, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals.

=============================== ===========================
Figure                          Value
=============================== ===========================
setup slack (func, SS)          +160.1 ps
hold slack (FF)                 +13.2 ps
clock latency, skew (TT)        220 ps, 12.6 ps
power (workload)                37.0 mW
IR drop                         4.15% (VDD)
placed cells                    39,163
utilization after routing       61.4%
core area                       19,782 um2
lines and branches covered      97.9%, 96.5%
mutants caught                  83.3% of 30, 80% of 20 in control logic
DRC violations                  0
=============================== ===========================

The structure misses are fixed by listing the outputs that the specification
fixes and the inputs it ignores, each with its reason. The IR drop was first
put down to feeding the grid only at the eight M9 pin shapes. The analysis of
run r06 (runs/ir.rst) found the cause in the M6 pitch, which left at most one
VDD strap across the replay buffer. The five mutant survivors are listed in
the pending list, each needing a better test. The record check needs a run
with ``--record``.
