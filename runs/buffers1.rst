================================================================
Runs r11 to r18: hold and repair buffers taken out of the layout
================================================================

Each run took the synthesized netlist of release 1.0 through the whole flow
to the routed and repaired database (about six minutes on eight threads),
with one set of fixes from run causes1 each. The hold buffers were counted
by ``make hold-buffers`` and the slacks are the flow's own, on extracted
parasitics after the ECO stage. r10 is the rebuild of release 1.0 that
causes1 read.

1 Runs
======

Hold buffers by the pins they reach, placed cells and slack in ps:

===== ===================================== ====== ===== ===== ===== ====== ======= ====== ======
Run   Change                                Hold   Scan  Macro Flop  Other  Cells   Setup  Hold
                                            all    links input data         placed  SS     FF
===== ===================================== ====== ===== ===== ===== ====== ======= ====== ======
r10   release 1.0                           4,516  3,153 409   675   279    39,098  +168.3 +13.6
r11   chains by clock gate and leaf buffer  1,428  293   455   607   73     36,630  +172.1 +13.4
r12   r11 with hold margins 8, 5 and 2 ps,  1,629  56    768   652   153    35,184  +177.9 +5.2
      placer's repair as trials, u_cmd_buf
      clock moved above its leaf buffer
r13   r12 with both macros given -40 ps     1,796  74    549   884   289    35,426  +158.2 +7.4
      pin latency through the tree builder
r14   r12 without a macro change            1,353  58    543   645   107    34,908  +184.7 +5.4
r15   r14 with both macros moved to the     n/a    n/a   n/a   n/a   n/a    n/a     n/a    n/a
      nearest earlier net of the tree,
      stopped at global route
r16   r14 with the macros' own clock        1,079  62    298   614   105    34,640  +188.0 +6.1
      branch shortened
r17   r16 with the chain end moved only     1,041  60    290   612   79     34,473  +201.1 +5.4
      through scan-only repeaters
r18   r17 with the chain end moved only     1,054  61    283   621   89     34,505  +202.4 +5.1
      through scan-only buffers
===== ===================================== ====== ===== ===== ===== ====== ======= ====== ======

2 Scan chains
=============

r11 changed the chains alone. Cut from flops grouped by clock gate, then
ordered by leaf buffer from the latest clock to the earliest, the 7,078
links cross a leaf 287 times, and the scan-link hold buffers fell from
3,153 to 293. The cells fell by 2,468, fewer than the 3,088 hold buffers
removed: the chains by clock gate run longer links before the tree, which
the repair stage buffered (387 more cells at placement), and the order by
leaf took only 133 of those repeaters out again.

3 Margins and placement repair
==============================

r12 and r14 added the hold margins of the plan, section 7.4, and kept the
placer's repair passes as trials, so that the repair stage buffered the
placed wires: 3,734 slew and load buffers and 173 setup buffers, against
5,379 before. The margin took the scan-link buffers from 293 to 56 or 58,
because a link within one leaf has about 15 ps of hold slack. The setup
slack at SS rose by 12 ps.

4 Macro clocks
==============

Three ways of giving u_cmd_buf and u_replay_buf an earlier clock were tried.

- r12 moved the clock pin of u_cmd_buf onto the net above its leaf buffer.
  That net was driven by a BUFx2 that fed only the leaf buffer, and with the
  macro's pin and wire on it the macro's clock came later, not earlier
  (u_cmd_buf at 211.6 ps against a mean of 207 ps at SS). Its write data
  then took 693 hold buffers.
- r13 set a latency of -40 ps on both clock pins and let the tree builder
  make it. The builder delayed every other sink instead: the mean latency
  rose from 207 ps to 241 ps and the insertion delay to 270.3 ps, the longer
  tree cost more derate pessimism, and hold buffers rose everywhere.
- r15 moved each pin to the tree net within 30 um whose driver arrived about
  30 ps earlier. The load of the macro's pin and wire slowed the chosen net,
  and u_cmd_buf came 2 ps later and u_replay_buf 37 ps later. The run was
  stopped.

The tree report showed the cause: the tree builder delays each macro to the
registers' latency through two buffers that serve that macro alone (for
u_cmd_buf a BUFx2 and a BUFx12 below a BUFx12f that drives six branches).
r16 takes the buffers of such a branch above the leaf buffer out, top
first, until the macro's clock is 30 ps early or none is left. One buffer
each gave 21.6 ps (u_cmd_buf, 203.4 to 181.8 ps) and 26.3 ps (u_replay_buf,
206.0 to 179.7 ps) at SS, the other sinks kept their clock, and the macro
input hold buffers fell from 543 to 298. The routed design had an insertion
delay of 238.1 ps and a skew of 57.1 ps over all sinks at SS (limits 350
and 80 ps), with the two macros as the earliest sinks.

5 Equivalence of the routed netlist
===================================

The routed netlist of r16 was not equivalent to the RTL. The equivalence
checker, with scan_en held at 0, reported 7,220 differing points from the
output apb_prdata[31] on; the same check passed on the routed netlist of
release 1.0. The order by leaf had moved the end of each chain to the new
last flop by the first repeater on the old last flop's output that led to
the scan output. Where placement repair had split that output's loads, the
repeater also drove functional loads, and these then followed the wrong
flop. The end now climbs from the scan output only through repeaters that
drive nothing else, and moves that input or the port itself. r17's routed
netlist is equivalent to the RTL. The scan shift simulation had passed on
r16, since the chains themselves were right; only a check of the function
could see it, and ``make equivalence-routed`` now runs among the own checks
of ``make signoff``.

The scan shift simulation of r17's routed netlist then failed on chain 3
(129 of 129 bits inverted). Placement repair had driven that chain's old
end through a pair of inverters, the first of which also fed functional
loads, and the end climbed through the second one, so the new end passed a
single inverter. The climb now stops below an inverter, and an inverter
left without a load is swept away with the other repeaters (136 in r18).
r18's routed netlist passes the scan shift simulation on all 16 chains and
is equivalent to the RTL.

6 Result
========

r18 is the flow of release 1.1. Against release 1.0 it has 3,462 fewer hold
buffers, 3,092 of them on scan links, and 4,593 fewer placed cells. In r16,
whose clock tree is the same, the clock trunk had no segment below M5 (M5,
M6, M7: 368, 1,399 and 981 um on clk), the insertion delay was 238.1 ps and
the skew 57.1 ps, the scan shift simulation of the routed netlist passed on
all 16 chains (466 or 467 flops on clk, 93 on pclk), and sign-off's slack,
electrical and clock groups passed when run alone (setup +190.8 ps at SS,
hold +5.1 ps at FF). The whole sign-off of the release commit is run
whole5.

Not tried: the registers behind input ports (600 hold buffers, mostly on
axi_rdata) would need an earlier clock of their own, which the change
was not to touch; the kit's delay cells, which the cell list bars, would
replace two or three buffers with one.
