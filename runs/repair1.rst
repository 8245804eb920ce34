=====================================================================
Runs pre1, bench2, m1, t8 to t11, spares50 and whole15: reset repair
=====================================================================

Three faults were repaired together and laid out once: ready and valid
ports that stayed 1 until the next clock edge after their reset was
asserted, a held APB response that a core reset could reload while the
pclk side took it, and a clock-trunk check that took any metal below M5
touching a pin as pin access (review findings W1 to W7). This record gives
the runs that showed each fault, the runs of the repaired design, and the
layouts of both outlines built from it.

1 The faults before the repair (run pre1)
=========================================

The locked testbench checks the readies and valids 0.01 ns after rst_n
falls between clk edges in the core-reset run, checks apb_pready just after
presetn falls, and asserts presetn in a cycle with apb_pready at 1 in the
APB-reset run. Built on the RTL of commit d34fdfc (before the repair) with
the bench's build options and run at 0.909 ns from seed 1:

.. code-block:: text

   test=core_reset   BENCH FAIL: cycle 4218: ready high after rst_n fell: msi_ready 0 redist_ack_ready 1 axi_rready 1 axi_bready 1
   test=apb_reset    BENCH FAIL: cycle 6767: APB PREADY high after presetn fell

The assertion on the held response (its_regs: the held response changes
only in a cycle that served a request, in reset too) was then added to the
same RTL, with the rest of the repair of section 2 in place and only the
held response's clock gate as before:

.. code-block:: text

   test=core_reset   [3840000] %Error: its_regs.sv: Assertion failed in its_tb.dut.u_regs: held response changed in a cycle that served no request
   test=apb_reset    BENCH PASS
   test=workload     BENCH PASS

At 3,840 ns the core-reset run asserts rst_n while a register write is in
flight. The response of that write (data 0, error 0) was reloaded with
data 0 and error 1 at the next clk edge in reset, through the access gate
whose enable held !rst_n. A first form of the assertion, without its guard
on the first two edges, also fired at power-up (1 ns) in every run, where
the power-up reset reloaded the word.

2 The repair and the bench (run bench2)
=======================================

- The flops that drive msi_ready, redist_ack_ready, redist_msg_valid,
  axi_rready and axi_bready, the two valid flags of each of the AR, AW and W
  queues and apb_pready take the synchronized reset of their domain
  asynchronously (commit 1dc685b). Twelve flops; every output is still a
  flop's output.
- The held response has a clock gate of its own, enabled only by serve
  (commit 7ea3de6). In reset request_sync is 0, so nothing is served and
  the held word does not change.
- The assertion leaves out the first two edges of a simulation (commit
  792c7a3). From random and all-ones starts the response gate's latch can
  pass the first edge, and the simulator's $past reads 0 before its first
  sample, so without the guard it fired at time 0 from those starts.

The bench, built at commit 792c7a3, passed all 12 runs at 0.909 ns and at
1.111 ns from seed 1, and the 12 runs at 0.909 ns from all ones and from
three random starts (``+verilator+rand+reset+2`` with seeds 2 to 4): 72
runs, none with a failed assertion. The 14 own mutants (``make -j3
own-mutants``, compiled at -O0 from commit be127a5) were all caught from
every start that they run from, 19 runs in 4 minutes 27 seconds.

Synthesis of the repaired RTL gives 28,466 cells by its own count (28,457
by sign-off's), 7,100 of them registers (28,208 before), with 18 flops of an asynchronous reset: the six of the
reset synchronizers and the twelve above. The assertion does not reach the
netlist: synthesis of the RTL of commits 7ea3de6 and 792c7a3 gave the same
bytes (``its.v`` d5740a91...).

3 Main layout (run m1)
======================

The main layout was rebuilt from the new netlist with the flow unchanged.
At the ECO stage the flow read +65.2 ps of setup at SS (0.909 ns) and +8.3
ps of hold at FF, with no DRC, and global route had no overflow (tightest
area 90%). Placed cells rose from 35,578 to 35,905 and the SLVT share fell
from 11.4% to 11.0%.

The first hand-off stopped at the scan view: the chain rules saw chain 0
stop after 466 flip-flops. Repair at the global-route stage had put
rebuffer29106, a CKINVDCx20, behind the INVx6 on the QN net of
u_tracker.g_entry[70].target_q[0], and the netlist walks of the chain
rules, the scan view and its read-back knew only INV and BUF cells as
repeaters. They now take CKINVDC cells as inverters (commit 96de8c2), and
the clock-tree walk passes them too. The layout itself was unchanged.

Sign-off's slack, electrical and clocks checks on this layout (run q_its,
``--only slack,electrical,clocks``) passed with +65.8 ps of setup and +8.0
ps of hold.

