=====================================================================
Run whole6: whole sign-off of commit a31862a (release 1.1), recorded
=====================================================================

``make signoff SIGNOFF_RECORD=--record`` cloned commit a31862a into the build
folder, rebuilt it to GDS and the hand-off views (the layout of r18 cell for
cell), ran the whole sign-off on eight cores and then the project's own
checks, 46 minutes in all. The sign-off command gave SIGNOFF PASS, every own
check passed, and the pending list was empty. runs/signoff.csv holds the new
figures. ``signoff run signoff/its.toml --release`` then ran on the same
rebuild (run rel2, section 6).

A first attempt, whole5, was stopped on commit 4625741 after the scan shift
simulation of its routed netlist, run beside it on the same rebuild, found
chain 3 inverted (runs/buffers1.rst, section 5). A run before it on commit
b5ef958 was stopped when the routed netlist proved not equivalent to the
RTL.

1 Sign-off report
=================

.. code-block:: text

   PASS  placement    4 of 4 items passed, 24 s
   PASS  slack        42 of 42 items passed, 242 s
   PASS  crossings    8 of 8 items passed, 352 s
   PASS  rtl          6 of 6 items passed, 796 s
   PASS  equiv        6 of 6 items passed, 798 s
   PASS  clocks       16 of 16 items passed, 864 s
   PASS  coverage     3 of 3 items passed, 1233 s
   PASS  bench        16 of 16 items passed, 1237 s
   PASS  power        4 of 4 items passed, 1339 s
   PASS  routing      6 of 6 items passed, 1438 s
   PASS  gatesim      24 of 24 items passed, 1573 s
   PASS  drc          3 of 3 items passed, 1582 s
   PASS  ir           2 of 2 items passed, 1587 s
   PASS  mutants      2 of 2 items passed, 2280 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS its: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock was not applicable because the clone has no locked copy of the limits
beside it; ``signoff lock`` in the working checkout gave LOCK PASS. The kit
has no antenna rules, and the block has no partitions, frozen database,
listed faults or committed views to rebuild. rtl and equiv compared the
routed netlist with the RTL and with the synthesized netlist with scan_en at
0.

2 Before and after
==================

Release 1.0 against release 1.1. Slacks in ps are the worst over all paths
of each mode and corner, from the sign-off timing with extracted
parasitics, 5% OCV, the aging at SS and the macro derate.

=============================== ===================== =====================
Figure                          Release 1.0 (whole4)  Release 1.1 (whole6)
=============================== ===================== =====================
hold buffers, all               4,516                 1,054
hold buffers on scan links only 3,153                 61
placed standard cells           39,098                34,505
cell area                       5,855 um2             5,535 um2
utilization after routing       61.3%                 59.6%
signal wire                     243,008 um            250,914 um
setup func SS / TT / FF         +174.6 / +267.7 /     +208.0 / +293.6 /
                                +310.9                +329.7
setup shift SS / TT / FF        +261.4 / +532.1 /     +276.3 / +542.1 /
                                +664.0                +670.8
hold func and shift SS / TT /   +26.2 / +21.3 /       +8.9 / +10.1 / +5.7
FF                              +13.4
clk insertion delay (SS)        235.4 ps              237.8 ps
clk skew (SS), macros in        44.1 ps               57.3 ps
clock trunk M5 / M6 / M7        467 / 1,736 /         370 / 1,400 / 982 um
                                1,234 um
clock slew (TT)                 31.9 ps               34.6 ps
data slew, worst (SS)           84.5 ps               79.9 ps
IR drop VDD / VSS (estimates)   1.50% / 1.01%         1.49% / 1.00%
power at the workload (TT)      36.99 mW              36.92 mW
standard cells (TT)             3.85 mW               3.78 mW
leakage (TT)                    1.231 mW              1.225 mW
lines and branches covered      97.9%, 96.5%          97.9%, 96.5%
mutants caught                  28 of 30, 20 of 20    28 of 30, 20 of 20
die                             20,914 um2            20,914 um2
=============================== ===================== =====================

The power figures of both releases come from the same command,
``signoff run signoff/its.toml --only power``, on the rebuild of each (r10
for release 1.0 and this rebuild); the standard cells' share is the total
less the macros' 33.15 mW. Leakage fell by less than the cell count because
the repair stage, which now sizes a placed design that the placer has not
buffered, upsized 7,322 cells where it had upsized 555.

Setup gained 7 to 33 ps at every mode and corner: the repair stage buffers
the placed wires by their real lengths, and fewer hold buffers load the
paths. Hold gave up 8 to 17 ps, which is the margin that the repairs no
longer keep (plan, section 7.4); the least hold slack is 5.7 ps at FF. The
skew grew by 13 ps because u_cmd_buf and u_replay_buf are now clocked about
45 ps before the registers' mean, as the plan, section 7.3, intends.

3 Worst paths
=============

The five worst setup paths at SS, from the sign-off timing reports. In func
mode they run from the table walker's response into the executor's table
address, from the ready input of the message queue and from the MSI event
ID into the request's range flag; in shift mode they are the APB crossing's
paths under their maximum delay of one clk period.

.. code-block:: text

   func SS setup
     +208.0 ps  u_table_walk.response_q[8] -> u_cmd_exec.table_address_q[29]
     +208.1 ps  redist_msg_ready -> u_redist_port.level_q[0]
     +211.7 ps  msi_eventid[15] -> u_msi_in.head_bad_q
     +212.1 ps  msi_eventid[15] -> u_msi_in.tail_bad_q
     +212.7 ps  redist_msg_ready -> u_redist_port.head_data_q[40]
   shift SS setup
     +276.3 ps  u_apb_if.xfer_addr_q[14] -> u_regs.cmd_write_q[0]
     +277.3 ps  u_apb_if.xfer_addr_q[14] -> u_regs.cmd_write_q[3]
     +277.4 ps  u_apb_if.xfer_addr_q[14] -> u_regs.cmd_write_q[2]
     +278.3 ps  u_apb_if.xfer_addr_q[14] -> u_regs.cmd_write_q[10]
     +278.5 ps  u_apb_if.xfer_addr_q[14] -> u_regs.cmd_write_q[1]

