=================================================================
Runs whole10 and whole11: whole sign-off of release 2.0, recorded
=================================================================

``make signoff SIGNOFF_RECORD=--record`` cloned commit 77935d0 into the
build folder, rebuilt it to GDS and the hand-off views, ran the whole
sign-off on eight cores and then the project's own checks, 34 minutes in
all. Sign-off took 1,687 s of it, most of that in the mutant check. The
metal-ECO part was skipped, because eco/ holds no fix. The sign-off command
gave SIGNOFF PASS, every own check passed, and nothing is pending.
runs/signoff.csv holds the new figures.

The final DEF and the routed netlist of the clone are byte-identical to
those of run s4, the flow run of the same settings in the working tree
(runs/speed1.rst), so the flow's figures of s4 are those of the release
layout. The release bars then ran on the same rebuild (section 7).

1 Sign-off report
=================

Some lines of the report, with a few of the items under them:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 123 s
      pass setup/func/SS: 0.043787 ns (at least 0), redist_ack_valid to u_redist_port.ack_data_q[5]$_DFFE_PP_/D
      pass hold/func/FF: 0.00778 ns (at least 0), apb_paddr[7] to u_apb_if.xfer_addr_q[7]$_DFFE_PP_/D
      pass output_setup/shift/SS: 5.711 ns (at least 0), u_tracker.g_entry[80].target_q[0]$_DFF_P_/QN to scan_out[14]
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  bench        16 of 16 items passed, 547 s
      pass clock/clk: period_ns is 0.909; the runs applied 0.91 ns
   PASS  power        4 of 4 items passed, 638 s
      pass total: 45.16 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 760 s
      pass drop/VDD: 1.2656 % (at most 1.5), 8.86 mV at u_replay_buf.u_mem (111.634, 7.584)
      pass drop/VSS: 1.0093 % (at most 1.5), 7.07 mV at u_replay_buf.u_mem (111.634, 7.584)
   PASS  clocks       16 of 16 items passed, 790 s
      pass port_skew/func/SS/clk: 0.012502 ns (at most 0.04545), u_axi_mgr.aw_valid_q[1]$_SDFF_PP0_/CLK at 0.1888, mean 0.2013; 0 of 668 port registers over
   PASS  drc          3 of 3 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  goals        3 of 3 items passed, 0 s
      pass die_area_um2: 20914 (at most 20915)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS its: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock was not applicable because the clone has no locked copy of the limits
beside it. ``signoff lock`` in the working checkout gave LOCK PASS (8
locked files equal, no pending row). The
kit has no antenna rules, and the block has no partitions, frozen
database, listed faults or committed views to rebuild.

2 Before and after
==================

The table below gives release 1.3 (run whole9, signoff/its_eco1.toml)
against release 2.0. Slacks are sign-off's, with extracted parasitics, 5%
OCV, the aging at SS and the macro derate.

=================================== ======================= =======================
Figure                              Release 1.3 (whole9)    Release 2.0 (whole10)
=================================== ======================= =======================
clk period                          1.111 ns                0.909 ns
setup func SS / TT / FF             +171.9 / +266.3 /       +43.8 / +114.0 /
                                    +309.7 ps               +145.4 ps
setup shift SS / TT / FF            +254.0 / +528.3 /       +5,711.0 / +5,788.4 /
                                    +661.8 ps               +5,827.2 ps
hold, both modes, SS / TT / FF      +20.5 / +11.8 / +6.0 ps +18.8 / +13.0 / +7.8 ps
clk mean arrival (sign-off, SS)     215.0 ps                201.3 ps
clock skew (sign-off)               13.1 ps                 27.2 ps
port register skew (limit 45.45)    6.0 ps                  12.5 ps
clock slew (TT)                     34.4 ps                 33.3 ps
insertion delay, skew (own check)   243.2, 53.1 ps          236.7, 46.9 ps
clock trunk M5 / M6 / M7            577 / 1,607 / 1,053 um  652.6 / 1,835.0 /
                                                            987.0 um
static drop VDD / VSS (estimates)   1.49 / 1.00%, limit 3%  1.27 / 1.01%, limit
                                                            1.5%
power at the workload (TT)          37.07 mW                45.16 mW
macros, leakage, clock (TT)         33.15, 1.22, 1.41 mW    40.29, 1.28, 1.68 mW
sequential, combinational (TT)      2.00, 0.51 mW           2.50, 0.68 mW
workload time, energy               12,170 ns, 451.1 nJ     10,306 ns, 465.4 nJ
synthesized cells                   28,827                  28,208
placed cells                        35,050                  35,578 (planned
                                                            35,600)