4 Tall layout (runs t8 to t11)
==============================

====== ======================================================= ==========================================
Run    Floorplan                                               Global route
====== ======================================================= ==========================================
t8     t7 as released (stack a keep-out and both halos, 15.12  42 overflows on 9 edges, 3 of them
       um, below the row)                                      horizontal, at x 50.7 to 67.3 um, y 114.6
                                                               to 133.1 um: the mouth of the device
                                                               pair's channel and the gap east of it
t9     t8 with a soft blockage over the gap east of the        42 overflows on 8 edges, moved west: x
       channel, one way wide                                   23.4 to 24.5 um and 37.6 to 38.8 um, y
                                                               116.9 to 123.1 um
t10    stack and table 20.52 um below the row, no gap          none, tightest area 90% at (62.7, 114.0)
       blockage (kept)                                         um; setup +174.3 ps, hold +7.2 ps at FF;
                                                               328,315 um of wire
t11    stack and table 18.36 um below the row                  none, tightest area 97% at (38.8, 124.3)
                                                               um; setup +163.9 ps, hold +5.7 ps at FF;
                                                               330,265 um of wire
====== ======================================================= ==========================================

Over a macro only M6 runs west to east, so below M6 every wire from the
channel between the device pair's pins to the tracker and the east pins
passes through the gap between the stack and the row. The new netlist
needed a little more of it than t7's, and the gap's logic took the
horizontal tracks at the channel's mouths. Keeping logic out of the east
half only moved the demand to the west half (t9). A wider gap gives both
halves more tracks: t10 keeps 7 points more than t11 at the tightest spot,
and better slack, so it was kept (commit e793133). The stack's band is now
20.54 um tall on the M4 track, and the centre region between u_cmd_buf and
the stack 21.5 um.

t10 was taken to GDS. At the ECO stage the flow read +180.4 ps of setup at
SS (1.111 ns) and +7.0 ps of hold at FF, with no DRC; 35,226 placed cells,
3.7% SLVT, 931 spare cells in 49 clusters (882 spares, 49 ties).

The corrected trunk check then found one trunk segment below M5:

.. code-block:: text

   _07858_: 0.414 um on M3 from (78.156 30.420) to (78.174 30.834), 0.087 um beyond the reach of its nearest pin

_07858_ runs from the clock gate of tracker entry 13 (GCLK) to the buffer
below it in the next row (A), 0.36 um apart, and the router joined them
with M2 landings and that M3 jumper. The ECO stage now routes every trunk
net with such wire again with M5 to M7 as its only wire layers (commit
d0a260b). On t10 it rerouted _07858_ alone, which kept only landings below
M5 (M2, M3 and M4 within the reach of each pin) with no DRC, and the check
then found none. On the main layout the stage found no such net and its
DEF stayed the same bytes.

Sign-off's slack, electrical and clocks checks on t10 before that reroute
(run q_tall) passed with +185.0 ps of setup and +6.9 ps of hold.

5 Trunk check and spare reach
=============================

The trunk check's fault cases on both layouts (``make check-trunk``):

.. code-block:: text

   main   check_trunk: 474 trunk segments off M6 to M7        refused, as it must
   main   clknet_0_clk: 20.024 um on M4 from (94.212 43.572) to (114.236 43.596), 19.646 um beyond the reach of its nearest pin
          check_trunk: 1 trunk segments off M5 to M7          refused, as it must
   tall   check_trunk: 542 trunk segments off M6 to M7        refused, as it must
          check_trunk: 1 trunk segments off M5 to M7          refused, as it must

The added M4 wire starts at the centre of the input pin of
clkbuf_leaf_0_clk, on the M4 track, and the check before the repair, which
took any shape within 0.3 um of a pin as pin access, had passed it. Both
layouts have no trunk segment off M5 to M7 with the corrected rule: the
clk trunk carries 443, 1,656 and 1,215 um on M5, M6 and M7 in the main
layout and 534, 1,574 and 1,186 um in the tall one, and 18 to 56 um of pin
access on each of M2 to M4.

