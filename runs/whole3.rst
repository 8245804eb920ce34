======================================================
Run whole3: whole sign-off of commit f60965e, recorded
======================================================

``make signoff SIGNOFF_RECORD=--record`` cloned commit f60965e into the build
folder, rebuilt it to GDS and the hand-off views (10 minutes on eight
threads, the same layout as r06), and ran the whole sign-off on eight cores
in 62 minutes, followed by the project's own checks. The sign-off command
gave SIGNOFF PASS and wrote runs/signoff.csv. The design is still not signed
off, because the project's own cell check misses the planned size.

1 Sign-off report
=================

.. code-block:: text

   PASS  slack        42 of 42 items passed, 444 s
   PASS  clocks       16 of 16 items passed, 1268 s
   PASS  coverage     3 of 3 items passed, 1444 s
   PASS  gatesim      24 of 24 items passed, 1745 s
   PASS  ir           2 of 2 items passed, 1783 s
   PASS  mutants      2 of 2 items passed, 3719 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS its: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock was not applicable because the clone in the build folder has no locked
copy of the limits beside it; CI compares the lock on every landing. The
kit has no antenna rules, and the block has no partitions, views to rebuild
or frozen database.

Slack in ps, worst over all paths of each mode and corner, from the sign-off
timing with extracted parasitics, 5% OCV, the aging at SS and the macro
derate:

====== ====== ========== ========
Mode   Corner Setup      Hold
====== ====== ========== ========
func   SS     +174.6     +26.2
func   TT     +267.7     +21.3
func   FF     +310.9     +13.4
shift  SS     +261.4     +26.2
shift  TT     +532.1     +21.3
shift  FF     +664.0     +13.4
====== ====== ========== ========

The other figures of the run:

=============================== =====================================
Figure                          Value
=============================== =====================================
clk mean arrival (SS, TT, FF)   207 ps, 150 ps, 120 ps
clock skew, port skew           16.3 ps, 4.3 ps at SS
clock slew (TT)                 31.9 ps
data slew, worst (SS)           84.5 ps (limit 100 ps)
power (workload, TT)            37.0 mW, 33.1 mW of it in the macros
IR drop                         1.50% VDD, 1.01% VSS
placed cells                    39,098
utilization after routing       61.3%
die, core                       177.12 x 118.08 um, 19,782 um2 core
signal wire                     243,008 um, 0 router violations
DRC violations                  0 (28,618 markers in stock rules)
lines and branches covered      97.9%, 96.5%
mutants caught                  26 of 30 (86.7%), 17 of 20 control
=============================== =====================================

2 Mutant survivors
==================

The survivors are listed below. Two of them have own mutants that the bench
catches (``make own-mutants``), but the sign-off versions differ. Its mutant
runs start from all ones, and device-cache way 1 is only exposed when an
unwritten SRAM word reads as zero. Its tracker mutant sits in one generated
entry's compare, so it shows only when that entry holds the last message of
a SYNC's target with another INTID.

============================================ ======== ===================================
Mutant                                       Draw     Reason it survives
============================================ ======== ===================================
u_dc_way1.we stuck at 0                      all      only costs walks when the macro
                                                      starts from ones
command buffer write data bit 57 stuck at 0  all      a field the specification ignores
'~compare_match_intid_q' stuck at 0          all      one entry of 96; caught since by
                                                      the SYNC sweep (run ci157)
stall inverted in the collection macro's     all      redundant re-read during a stall
enable
table walker 'finishing' stuck at 1          control  not found by the bench
fill_want ignores the quiesce request        control  caught only by an RTL assertion
APB request clear condition stuck at 1       control  not found by the bench
============================================ ======== ===================================

After whole3 the bench gained a SYNC against each of the 96 tracker tags held
last in turn (commit a3097cf). In ``make ci`` from a clean clone of 157a259
(run ci157, about 48 minutes) the mutant check then caught 27 of 30 (90%)
and 17 of 20 in control logic; the tracker survivor is caught, and the own
mutant entry37_intid_always is caught from zero and all-ones starts. The
device-cache survivor only costs walks: from an all-ones start the unwritten
word reads a SIZE of 31, which accepts every EventID, and every later walk
reads the DTE from memory again, so no port shows it.

3 Own checks
============

=========================== ================================= =========
Check                       Figure                            Result
=========================== ================================= =========
floorplan and scan          every rule met                    pass
clk insertion delay (SS)    235.4 ps (limit 350)              pass
clk skew (SS), macros in    44.1 ps (limit 80)                pass
clock trunk below M5        0 segments                        pass
SLVT share                  1.1% (limit 32%)                  pass
late cell derate at SS      1.09 (OCV 0.05 and aging 0.04)    pass
starting utilization        52.99% (53%)                      pass
placed cells                39,098, 21.8% under 50,000        miss
four-state reset            11 control outputs known          pass
scan shift, routed netlist  16 chains, 0 mismatches           pass
=========================== ================================= =========

Each own check was also run on its bad input and refused it. The cell count
stays in the pending list. The make target stopped at the cell check, so
the four-state and scan shift simulations were run from the clone by hand
with the same targets; ``make signoff`` now carries on past a failing check.