SLVT share                          0.6%                    11.4% (4,052 cells)
cell area                           5,578.8 um2             5,598.8 um2
utilization after routing           59.87%                  59.97%
starting utilization                52.99%                  52.65%
hold buffers (on scan links)        880 (48)                1,157 (67)
signal wire                         254,662 um              249,837 um
lines and branches covered          97.9%, 96.7%            98.2%, 96.7%
mutants caught                      28 of 30, 20 of 20      28 of 30, 20 of 20
die                                 20,914 um2              20,914 um2
LEF, pin order                      -                       byte-identical
=================================== ======================= =======================

The macros draw 40.29 mW because sign-off charges each of them its Liberty
power and the specification's figure scaled to 1.1 GHz, so most of the rise
in power is an estimate. The workload takes 15% less time and 3% more
energy. The SLVT cells raise the standard-cell leakage at SS from 0.476 mW,
with every SLVT cell as LVT, to 0.744 mW (own cell check, SS, 100 C). The
LEF is byte-identical to release 1.3's (106,793 bytes, compared with cmp).
The hold buffers lead to flop data inputs (616), macro inputs (361), other
logic (107) and scan inputs (67), and six reach two of these.

3 Setup and hold by mode and corner
===================================

The table below gives the worst setup and hold slack of each mode and
corner in ps, output paths included.

====== ====== ========= =======
Mode   Corner Setup     Hold
====== ====== ========= =======
func   SS     +43.8     +18.8
func   TT     +114.0    +13.0
func   FF     +145.4    +7.8
shift  SS     +5,711.0  +18.8
shift  TT     +5,788.4  +13.0
shift  FF     +5,827.2  +7.8
====== ====== ========= =======

Shift-mode setup rose from +254.0 ps to +5,711.0 ps. Up to release 1.3 the
reset and crossing bounds were written as 1,111 ps in both modes, and the
worst shift path was such a bound. From release 2.0 each bound is one
period of its clock in the mode, which is 10 ns in shift, so the worst
shift paths are now the scan ports' own. In func mode the worst path of the
path-delay group is the APB crossing into u_regs at +191.9 ps, and recovery
at SS keeps +793.3 ps (presetn to u_por_reset_sync).

4 Worst paths
=============

The five worst setup paths at SS in func mode all start at an input port.
Their budgets are unchanged in ps, so the paths inside the block lost the
whole 202 ps of the shorter period, and they keep about 44 ps.

========== ================================== ==========================================
Slack (ps) Start                              End
========== ================================== ==========================================
+43.8      redist_ack_valid                   u_redist_port.ack_data_q[5]
+43.9      redist_ack_valid                   u_redist_port.ack_data_q[11]
+43.9      redist_msg_ready                   u_redist_port.level_q[1]
+44.0      redist_ack_valid                   u_redist_port.ack_data_q[7]
+44.8      msi_eventid[11]                    u_msi_in.head_bad_q
========== ================================== ==========================================

The five worst setup paths at SS in shift mode run to and from the scan
ports.

========== ================================== ==========================================
Slack (ps) Start                              End
========== ================================== ==========================================
+5,711.0   u_tracker.g_entry[80].target_q[0]  scan_out[14]
+5,723.5   u_tracker.g_entry[44].intid_q[12]  scan_out[0]
+5,732.4   scan_in[6]                         u_tracker.g_entry[89].intid_q[4]
+5,739.8   u_xlate.tc_victim_q[494]           scan_out[11]
+5,740.1   u_cmd_exec.intid_q[14]             scan_out[1]
========== ================================== ==========================================

The five worst hold paths at FF are the same in both modes. As in release
1.3, they run from an APB input port into its first register, whose budget
has a least input delay of 0. The next, at +9.0 ps, is
u_redist_port.head_data_q[60] to tail_data_q[62].

========== ================================== ==========================================
Slack (ps) Start                              End
========== ================================== ==========================================
+7.8       apb_paddr[7]                       u_apb_if.xfer_addr_q[7]
+8.1       apb_pwdata[31]                     u_apb_if.xfer_wdata_q[31]
+8.4       apb_paddr[9]                       u_apb_if.xfer_addr_q[9]
+8.9       apb_pwdata[15]                     u_apb_if.xfer_wdata_q[15]
+8.9       apb_pwdata[23]                     u_apb_if.xfer_wdata_q[23]
========== ================================== ==========================================

5 Own checks
============

The table below gives the own checks that ``make signoff`` ran on the
rebuild.

=========================== ============================================ =========
Check                       Figure                                       Result
=========================== ============================================ =========
floorplan and scan          every rule met, die and core fixed           pass
spare clusters              51 of 51, every bound met (section 6)        pass
clk insertion delay (SS)    236.7 ps (limit 350)                         pass
clk skew (SS), macros in    46.9 ps (limit 80)                           pass
clock trunk off M5 to M7    0 segments                                   pass
cells, SLVT share, derate   35,578 placed (0.1% under 35,600); SLVT      pass
                            11.4% (limit 32%); late cell derate 1.09
