=====================================================================
r30, r31 Spare cells: the first plan, its review and the second plan
=====================================================================

Release 1.4 adds a reserve of spare cells for metal-only changes (section
Spare cells of the Douz-GME specification). Release 1.3's synthesized netlist
was laid out again with a spare stage between the scan stitch and detailed
placement. r30 ran the first plan on commit 9c99719 with the stage
uncommitted, to GDS, and the sign-off command's structure, equiv, rtl,
placement, routing, slack, clocks, electrical, constrained, sdc and gatesim
checks on it (``--only``, own ``--out``). The plan was then reviewed against
the requirements (findings S1 to S10 of the design review), and r31 ran the
second plan (commit ea922ce) to GDS with the layout checker, the placed
checks and the own spare check.

Result
======

Both layouts closed with no setup or hold miss in the layout tool, and global
routing ended with no overflow. The r30 layout passed every sign-off check
that was run::

   PASS  structure    7 of 7 items passed, 64 s
   PASS  electrical   13 of 13 items passed, 322 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 1079 s
   PASS  constrained  19 of 19 items passed, 1230 s
   PASS  clocks       16 of 16 items passed, 1230 s
   PASS  routing      6 of 6 items passed, 1504 s
   figures: cell_area_um2=10461 setup_slack_ns=0.025054 hold_slack_ns=0.005361
   SIGNOFF PARTIAL douz_gme-routed (not signed off): 11 passed

The rtl and gatesim checks passed too, so the sign-off command needs no
entry for the spares: the tied gates with open outputs and the spare flops
with tied D are neither constant outputs nor unread inputs to it, and the
equivalence and RTL checks do not count them. The flow's equivalence proof
of the placed netlist with the spares was EQUIVALENT (exit 0).

The r31 layout first failed the placed checks, because the spare stage
created its cells without connecting their supply pins::

   FAIL every supply pin on a gridded net: 4440 found
        spare_c00_tiehi/VDD is not connected

The stage now connects them before it saves the database, and the placed
checks pass. The two plans are compared in the following table.

=====================================  ==================  ==================
Item                                   First plan (r30)    Second plan (r31)
=====================================  ==================  ==================
flavour                                RVT                 LVT
gates and flops in a cluster           19 and 2            25 and 2
drive                                  x1, one BUFx4       x1 and x2, INVx4,
                                                           two BUFx4
TIELO in a cluster, inputs each        1, 47               2, at most 32
clusters, cells                        74, 1,702           74, 2,220
spare area                             206.1 um2, 2.01%    264.3 um2, 2.58%
standard cells without spares          10,255.3 um2        10,238.7 um2
free spare flops on clk_cfg            18                  20
farthest row site from a free flop     26.57 um            26.73 um
reserve's leakage at TT                0.23 uW             2.2 uW
SLVT share                             with the spares     without them
=====================================  ==================  ==================

With the spare cluster nearest the core's centre taken out (the fault
spare_cluster_removed), the own check failed on the r30 layout::

   spare_reserve: FAIL a site lies 33.75 um from the nearest free spare flop, over 30.0 um

On r31 it failed with a minimum of 100 free flops on clk_cfg, and on a copy
with one spare NAND2x1 swapped to SLVT (``1 clusters differ from the planned
cells, such as c05``).

Congestion
==========

The global router's report of the spare layouts and of release 1.3 is given
in the following table. The spares add 0.2% to 0.6% of wire, mostly the tie
nets and the flops' clock connections, and the tightest gcell stays under
90% of what detailed routing can fill. The picture of the final placement
(``make doc_image``) shows the clusters on the lattice, including those in
the empty rows west of the field RAMs and in the RAM channels, which the
30 um reach requires.

=================  =============  ===================  ====================  ========
Layout             Wire (um)      First routes          Tightest gcell       Overflow
=================  =============  ===================  ====================  ========
release 1.3 (r28)  623,048        2,384 tracks over    86% at (278, 168)     0
r30                626,623        2,753 tracks over    85% at (278, 166)     0
r31                623,938        2,935 tracks over    87% at (135, 76)      0
r33, r34           625,209        3,779 tracks over    87% at (198, 62)      0
=================  =============  ===================  ====================  ========

Not checked
===========

No trial change was made with the spares. The reach of a whole 30-gate
change and the timing of a change on the accumulators are therefore only
derived (section Spare cells), not shown. The congestion was read from the
router's report and not drawn as a map.
