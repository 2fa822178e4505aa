==========================================================
r11 Frozen outline, register copies that gain, RTL compare
==========================================================

The layout was rebuilt from the synthesized netlist of r09 in scratch folders
at commit c6f41c4 and at the copy stage's working versions, up to the commit
1ada086. The sign-off command (1.6d) was run with ``--only`` on the results.

Outline
=======

The floorplan now takes the core as 5,768 sites by 891 rows instead of
deriving it from the netlist. The rebuilt floorplan and placed DEF files equal
those of r09 byte for byte, so the die (315.792 x 244.890 um, 77,334 um2), the
macro places and the pin places are unchanged. With the planned utilization
cut to 51%, the floorplan stopped as intended::

   floorplan: cells and macros 38799.3 um2 in 74930.8 um2, 51.78% of the core (planned at most 51%)
   Error: floorplan.tcl, 63 floorplan: the netlist needs 38799.3 um2, 51.78% of the frozen core, over the planned 51%; derive the outline again

Register copies
===============

The copy stage of r03 to r09 lowered placed timing from -50.2 to -72.2 ps
(WNS) and from -6.70 to -12.37 ns (TNS). Its worst path after copying was the
same path as before, from u_monomial.target_x_p13[2] to
u_monomial.mono_xyu_p14[23], 23 ps slower at the register's QN::

   before   5 loads  5.5 fF   QN 67.3 ps   arrival 869.1 ps
   copied  12 loads 14.3 fF   QN 84.0 ps   arrival 892.0 ps

The register had 71 loads, of which the placed buffer tree kept the critical
ones on QN and hid the rest behind buffers. The stage removed the tree and
split all loads by location only, so the critical load shared the register
with eleven others. The same path showed the second cause once that register
was left alone: its QN also feeds the scan input of the next register of the
chain, u_monomial.target_x_p13[4], and every copy of that register took the
same scan-input net, which added four far-away pins to a functional net. The
D side suffered the same way, since every copy loads the D driver.

The stage now copies a register, times it, and undoes the copies unless the QN
side gains at least 1 ps and the D side (the D inputs and the drivers of D and
of the scan input) loses no slack below 30 ps. A register whose copies gain on
QN but cost the D side is tried once more with its D driver one drive
stronger. The copies' scan inputs hang on one buffer beside the register, and
where the D input has 60 ps or more, their D inputs hang on a buffer at the
driver. Only new, resized and moved cells are legalized, so paths away from
the copies keep their placement. After legalization and repair, copies that
lose against the placed figures are undone until none is left.

The following table compares the stage before and after on the same placed
database, with ideal clocks and placement parasitics at SS.

.. table:: Copy stage, placed timing

   =======================  ==================  ==================
   Figure                   Before (r03, r09)   After (r11)
   =======================  ==================  ==================
   WNS before the stage     -50.2 ps            -50.2 ps
   WNS after the stage      -72.2 ps            -50.2 ps
   TNS before the stage     -6.70 ns            -6.70 ns
   TNS after the stage      -12.37 ns           -6.58 ns
   Registers copied         304                 90 of 304 tried
   Copies                   706                 293
   Registers worse after    116                 0
   =======================  ==================  ==================

Of the 214 registers left uncopied, 103 gained on QN but lost on the D side
and 111 did not gain on QN. The table of each register, with its D and QN
slack before and after, is written by the copy stage, and the final stage adds
the routed figures; the list of the release layout is kept in runs/.

Repair margins
==============

With the new copy stage and the margins of r09 (10 ps setup, 12 ps hold),
sign-off setup slack fell to +27.1 ps and hold slack to +10.0 ps, below r09's
+29.8 and +10.8 ps. The worst setup path runs from u_solver.param[7][10] to
u_project.den_p01[4] through a carry chain, and the worst hold path between
two lanes' accumulators. Neither touches a copy, and their slack follows the
repair margin. With both margins at 14 ps the same layout gave the following
figures (``signoff run --only slack``).

.. table:: Sign-off slack of the rebuilt layout

   ==================  ===========  ===========  ===========
   Margins (ps)        Setup, SS    Hold, FF     Run
   ==================  ===========  ===========  ===========
   10, 12 (r09)        +29.8 ps     +10.8 ps     r09
   10, 12              +27.1 ps     +10.0 ps     r11, first
   14, 14              +34.4 ps     +12.8 ps     r11, second
   ==================  ===========  ===========  ===========

RTL comparison
==============

The pending row of r07 to r10 held the rtl check open because the command
paired none of the 706 register copies of the r09 layout (722 final registers
without partner). The same command version (1.6d) compared the first rebuilt
layout, with 293 copies, and passed::

   note: not a full proof: 1823 of 30419 compare points rest on 20000 random cycles
   note: nothing fails under the pending row douz_gme-routed:rtl in signoff 1.6d: remove the row if its fault is mended

The row and the comparison of the placed database that stood in for it were
removed. Which difference between the two layouts decides the pairing was not
isolated: the new copies are fewer, and their scan inputs, and some of their D
inputs, hang on buffers. The random-cycle points are the lane accumulators,
whose adders the check does not prove; the equiv check, which fails on any
undecided point, proves them against the synthesized netlist (r12).

Not checked here
================

Only slack, clocks, electrical and rtl were run on these layouts. The whole
sign-off of the final layout is r12.