Run spares50 is the tall layout's spare check at the reach that its own
slack gives, 50 um from 180.4 ps by the sum of plan section 13.3 (commit
392a485): every register of the four control units, 99.9% of the
core's 31,826 cells and 97.4% of the macro row's 2,469 have the spares of
two fixes within reach. At the main layout's 42 and 43 um the shares are
98.9%, 74.4% and 99.7%.

6 Whole sign-off (runs whole15a and whole15)
============================================

Run whole15a, ``make signoff SIGNOFF_RECORD=--record
SIGNOFF_RELEASE=--release`` at commit de96989, was stopped: the sign-off
command refuses the two options together ("CI and releases compare figures
with the record; write it in a run of your own"), so the record and the
release bars need separate runs.

Run whole15, ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
commit 9f334ec, rebuilt both layouts from nothing (the final DEFs and
routed netlists are the same bytes as those of runs m1 and t10: ed5cbc78...
and e4bb18c8...) and signed off each configuration:

.. code-block:: text

   SIGNOFF PASS its: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS its_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS its_tall: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Their figures are in runs/signoff.csv at commit bfef18c. The table gives
the slacks by mode and corner (ps).

============= ========== ========== ========== ========== ========== ==========
Configuration setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
============= ========== ========== ========== ========== ========== ==========
its func      +65.8      +128.7     +157.6     +21.5      +14.7      +8.0
its shift     +5,715.7   +5,797.1   +5,825.1   +21.5      +14.7      +8.0
its_900 func  +267.8     +330.7     +359.6     +21.5      +14.7      +8.0
its_tall func +184.9     +272.9     +312.7     +19.7      +13.5      +6.9
its_tall shft +5,656.4   +5,757.3   +5,808.6   +19.7      +13.5      +6.9
============= ========== ========== ========== ========== ========== ==========

Static drop (VDD, VSS): its 1.27%, 1.01%; its_900 1.04%, 0.83%; its_tall
1.15%, 1.19%, each worst inside u_replay_buf. Power at the TT workload:
45.30, 37.30 and 37.11 mW (40.29, 33.14 and 33.14 mW in the macros).
Coverage 98.2% of lines and 96.7% of branches at 1.1 GHz, 97.9% and 96.7%
at 900 MHz; 28 of 30 mutants and 20 of 20 control mutants caught in each.

The project's own checks of both outlines then ran. All passed and refused
their bad inputs, except the hand-off check of the main layout: the FF
timing view written in the 900 MHz session differed from the shipped one
by 0.01 ps in one value (the fall minimum pulse width of clk, 55.66
against 55.65 ps), over the comparison's 0.001 ps. The figures of the own
checks: clk insertion delay 238.8 ps and skew 51.1 ps (main), 250.0 and
57.0 ps (tall); hold buffers 1,347 with 41 on scan links (main), 906 with
51 (tall); no trunk segment off M5 to M7 in either; all 16 chains shifted
in the routed netlists; both routed netlists proved equivalent to the RTL
with scan_en at 0; the four-state reset runs passed; 969 spares in 51
clusters (main, two fixes in reach of 99.4% of the core, 75.7% of the
macro row and 99.7% of the control units' registers) and 931 in 49 (tall,
at 50 um 99.9%, 97.4% and 100%).

The comparison now takes two decimals printed with the same digits and one
unit apart in the last as a rounding step, lists each, and must refuse a
copy with one value two steps apart (commit 0bb6801). ``make
handoff-check`` at that commit, on the working build whose DEFs are the
bytes of whole15's, passed for both outlines and listed the one rounding
step; the new bad copy was refused (0.02 at line 7471).

7 CI (run cibfe)
================

``.ci/run`` from a clean clone of commit bfef18c, with an empty HOME,
passed in 1,327 s (22 minutes 7 seconds). The halves report their own
times:

.. code-block:: text

   ci-layout: 458 s, exit 0
   ci-function: 1323 s, exit 0

The layout half fell from 1,005 s (run cidb1) to 458 s, since the own
mutants now compile without optimization. The function half, sign-off's
own checks of the RTL, bench, coverage and mutants, took 1,323 s against
1,283 s and alone sets the time, which stays over the 20-minute aim.

8 What was not run
==================

- No whole sign-off after commit 0bb6801, and no ``signoff run
  --release`` of the three configurations on whole15's rebuild.
- The ECO stage's test for a trunk net left below M5 after its reroute has
  not been seen to fail; the trunk check, which applies the same rule to
  the final DEF, has.
- The timing views of release 2.1 were never compared with the new rule,
  and the corrected trunk check was not run on release 2.1's layout.
