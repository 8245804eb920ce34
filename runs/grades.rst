==================================================================
Runs whole12, rel7 and rel8: release 2.1, one layout at two grades
==================================================================

``make signoff SIGNOFF_RECORD=--record`` cloned commit 26505eb into the
build folder, rebuilt it to GDS and the hand-off views, and signed the one
layout off in both configurations, ``its`` (1.1 GHz, clk 0.909 ns) and
``its_900`` (900 MHz, clk 1.111 ns), one after the other on eight cores.
The project's own checks followed. The whole run took 52 minutes. Both
configurations gave SIGNOFF PASS, every own check passed, and nothing is
pending. runs/signoff.csv holds the figures of both, under the names its
and its_900, and neither record replaced the other. The release bars then
ran on the same rebuild, run rel7 for its and rel8 for its_900 (section 5).

1 Same layout as release 2.0
============================

Commit 26505eb changed constraints/clocks.tcl and the mode files, so every
stage of the flow ran again. The constraints of the 1.1 GHz grade are the
same as before, so the rebuild gave release 2.0's layout. Release 2.0's
files from run whole11 were copied aside before the run, because ``make
signoff`` removes its clone folder first, and ``make compare-release``
compared the rebuild with them:

.. code-block:: text

   cmp build/its/final/its.def .../rel20_whole11/final/its.def
   cmp build/its/final/its.v .../rel20_whole11/final/its.v
   built    top its, 207 cells, 383131 shapes, dbu 0.00025
   release  top its, 207 cells, 383131 shapes, dbu 0.00025
   RESULT gds: same content
   RESULT gds: the layouts differ
   compare_gds refused a GDS with one shape moved, as it must
   compare-release: DEF and netlist are the same bytes, the GDS the same content

The GDS differs in bytes only in its header, which holds the time of
writing. The hand-off views were compared in the same way: LEF, pin order,
netlist, both SPEF files, scan chains, spare list and clock-trunk report
are the same bytes as release 2.0's, the four timing views are the same
after their first line, which names the writer, and ``its_func_1100.sdc``
and ``its_shift_1100.sdc`` hold the same constraints as release 2.0's
``its_func.sdc`` and ``its_shift.sdc``.

2 Sign-off report
=================

Some lines of the report of its_900, with a few of the items under them:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 115 s
      pass setup/func/SS: 0.24579 ns (at least 0), redist_ack_valid to u_redist_port.ack_data_q[5]$_DFFE_PP_/D
      pass hold/func/FF: 0.00778 ns (at least 0), apb_paddr[7] to u_apb_if.xfer_addr_q[7]$_DFFE_PP_/D
      pass recovery/func/SS: 0.99531 ns (at least 0), presetn to u_por_reset_sync.sync_stage[1]$_DFF_PN0_/RESETN
      pass output_setup/shift/SS: 5.711 ns (at least 0), u_tracker.g_entry[80].target_q[0]$_DFF_P_/QN to scan_out[14]
   PASS  bench        16 of 16 items passed
      pass clock/clk: period_ns is 1.111; the runs applied 1.112 ns
   PASS  power        4 of 4 items passed, 632 s
      pass total: 37.18 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
      pass drop/VDD: 1.0411 % (at most 1.5), 7.29 mV at u_replay_buf.u_mem (111.634, 7.584)
      pass drop/VSS: 0.83043 % (at most 1.5), 5.81 mV at u_replay_buf.u_mem (111.634, 7.584)
   PASS  clocks       16 of 16 items passed, 562 s
      pass port_skew/func/SS/clk: 0.012502 ns (at most 0.05555), u_axi_mgr.aw_valid_q[1]$_SDFF_PP0_/CLK at 0.1888, mean 0.2013
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS its_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The report of its ended on ``SIGNOFF PASS its: 27 passed`` with the figures
of run whole11. lock was not applicable in the clone, which has no locked
copy of the limits beside it; ``signoff lock`` in the working checkout gave
LOCK PASS with nine locked files. The kit has no antenna rules, and the
block has no partitions, frozen database, listed faults or committed views
to rebuild.