The five worst hold paths at FF are the same in both modes. All run from an
input port into its first register, which the port budgets start at the
registers' mean clock arrival with a least input delay of 0; no scan link
is among them.

.. code-block:: text

   func and shift FF hold
     +5.7 ps  apb_pstrb[1] -> u_apb_if.xfer_strobe_q[1]
     +6.8 ps  redist_ack_data[0] -> u_redist_port.ack_data_q[0]
     +7.7 ps  apb_pwdata[11] -> u_apb_if.xfer_wdata_q[11]
     +7.7 ps  apb_paddr[6] -> u_apb_if.xfer_addr_q[6]
     +7.9 ps  apb_paddr[7] -> u_apb_if.xfer_addr_q[7]

4 Hold buffers
==============

``make hold-buffers`` on the routed database, against release 1.0:

============================== ================ ================
Pins reached                   Release 1.0      Release 1.1
============================== ================ ================
scan inputs (SI) only          3,153            61
scan inputs and other logic    125              0
flop data inputs (D)           675              621
SRAM macro inputs              409              283
other logic                    154              89
all (BUFx2, BUFx4)             4,516            1,054 (585, 469)
============================== ================ ================

The flop data inputs are now the largest group, mostly the registers
behind input ports (runs/causes1.rst, section 5).

5 Own checks
============

=========================== ============================================ =========
Check                       Figure                                       Result
=========================== ============================================ =========
floorplan and scan          every rule met                               pass
clk insertion delay (SS)    237.8 ps (limit 350)                         pass
clk skew (SS), macros in    57.3 ps (limit 80)                           pass
clock trunk below M5        0 segments                                   pass
SLVT share, derates         0.9%; late cell derate 1.09 at SS            pass
placed cells                34,505, 1.4% under the planned 35,000        pass
four-state reset            11 control outputs known                     pass
scan shift, routed netlist  16 chains, 0 mismatches                      pass
routed netlist against RTL  equivalent, scan_en at 0                     pass
hand-off views read back    LEF, SS and FF views, both SDCs, scan chains pass
=========================== ============================================ =========

Each own check also ran on its bad input and refused it: a turned macro, a
skew bound of 10 ps, trunk layers M6 to M7, the fast corner's derate, the
first estimate of 50,000 cells, a LEF of the wrong height with a renamed
pin, the FF view against SS timing, an SDC without one budget, two SDCs that
read an installed file and a chain description with two flops swapped. The
routed equivalence refused the routed netlist of r16.

6 Release run rel2
==================

``signoff run signoff/its.toml --release -j 8`` then ran on the same rebuild
in the clone (35 minutes). It gave SIGNOFF PASS with the same figures, and
its record check compared them with runs/signoff.csv:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2109 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS its: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Other figures of the release run: clk mean arrival 207, 150 and 120 ps at
SS, TT and FF; clock skew at the port registers 8.7 ps at SS; IR drop at
u_replay_buf, 10.4 mV on VDD; 0 router violations, 0 opens and shorts on
35,599 signal nets, 0 DRC violations (29,861 markers in stock rules); the
utilization of the core by cells and macros is 59.6%, against 61.3% in
release 1.0.

7 Causes again on release 1.1
=============================

``make hold-causes`` on the layout of r18, which equals this rebuild, gives
the listings of runs/causes1.rst for release 1.1:

.. code-block:: text

   scan links by clock
     kind                             links  buffered  buffers
     same leaf buffer                  6791         0        0
     same clock gate, other leaf        158         6        6
     other clock gate                   129        30       30
   clock tree stage (placement) estimate minus routed extraction, hold
        192  min  -15.0  1%  -13.5  median   -1.4  99%   10.1  99.9%   10.7  max   10.7
   global route stage estimate minus routed extraction, hold
        487  min   -4.2  1%   -2.7  median   -0.2  99%    3.6  99.9%    5.5  max    5.5

The other 25 of the 61 buffers on scan inputs sit behind the scan_in ports.
Over the few endpoints that the new layout repaired, the estimates read hold
up to 10.7 ps (clock tree) and 5.5 ps (global route) better than
extraction, more than the margins of 8 and 5 ps derived on release 1.0. The
ECO stage, which repairs on extracted parasitics with its own 2 ps, covers
the rest: it added one hold buffer, and sign-off's least hold slack is
+5.7 ps. The margins were left as derived.

8 Hand-off views
================

``make handoff`` in the clone wrote the views of release 1.1, and ``make
handoff-check`` read them back (section 5). The LEF is byte for byte the
one written from the rebuild of release 1.0 (r10), and the pin order file is
unchanged. The netlist, both SPEF files and the scan chain description are
new, and ``its_func.sdc`` names other reference registers for the port
budgets, since the tree changed. The view arcs agreed with flat timing
within 0.4 ps, except the late clock-to-output arcs at SS, up to 1.8 ps
(scan_out[0]).

9 Not checked
=============

The SRAM macros have typical views only, so the timing through them, the
macro power and the IR drop that rests on it are estimates. The macro cells
in the GDS are empty, and the kit has no LVS deck for devices, so LVS traced
the metal to the cells' pins only. No antenna rules exist for the kit. The
shift mode has no timing view, and the timing views carry no path
exception. The mutant check's two survivors are those of release 1.0.
