====================================================================
Run whole4: whole sign-off of commit 445fce1 (release 1.0), recorded
====================================================================

``make signoff SIGNOFF_RECORD=--record`` cloned commit 445fce1 into the build
folder, rebuilt it to GDS and the hand-off views (8 minutes on eight threads,
the layout of whole3 cell for cell), ran the whole sign-off on eight cores in
41 minutes, and then the project's own checks, 52 minutes in all. The
sign-off command gave SIGNOFF PASS, every own check passed, and the pending
list was empty. The recorded figures equal those of whole3, so
runs/signoff.csv is unchanged.

A first attempt, on commit d7ae41e, was stopped after the design check
failed: the bench had sixteen runs, and sign-off allows twelve. The four new
tests became second parts of existing runs (commit 445fce1), and the run was
started again from a clean clone.

1 Sign-off report
=================

.. code-block:: text

   PASS  design       14 of 14 items passed, 95 s
   PASS  slack        42 of 42 items passed, 237 s
   PASS  crossings    8 of 8 items passed, 422 s
   PASS  routing      6 of 6 items passed, 654 s
   PASS  clocks       16 of 16 items passed, 848 s
   PASS  rtl          6 of 6 items passed, 1882 s
   PASS  bench        16 of 16 items passed, 1927 s
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  coverage     3 of 3 items passed, 2011 s
   PASS  ir           2 of 2 items passed, 2044 s
   PASS  gatesim      24 of 24 items passed, 2073 s
   PASS  mutants      2 of 2 items passed, 2457 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS its: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock was not applicable because the clone has no locked copy of the limits
beside it; CI compares the lock on every landing. The kit has no antenna
rules, and the block has no partitions, frozen database, listed faults or
committed views to rebuild. The goals are the hit throughput (100), the hit
latency (4 cycles) and the die area (20,914 um2, at most 20,915).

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
IR drop                         1.50% VDD, 1.01% VSS (estimates)
placed cells, synthesized       39,098, 29,060 (ceiling 80,000)
die                             177.12 x 118.08 um, 20,914 um2
utilization after routing       61.3%
signal wire                     243,008 um, 0 router violations
DRC violations                  0 (28,618 markers in stock rules)
lines and branches covered      97.9%, 96.5%
mutants caught                  28 of 30 (93.3%), 20 of 20 control
=============================== =====================================

2 Worst paths
=============

The five worst setup paths at SS, from the sign-off timing reports, which
keep the worst paths of each path group. In func mode they all run from the
ready input of the message queue into its head register, which the port
budget of 610 ps leaves 468 ps; in shift mode the worst are the APB
crossing's paths under their maximum delay of one clk period.

.. code-block:: text

   func SS setup
     +174.6 ps  clk         redist_msg_ready -> u_redist_port.head_data_q[2]
     +174.7 ps  clk         redist_msg_ready -> u_redist_port.head_data_q[3]
     +174.9 ps  clk         redist_msg_ready -> u_redist_port.head_data_q[4]
     +175.0 ps  clk         redist_msg_ready -> u_redist_port.head_data_q[5]
     +175.1 ps  clk         redist_msg_ready -> u_redist_port.head_data_q[0]
   shift SS setup
     +261.4 ps  path delay  u_apb_if.xfer_addr_q[12] -> u_regs.cmd_write_q[2]
     +261.8 ps  path delay  u_apb_if.xfer_addr_q[12] -> u_regs.cmd_write_q[0]
     +263.0 ps  path delay  u_apb_if.xfer_addr_q[12] -> u_regs.cmd_write_q[11]
     +263.1 ps  path delay  u_apb_if.xfer_addr_q[12] -> u_regs.cmd_write_q[10]
     +263.2 ps  path delay  u_apb_if.xfer_addr_q[12] -> u_regs.cmd_write_q[1]

The five worst hold paths at FF are the same in both modes. The first two
are scan shift links (QN to SI) between flops on different leaf buffers of
one gated branch.

.. code-block:: text

   func and shift FF hold
     +13.4 ps  clk   u_xlate.dc_valid_q[28] -> u_xlate.dc_valid_q[216] (SI)
     +13.4 ps  clk   u_xlate.dc_valid_q[94] -> u_xlate.dc_valid_q[69] (SI)
     +13.7 ps  clk   u_tracker.g_entry[72].intid_q[4] -> u_tracker.g_entry[93].intid_q[4]
     +13.7 ps  pclk  u_apb_if.xfer_wdata_q[10] -> u_apb_if.read_data_q[12]
     +13.8 ps  clk   u_axi_mgr.w_data_q[107] -> u_axi_mgr.w_data_q[41]

3 Hold buffers
==============