3 Both grades
=============

The table below gives the worst slack of each mode and corner, with
extracted parasitics, 5% OCV, the aging at SS and the macro derate.

=============================== =================== ===================
Figure                          1.1 GHz (its)       900 MHz (its_900)
=============================== =================== ===================
clk period                      0.909 ns            1.111 ns
setup, func, SS / TT / FF       +43.8 / +114.0 /    +245.8 / +316.0 /
                                +145.4 ps           +347.4 ps
setup, shift, SS / TT / FF      +5,711.0 / +5,788.4 the same
                                / +5,827.2 ps
hold, func, SS / TT / FF        +18.8 / +13.0 /     the same
                                +7.8 ps
hold, shift, SS / TT / FF       +18.8 / +13.0 /     the same
                                +7.8 ps
recovery, func, SS              +793.3 ps           +995.3 ps
port skew at SS, limit          12.5 ps, 45.5 ps    12.5 ps, 55.6 ps
power at the workload, TT       45.16 mW            37.18 mW
of it in the macros             40.29 mW            33.15 mW
leakage                         1.278 mW            1.278 mW
static drop VDD / VSS           1.27 / 1.01%        1.04 / 0.83%
mutants, coverage (lines)       28 of 30, 98.2%     28 of 30, 97.9%
=============================== =================== ===================

Every functional clk path is bounded by one period, and the port budgets
are the same in ps in both grades, so the functional setup slack rose by
exactly the 202 ps by which the period grows, at every corner. Shift mode
runs both clocks at 10 ns in both grades and holds the same constraints,
so its figures are the same. Hold does not depend on the period, and the
layout and its clock tree are the same, so the hold figures are the same
to the last digit of the report. The power fell by 7.98 mW: the macros by 7.15 mW,
because the specification's macro power at 900 MHz replaces the scaled
figures, and the standard cells' dynamic power by 0.83 mW, in proportion
to the clock (0.818), while leakage stayed. The static drop fell with the
power, at the same place, the replay buffer.

