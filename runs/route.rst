=======================================================
Run r05: first pass through clock tree, routing and GDS
=======================================================

The placed design at 96 entries was taken through the clock trees, global
and detailed routing, the ECO stage, fill and the GDS stream (``make
handoff checks``, about 13 minutes on eight threads), with the flow of commit
5e3a740 and the RTL of 08d27d5. Single sign-off groups were then run on the
result with ``--only``.

1 Stages
========

Slacks in ps, worst at each corner; TNS was 0 at every stage and corner.

======== ======= ============== ============== ======== ==================================
Stage    Time    SS setup/hold  FF setup/hold  Cells    Notes
======== ======= ============== ============== ======== ==================================
cts      196 s   +136 / +26     +288 / +15     38,652   utilization 61%
grt      142 s   +148 / +26     +290 / +15     39,114   overflow 0, M4 28% used
route    116 s   +154 / +21     +296 / +12              router violations 0
eco      120 s   +154 / +31     +296 / +14     39,163   92 cells changed, violations 0
final    3 s                                            52,923 fill cells
======== ======= ============== ============== ======== ==================================

The clk tree has 434 buffers: insertion delay 247 ps and skew 37 ps at SS
over 7,014 sinks including the nine macro clock pins (own check), clock slew
at most 47 ps at SS. The trunk is 430 um on M5, 1,659 um on M6 and 1,122 um
on M7, with no trunk segment below M5.

2 Sign-off groups on the routed design
======================================

The groups below passed when run alone (``signoff run --only``).

============ ==========================================================
Group        Figures
============ ==========================================================
slack        setup +160.1 ps (func, SS), hold +13.2 ps (func, FF)
clocks       latency 220 ps, skew 12.6 ps, port skew 6.5 ps, slew 33.8 ps (TT)
electrical   no slew, capacitance or fanout miss
routing      242,469 um of signal wire, 0 router violations
drc          0 violations beyond the 16,784 markers stock blocks have
lvs          all pins and ports traced
placement    39,163 placed cells, 61.4% utilization after routing
============ ==========================================================

3 What was found and changed
============================

- 97 ports had no buffer, and sign-off's electrical check failed them; the
  clock-tree stage now inserts port buffers first.
- The router has no clock layer range for nets that reach a clock gate, and
  some trunk nets ran on M4; each trunk net is now held to M5 to M7 by name.
- No double-width rule exists on M5 to M7 in the kit's width tables, so the
  trunks use double spacing only.
- Nets under case analysis got no slew repair, and 40 scan-enable pins
  reached 167 ps; the repair now frees scan_en and scan_mode while it fixes
  slew.
- About 3,900 hold buffers (10% of the cells) were added, mostly on scan
  input paths at FF and at the macro inputs.

4 Not run
=========

Power, IR drop and the whole sign-off run were not part of this run; the
structure check failed for the unlisted constant outputs and unread inputs,
which were listed afterwards.