four-state reset            11 control outputs known in 600 clk and 67   pass
                            pclk cycles, RTL and synthesized netlist
scan shift, routed netlist  16 chains, 595 shift cycles, 0 mismatches    pass
routed netlist against RTL  equivalent, scan_en at 0                     pass
hand-off views read back    LEF, four timing views, both SDCs, scan      pass
                            chains, spare list
hold buffers                1,157                                        reported
=========================== ============================================ =========

Each check also ran on its bad input and refused it: a turned macro, a die
taller than the fixed outline, a spare output joined to a functional net,
a missing cluster, a skew bound of 10 ps, trunk layers M6 to M7, the fast
corner's derate, the first estimate of 50,000 cells, and a bad input for
each section of the read-back, two swapped flops of a chain and a spare
moved by one site among them.

6 Spare reach
=============

``make check-spares-routed`` on the routed database of the clone:

.. code-block:: text

   clusters 51 of 51 recorded, 918 spare cells and 51 tie cells
   largest distance core      AO21x1     21.8 um (bound 29 um) at input27494
   largest distance core      OA21x2     21.8 um (bound 29 um) at input27483
   largest distance core      SDFHx1     22.0 um (bound 29 um) at input27511
   largest distance macro_row INVx1      19.4 um (bound 41 um) at clkbuf_leaf_62_clk
   largest distance macro_row OA21x2     19.6 um (bound 41 um) at rebuffer26758
   largest distance macro_row SDFHx1     19.3 um (bound 41 um) at hold30028
   RESULT spares: pass

The 969 cells are SLVT, the 51 spare flops among them. In the flow's timing
of the extracted layout the control units keep 161.7 ps (register file) to
181.2 ps (walker) and the paths into the macros 163.4 ps (u_tc_way3), so
the reach sum that whole10 used allowed about 46 um in the core and 47 um
in the macro row. The check held the bounds of 29 and 41 um, which the
lower slack of trial run s3 allowed, and the layout met them at 22.0 and
19.6 um. The ports keep 50.4 ps (redistributor), 51.2 ps (MSI) and
89.5 ps (AXI) in the flow's timing and 43.8 ps in sign-off's, so a fix on a
port path must be smaller than three gates. Section 9 gives the check as
it stands after the review of the changed plan.

7 Release bars (run rel5)
=========================

``signoff run signoff/its.toml --release`` on the same rebuild, 25 minutes
on eight cores, gave the same figures and passed the record check against
the runs/signoff.csv that whole10 had just written:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS its: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

8 What went unchecked or stays an estimate
==========================================

- The SRAM macros have typical views only, so the timing of paths through
  them, the macro power and the static drop that rests on it are
  estimates.
- The crossing check covers structure only. Gray coding, pulse widths and
  the stability of the data are left to the testbench.
- The kit has no antenna rules, so antenna was not applicable.
- The kit has no LVS deck for devices, so LVS traced the metal to the
  cells' pins and extracted no device.
- The DRC deck judged 44 of the die's 216 windows, as its sampling drew
  them. 34,294 markers in 15 rules that stock blocks break too were not
  judged.
- The macro cells in the GDS are empty, so nothing inside a macro was
  checked.
- Equivalence was proved with scan_en at 0, and the scan outputs were left
  out of it. The scan shift simulation covers the chains.

9 Runs whole11 and rel6 (commit d83a408)
========================================

A review of the plan as changed for 1.1 GHz (the review table, V1 to V10)
found the reach sum optimistic and the claim of two fixes anywhere in the
core unfounded. Commit d83a408 changed only the spare check: its bounds
are 42 um in the core and 43 um in the macro row, from the release
layout's own slack with the wire out to a cluster priced at LVT drive and
7 ps of margin, and it now reports how many cells have the spares of one
fix and of two different fixes within those bounds. The planned size of the
cell check became 35,500.

``make signoff SIGNOFF_RECORD=--record`` from a clean clone of d83a408
(run whole11, 28 minutes) rebuilt a final DEF byte-identical to whole10's
and gave the same sign-off figures, and every own check passed:

.. code-block:: text

   SIGNOFF PASS its: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   largest distance core      SDFHx1     22.0 um (bound 42 um) at input27511
   within reach core      of 33878 cells: one fix  99.4%, two fixes  99.3%
   within reach macro_row of   731 cells: one fix  84.7%, two fixes  83.6%
   within reach units     of  3196 cells: one fix  99.7%, two fixes  99.7%
   RESULT spares: pass
   placed cells            35578   +0.2%  planned about 35500

The ten registers of the control units without two fixes within reach are
nine read-response bits of the register file (resp_rdata_q) and one ITT bit
of the executor (itt_q[13]), at the west edge, where only three clusters
lie within 42 um.

``signoff run signoff/its.toml --release`` on whole11's rebuild (run rel6,
26 minutes) passed as well:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS its: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
