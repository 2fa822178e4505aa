=====================================================================
r22 Release 1.2: the clock tree and hold repair from their causes
=====================================================================

r22 built release 1.2's layout from synthesis again and again while the clock
plan of the specification's section Clock tree took shape, on commits
297d884 to 28acca2 with the working tree of each step, at THREADS=8 for the
layouts that count and 3 or 4 threads for trials (the tree stage gave the
same trees at 4 and 8 threads). Each idea was judged at the tree stage and at
global routing, and three layouts were judged by the sign-off command's
slack, electrical and clocks checks with their own ``--out``. The last of
them is the layout that r23 rebuilt from a clean checkout (final DEF md5
77d060ff).

The RTL now holds the RAM gates, so synthesis built 64,998 cells (release
1.1's netlist had 64,001), with the clock missed by 35 ps on its estimate of
the layout. The pins, the outline, the macro placement and the supply grid
are release 1.1's: the DEF's signal pins and die area are equal to release
1.1's, and its supply nets are byte for byte the same.

Steps and what they gave
========================

The steps that decided something are given in the following table, with
the tree stage's estimate at SS, the RAM clocks' mean lead on the registers'
mean, and the hold buffers of the whole flow unless a stage is named.

====  ============================================  ==============  ==============  ===================
Step  Change                                        Mean clk_core,  RAM lead        Hold buffers
                                                    tree stage, SS  at SS
====  ============================================  ==============  ==============  ===================
a     SLVT tree and root gates, scan in leaf        239.6 ps        -26 ps          2,054, tree stage
      order, RAM gates on copies of a leaf
b     RAM gates on copies of a leaf's ancestors     257.1 ps        -89 to -118 ps  3,304, tree stage
c     RAM branch of its own from the root buffer    240.9 ps        +7 ps           1,004, tree stage
c2    branch fed at the clock pin, one cluster,     244.6 ps        +13 ps          637, tree stage
      margins 5 and 8 ps
d     whole flow, routed repair at 7 ps, no setup   244.6 ps        +13 ps          1,673
      margin
e     clock cells kept out of VT recovery           244.6 ps        +13 ps          982
f     hold repair of endpoints under the margin     244.6 ps        +13 ps          626
      only
g     scan_out buffers kept in the leaf order       244.6 ps        +13 ps          601
h     leaf clusters of 64                           258.3 ps        +24 ps          522
i     RAM branch of BUFx8 and BUFx12f               258.3 ps        +38 ps          129 at global route
j     tree buffers at most 100 um apart             259.8 ps        +23 ps          631
k     power recovery after global routing, margins  259.8 ps        +23 ps          709
      measured again
====  ============================================  ==============  ==============  ===================

(a) and (b) hung the RAM gates on copies of tree buffers. A copy placed
beside the gate put the long wire on the tree's own net and arrived 150 ps
after the buffer it copied, and a copy placed halfway arrived 40 to 60 ps
after it, so no tap reached the planned time, and each round chose a buffer
higher in the tree. (c) and (c2) gave the gates a tree of their own, fed at
the clock pin in (c2). The tree builder put five levels between the south
edge and the RAMs (wire about 550 um), and a branch fed beside a trunk buffer near the die centre,
or built without timing, arrived later (258 to 288 ps against 237 ps).

(c2) and (d) set the margins that r21 measured. The ECO stage then inserted 798 hold
buffers for 29 endpoints, because clk_cfg's tree cells had been swapped to
RVT by the VT recovery and a scan input of chain 0 missed by 13 ps. (e) keeps
the 389 cells of the clock trees in their flavour. The repair also padded
endpoints that met the margin, "for coupling and variation", which no limit
asks for. (f) pads only endpoints under the margin.

(g) followed the first sign-off run of the layout, whose electrical check
failed on seven scan_out ports without a buffer: the leaf order had moved
their chains' last flops past the ports' buffers. The order now keeps each
chain's head net and the scan_out buffer, and removes buffers left without a
load on old shift paths (23 in that layout).

Leaf clusters of 64 (h) against about 29 by the builder's own choice cut the
clock network's power at the tree stage from 4.28 to 3.80 mW on the
workload's activity (same placement, 4 threads), and its slew at the
registers rose from 33 to 44 ps, against 55 ps at SS. A load ratio of 1.0 or
1.4 gave more leaves. Smaller cells on the RAM branch (i) brought the RAMs
14 ps earlier and left no RAM endpoint under the margin, with 97 hold buffers
at the tree stage. Buffers at most 100 um apart (j) cut the clock power of
the tree stage from 3.74 to 3.66 mW and moved the RAMs 17 ps later, and the
weight RAM's data pins again took about 490 buffers. (j) was kept, for the
clock power target.

Repair margins measured again
=============================

The layout of step (j) was judged by the sign-off command (slack,
electrical, clocks) and each stage's slacks were compared with it by
``scripts/layout/compare_slacks.py``, as in r21. The flow's worst optimism on
the endpoints that each stage repairs is given in the following table, in
ps.

==========================  ==============  ==============  ===============
Stage and estimate          Hold, flow      Setup, flow     Margin now
                            < 30 ps: worst  < 60 ps: worst
==========================  ==============  ==============  ===============
tree stage, placement       11.5 (1)        3.2             hold 5, setup 4
global route                9.2             4.0             hold 10, setup 4
routed, extracted           4.2             0.3             hold 7, setup 1
==========================  ==============  ==============  ===============

(1) On the saved database, whose endpoints later stages changed. The tree
stage keeps r21's 4.8 ps, measured on endpoints that no later stage touched.

Each margin is the larger of r21's and r22's figures, rounded up.

Power recovery
==============

The layout of step (j) drew 25.28 mW at full load (the own power check,
TT), against release 1.1's 24.93 mW. Its clock network drew 3.51 mW, its
registers 7.61 mW and its combinational logic 8.95 mW. Three changes were
tried, judged on the workload's activity with extracted wires:

=================================================  ==============  ============
Change                                             Block, full     Clock
                                                   load            network
=================================================  ==============  ============
none (step j)                                      25.28 mW        3.51 mW
power recovery after global routing (step k)       25.04 mW        3.50 mW
(k) and VT recovery from 60 ps with a 30 ps floor  25.02 mW        3.50 mW
(k) and power recovery at the tree stage           25.03 mW        3.51 mW
(k) and power recovery in the routed ECO stage     25.04 mW        3.50 mW
=================================================  ==============  ============

Only the recovery after global routing was kept. Against release 1.1 the
clock network fell by 0.41 mW and the registers and combinational logic rose
by 0.06 and 0.47 mW. The new synthesis has 1,006 more cells than release
1.0's, and which of its cones draw the rest was not found. The full-load
bound stays missed and is listed in signoff/pending.

Hold buffers by class
=====================

The hold buffers of the layout of step (k), the release layout, are given by
class and stage in the following table, beside release 1.1's (r21).

=================  ==========  ============  ===========  ===========  ===========
Class              Tree stage  Global route  Final        Release 1.1  Endpoints
                                                          final        padded
=================  ==========  ============  ===========  ===========  ===========
RAM input          487         489           489          2,294        243
scan input         46          147           151          1,407        127
input port         67          67            67           77           40
register data      1           2             2            250          249 (1)
output port        0           0             0            2            0
total              601         705           709          4,030
=================  ==========  ============  ===========  ===========  ===========

(1) Register data endpoints reached through logic from a hold buffer of
another class; two buffers pad a register data pin of its own.

Every RAM buffer is on the weight RAM's data pins (about two for each of 243
bits). The RAM pins are clocked at 183.0 to 194.2 ps at SS, 42 ps ahead of the
registers' mean of 231.1 ps, and at FF 129 to 141 ps. The weight map's data
registers launch at 140.3 ps at FF, about 5 ps after the weight RAM's clock,
which leaves the RAM's 50 ps hold time to the data path. The field RAMs need
no buffer. 16 of the scan buffers are on the first flop after a scan_in
port, and 116 on shift paths.

Not measured
============

The tree options were judged on the tree stage's estimate and on the
workload's activity of earlier layouts, and only steps (c), (g) and (j)
were judged by the sign-off command before r23. Hold at SS and the shift mode
were not compared with the flow's estimates.