The line coverage of the 900 MHz bench is 3 lines lower (970 of 991 lines
against 973). The bench runs
pclk at 10 ns in both grades, so the core sees each APB access over a
different number of cycles, and the random runs interleave walks and
replays differently. At 1.111 ns no walk was found stale as it started
(the END_STALE branch of the walker's WALK_START state), and the walker's
ITE request met a low ARREADY, which it did not at 0.909 ns. Branch
coverage is 96.7% in both.

4 Worst paths
=============

The five worst setup paths at SS in func mode are the same in both grades,
202 ps apart. All start at a redistributor or MSI input, whose budget is
the same in ps.

========== ========== ================================ ===============================
1.1 GHz    900 MHz    Start                            End
========== ========== ================================ ===============================
+43.8      +245.8     redist_ack_valid                 u_redist_port.ack_data_q[5]
+43.9      +245.9     redist_ack_valid                 u_redist_port.ack_data_q[11]
+43.9      +245.9     redist_msg_ready                 u_redist_port.level_q[1]
+44.0      +246.0     redist_ack_valid                 u_redist_port.ack_data_q[7]
+44.8      +246.8     msi_eventid[11]                  u_msi_in.head_bad_q
========== ========== ================================ ===============================

The five worst hold paths at FF are the same in both grades and both
modes. They run from an APB input into its first register, whose budget
has a least input delay of 0.

========== ========== ================================ ===============================
1.1 GHz    900 MHz    Start                            End
========== ========== ================================ ===============================
+7.8       +7.8       apb_paddr[7]                     u_apb_if.xfer_addr_q[7]
+8.1       +8.1       apb_pwdata[31]                   u_apb_if.xfer_wdata_q[31]
+8.4       +8.4       apb_paddr[9]                     u_apb_if.xfer_addr_q[9]
+8.9       +8.9       apb_pwdata[15]                   u_apb_if.xfer_wdata_q[15]
+8.9       +8.9       apb_pwdata[23]                   u_apb_if.xfer_wdata_q[23]
========== ========== ================================ ===============================

The path-delay group, the APB crossing into u_regs, keeps +191.9 ps at
1.1 GHz and +393.9 ps at 900 MHz, because its bound is one clk period.

5 Release bars
==============

After whole12, ``signoff run --release`` ran on the same rebuild, in the
clone, for each configuration: run rel7 for its and run rel8 for its_900.
Their record checks compared the figures with the rows that whole12 had
just written.

.. code-block:: text

   signoff 1.6d: its (block, asap7); logs in build/signoff/rel7
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS its: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: its_900 (block, asap7); logs in build/signoff/rel8
   PASS  record       17 of 17 items passed, 0 s
      pass setup_slack_ns: 0.24579, recorded as 0.24579 (within 0.0222)
      pass power_mw: 37.185, recorded as 37.185 (within 0.744)
   SIGNOFF PASS its_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The two took 44.5 minutes, one after the other, most of it in the mutant
check of each.

6 Own checks and views
======================

The checks of the layout itself ran once, because both grades share it:
floorplan, spares (routed), clock insertion and skew, clock trunk, cells,
hold buffers, the four-state reset simulation, the scan shift of every
chain and the equivalence of the routed netlist. Their figures are those
of run whole11 (runs/whole10.rst): insertion delay 236.7 ps, skew 46.9 ps,
trunk on M5 / M6 / M7 653 / 1,835 / 987 um, 1,157 hold buffers.

The checks whose figures depend on the period ran for each grade.
``make handoff-check`` read all four written constraint files alone on the
routed netlist and held each to its grade's locked periods:

.. code-block:: text

   Against the locked periods of the grade (clk 1111.0 pclk 10000.0, ps):
     item                                          written                   locked  result
     period of clk                                  1111.0                   1111.0  pass
     bound pclk to clk synchronizers                1111.0                   1111.0  pass
     bound APB held request to clk                  1111.0                   1111.0  pass
     bound presetn to clk                           1111.0                   1111.0  pass
     bound rst_n to clk                             1111.0                   1111.0  pass
     scan budgets at 40%, within 0.05 ps          32 of 32    clk 444.4, pclk 4000.0  pass
   RESULT its_func_900: pass

It refused the 1.1 GHz functional constraints given under the 900 MHz
name, on the clk period and on every bound that follows it. The timing
views and parasitics of the 900 MHz grade, written in sessions of their
own, equal the shipped ones:

.. code-block:: text

   its_SS.lib               equal after the first line
   its_FF.lib               equal within 0.001, largest difference 0.00012 at line 8546
   its_shift_SS.lib         equal after the first line
   its_shift_FF.lib         equal after the first line
   its_SS.spef              equal after the first line
   its_FF.spef              equal after the first line
   RESULT grades: pass

The one difference is the minimum period of clk at FF, 493.19110 ps
against 493.19122 ps, which the timer derives from the period less the
worst slack and so rounds differently at each period. One set of views
therefore ships for both grades. The two shift constraint files hold the
same constraints, and the functional files differ in 35 lines: the clk
period, the four bounds that follow it and the 30 budgets of the clk
chains' scan ports.

7 Continuous integration
========================

A run of ``.ci/run`` from a clean clone of commit 4a5cca7 with an empty
HOME passed in 19 minutes 31 seconds, against 17 minutes 31 seconds at
release 2.0's commit bd87da4. The 900 MHz checks (``make check-grades``
with sign-off's lock and design checks of its_900) took 20 seconds in the
layout half of CI, which runs beside the mutant check. The mutant check
sets the time: its single-threaded compile of the mutated design took 17.4
minutes here, against 15.4 minutes at bd87da4, with the same design and bench,
so the 2 minutes are the spread of that compile on a loaded machine.

8 Release 2.0's layout at 900 MHz against release 1.3
=====================================================

Release 1.3 (run whole9, configuration its_eco1) is the last layout of the
900 MHz grade. The table below gives it beside release 2.0's layout signed
off at the same grade. Both are signed off with the limits of the 900 MHz
grade, except the static drop, which release 1.3 was held to 3% and
release 2.1 to the block's share of 1.5%.

=================================== ====================== ======================
Figure at 900 MHz                   Release 1.3 (whole9)   Release 2.1 (whole12)
=================================== ====================== ======================
setup, func, SS / TT / FF           +171.9 / +266.3 /      +245.8 / +316.0 /
                                    +309.7 ps              +347.4 ps
setup, shift, SS                    +254.0 ps              +5,711.0 ps
hold, SS / TT / FF                  +20.5 / +11.8 / +6.0   +18.8 / +13.0 / +7.8
                                    ps                     ps
insertion delay, skew (own check)   243.2, 53.1 ps         236.7, 46.9 ps
power at the workload, TT           37.07 mW               37.18 mW
of it in the macros                 33.15 mW               33.15 mW
leakage                             1.224 mW               1.278 mW
static drop VDD / VSS               1.49 / 1.00%           1.04 / 0.83%
placed cells, SLVT share            35,050, 0.6%           35,578, 11.4%
hold buffers (on scan links)        880 (48)               1,157 (67)
spares, largest distance            570 LVT, 36.6 um       969 SLVT, 22.0 um
die, LEF, pin order                 177.12 x 118.08 um     the same, LEF
                                                           byte-identical
=================================== ====================== ======================

Release 2.0's layout meets the 900 MHz grade with 73.9 ps more setup slack
at SS than release 1.3, because it was repaired for the shorter period. Its
power at the workload is 0.11 mW higher: 0.05 mW of leakage of the SLVT
cells, and the switching of the added hold buffers, spares and repair
cells, less 0.03 mW in the clock tree. Its drop is lower, because
the M5 straps over the core and the replay buffer are closer (plan,
section 9). The shift setup rose because every reset and crossing bound is
now one period of its clock in the mode, where release 1.3 wrote 1.111 ns
in both modes.

9 What went unchecked
=====================

- The bench at 1.111 ns does not reach the walker's stale end at the start
  of a walk (section 3); no directed test was added for it.
- The SRAM views are typical only, so every figure of a path through a
  macro, the power and the drop are estimates.
- The views carry no path exception, so the reset and crossing bounds of
  either grade reach a chip top only through that grade's constraints.
- A plain ``make signoff`` (without ``--record``) of the release commit
  26505eb would compare its figures with release 2.0's record and has no
  its_900 rows to compare with, so it was not run there; it was run at the
  records commit 424f345 (section 10).

10 Plain rebuild of the records commit
======================================

Run whole13 ran a plain ``make signoff`` (without ``--record``) in a clean
clone of the records commit 424f345, on eight cores. It rebuilt the layout,
signed it off in both configurations and ran the own checks; the record
checks compared the figures with the rows that whole12 wrote. It took 106
minutes, against whole12's 52, on a machine whose build cache was empty.

.. code-block:: text

   signoff 1.6d: its (block, asap7); logs in build/signoff/its
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=45.159 period_ns=0.909 setup_slack_ns=0.043787 hold_slack_ns=0.00778 ...
   SIGNOFF PASS its: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: its_900 (block, asap7); logs in build/signoff/its_900
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=37.185 period_ns=1.111 setup_slack_ns=0.24579 hold_slack_ns=0.00778 ...
   SIGNOFF PASS its_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check of the run printed RESULT pass (LEF, the four timing views,
the four constraint files, the comparison of the grades, scan chains and
spares), and make ended with status 0.