The routed database holds 4,516 hold buffers (3,396 BUFx2 and 1,120 BUFx4),
11.5% of the placed cells. Hold repair added 3,951 of them after the clock
tree, 518 after global routing and 46 in the ECO, in the functional scenes,
where the fast corner binds. The flow's report (``make hold-buffers``) counts
each buffer under the pins that its chain of hold buffers finally drives:

============================== ======= ======
Pins reached                   Buffers Share
============================== ======= ======
scan inputs (SI) only          3,153   69.8%
scan inputs and other logic    125     2.8%
flop data inputs (D)           675     14.9%
SRAM macro inputs              409     9.1%
other logic                    154     3.4%
============================== ======= ======

The scan links dominate. Each link joins a flop's QN straight to its
neighbour's SI, about 33 ps at FF, and the chains are stitched by location
after the first global placement, before the tree exists. Two neighbours
then often sit on different leaf buffers, and a capture clock up to 20 ps
later, with the 8 ps uncertainty, needs a buffer or two. Stitching the
chains again after the tree, so that each link joins flops of one leaf
buffer, would remove most of them; the kit's delay cells, which the flow's
cell list bars, would replace two or three buffers with one. The macro
inputs need the fakeram views' hold of about 50 ps at every corner, which
an earlier macro clock would reduce; an earlier version of this record said
a later one, which makes the check harder (run causes1, section 4). The data inputs are short flop to
flop paths and input ports, such as redist_msg_ready with its two buffers
ahead of the input buffer. No layout change was made for this record.

4 Mutants
=========

The four survivors of whole3 and ci157 are now caught by the bench at the
ports, each by a second part added to an existing run:

=================================================== ============ ===============================
Mutant                                              Caught by    Test
=================================================== ============ ===============================
table walker 'finishing' stuck at 1 (control)       core_reset   core reset swept across the end
                                                                 of a faulting walk
APB request clear condition stuck at 1 (control)    errors       parity error swept across a
                                                                 clear of ERR_STATUS.VALID
fill_want ignores the quiesce request (control)     commands     ITE read held across INV and
                                                                 INVALL while software rewrites
                                                                 the ITE
u_dc_way1.we stuck at 0                             misses       two devices in one device-cache
                                                                 set, table reads counted
=================================================== ============ ===============================

The own mutants of the same four faults are caught by the same runs from
zero and all-one starts with the RTL assertions off. Two survivors stay,
both invisible under the specification:

============================================ =========================================
Mutant                                       Reason it survives
============================================ =========================================
command buffer write data bit 57 stuck at 0  bit 57 of a read beat lands in DW0[57] or
                                             DW2[57], which every command ignores
                                             (interface, section 7.2)
stall inverted in the collection macro's     during a stall the macro reads the held
enable                                       stage's address again and returns the word
                                             it already shows, so a missing or extra
                                             read changes no output
============================================ =========================================

5 Own checks
============

=========================== ==================================== =========
Check                       Figure                               Result
=========================== ==================================== =========
floorplan and scan          every rule met                       pass
clk insertion delay (SS)    235.4 ps (limit 350)                 pass
clk skew (SS), macros in    44.1 ps (limit 80)                   pass
clock trunk below M5        0 segments                           pass
SLVT share                  1.1% (limit 32%)                     pass
late cell derate at SS      1.09 (OCV 0.05 and aging 0.04)       pass
starting utilization        52.99% (53%)                         pass
placed cells                39,098, 2.3% under 40,000            pass
four-state reset            11 control outputs known             pass
scan shift, routed netlist  16 chains, 0 mismatches              pass
hand-off views read back    LEF, SS and FF views, both SDCs      pass
=========================== ==================================== =========

Each own check also ran on its bad input and refused it: a turned macro, a
skew bound of 10 ps, trunk layers M6 to M7, the fast corner's derate, the
first estimate of 50,000 cells, a LEF of the wrong height with a renamed
pin, the FF view against SS timing, an SDC without one budget and two SDCs
that read an installed file.

6 Release run rel1
==================

``signoff run signoff/its.toml --release -j 8`` then ran on the same rebuild
in the clone (54 minutes). It gave SIGNOFF PASS with the same figures, and
its record check compared them with runs/signoff.csv:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3230 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS its: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

lock was again not applicable in the clone; ``signoff lock`` in the working
checkout of the same commit gave LOCK PASS (0 of 1 locked files missing or
changed).

7 Not checked
==============

The SRAM macros have typical views only, so the timing through them, the
macro power and the IR drop that rests on it are estimates. The macro cells
in the GDS are empty, and the kit has no LVS deck for devices, so LVS traced
the metal to the cells' pins only. No antenna rules exist for the kit. The
shift mode has no timing view, and the timing views carry no path exception.
