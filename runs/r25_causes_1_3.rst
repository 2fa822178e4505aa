=====================================================================
r25 Release 1.3: causes of release 1.2's power and weight RAM hold
=====================================================================

r25 read the builds of release 1.1 (run r19, its synthesis and its ECO
layout) and of release 1.2 (run r23), and tried the two fixes that followed
from them on layouts of their own. The netlists were split by module with
``scripts/layout/module_cells.py``, which gives each combinational cell to
the modules of the register, RAM and port inputs in its fan-out (split
equally where it reaches several), and the layouts' full-load power was
split the same way by ``scripts/layout/module_power.tcl`` on the own power
check's parasitics and activity at TT. Its totals equal the check's figures
to 0.001% (19.720 and 19.834 mW of standard cells). The weight RAM's pins
were read at FF and SS with the sign-off command's parasitics by
``scripts/layout/ram_hold_report.tcl``, whose lists are
``runs/r25_weight_ram_1_2.txt`` and ``runs/r25_weight_ram_trial.txt``.

Synthesis by module
===================

Release 1.1's synthesis is that of release 1.0's RTL, since its RAM gates
came by ECO. Both netlists have 9,562 registers. The cells and cell area of
each module are given in the following table, with the RAM macros in their
modules.

=============  ==========  ============  ==========  ============  ========  ==========
Module         Cells 1.1   Area 1.1      Cells 1.2   Area 1.2      Cells     Area
=============  ==========  ============  ==========  ============  ========  ==========
lanes (8)      13,318      1,826.4 um2   13,640      1,857.6 um2   +322      +31.1 um2
u_solver       21,925      3,101.9       22,276      3,129.8       +351      +27.9
u_monomial     8,041       1,157.5       8,467       1,191.9       +426      +34.4
u_resid        6,609       879.6         6,394       862.8         -215      -16.9
u_recip        4,061       513.9         4,085       522.3         +24       +8.3
u_project      3,750       542.3         3,810       549.2         +60       +7.0
u_res_out      1,690       251.2         1,718       252.6         +29       +1.3
u_cfg_regs     1,960       275.8         1,940       275.7         -20       -0.2
others         2,638       29,944.5      2,668       29,947.3      +30       +2.8
total          63,992      38,493.2      64,998      38,589.2      +1,006    +96.0
=============  ==========  ============  ==========  ============  ========  ==========

One level down, u_solver's multiplier grew by 33.3 um2, and each lane's
accumulator slot by 4.5 to 5.9 um2. The RAM gates and their enables are 34
cells (4.4 um2).

Power by module
===============

The standard-cell power of both layouts at full load, by class of cell, is
given in the following table. The RAMs drew 5.21 mW in both.

===============  ===========  ===========  =========
Class            Release 1.1  Release 1.2  Change
===============  ===========  ===========  =========
registers        6.955 mW     7.006 mW     +0.051
register copies  0.531        0.538        +0.007
clock tree       3.910        3.500        -0.410
hold buffers     0.116        0.023        -0.093
repair buffers   1.704        2.071        +0.367
combinational    6.506        6.696        +0.190
total            19.720       19.834       +0.114
===============  ===========  ===========  =========

By module the lanes rose by 0.277 mW, almost all of it in the repair buffers
on the lane logic (382 buffers at 0.909 mW against 700 at 1.176 mW), and
u_project by 0.101 mW, in its logic. u_monomial, u_recip, u_seq and
u_weight_map fell by 0.08 to 0.11 mW each, in their clock trees. The RAM
branch drew 0.125 mW more than release 1.1's RAM gates on copies of tree
buffers.

Growth
======

The cones that grew most in synthesis are listed in the following table, as
area given to them and as their whole fan-in cone in cells.

==============================================  ===============  ===============
Cone (registers)                                Area 1.1 to 1.2  Cone cells
==============================================  ===============  ===============
u_solver.u_multiplier sum, 48 x 17 MAC          444.3 to 478.3   3,787 to 3,991
lanes product_low_p15, weight times monomial    501.2 to 516.2   3,605 to 3,787
u_monomial mono_xyu_p14, mono_x2q_p14,          305.2 to 325.1   2,268 to 2,482
mono_xyq_p14
lanes acc_p16, 48-bit accumulate, three slots   1,273.9 to       20,716 to
                                                1,289.5          21,067
u_project num_x_p09                             111.5 to 116.8   845 to 923
u_res_out fifo_data write select                45.7 to 48.9     595 to 721
==============================================  ===============  ===============

r21 found that with the RAM gates in the text synthesis no longer builds a
zero mask ahead of the projection multipliers' reciprocal operand. That is
confirmed (the four projection products of the operator report take every
input at 99.4 ps, against 11 or 12 reciprocal bits at about 255 ps in
release 1.1), but it shrinks u_resid by 215 cells and does not explain the
growth. The grown operators have the same form and planned area in both
operator reports, and the inner netlists are the same up to the joining
stage. The cells come from mapping: 258 fewer full adders, 528 more XOR and
XNOR cells and 216 more majority cells, on release 1.2's worst estimated
paths (the monomials at -16.4 ps and the multiplier sum at -13.3 ps). Stage
p14's estimate went from -210 to -237 ps and p16's from -81 to -162 ps. The
RTL of these cones did not change. Synthesis draws its cells anew on any
change of the text, which is what the RAM gates were, and release 1.2's
draw spent area on speed where release 1.1's had not. The reports do not
say why. It is the same cause as r21's in kind, a change of the text that
moves operators it does not touch, but not the same operator.

The own power check puts much of release 1.2's extra logic power in cones
of the same size. u_project's den_p01 and num_y_p09 and u_resid's ratio_p13
drew about five times their release 1.1 logic power at full load: in the
workload's model the six parameters other than a and e are zero, and
release 1.2's build wires a coordinate bit that changes with every vector to
about 50 cells of those cones (rd_col_p00[0] feeds 51 cells of den_p01,
against 4), so products of zero toggle inside. With another model this was
not measured.

Registers
=========

Release 1.2's registers drew 0.057 mW more than release 1.1's, as split in
the following table.

==========================================  ==========
Part                                        Change
==========================================  ==========
copies, 336 against 293 (fewer per copy)    +0.006 mW
918 registers resized only                  +0.064
161 resized and moved to another VT         +0.010
461 moved to another VT only                -0.010
8,022 on the same cell                      -0.012
==========================================  ==========

The copies account for little. The mean slew at the registers' clock pins
rose from 19.0 to 26.9 ps with clusters of 64, which cost the unchanged
registers 0.005 mW of clock-pin power, less than their lower output
switching saved. The toggle rates of clock, data and output summed over all
registers are the same in both activities. The rise is the layout's repair
sizing flops up (87 to x4, +0.110 mW) more than down (71, -0.064 mW), mostly
the lanes' monomial_high_p15, target_qq_p13 and norm_p12.

Weight RAM hold
===============

The weight RAM's clock pin and the launching registers of its pins are
given in the following table for the release 1.2 layout, with the need, the
least data path delay after the launching clock that meets hold (the RAM's
late clock, its 50 ps hold time and 8 ps of uncertainty, less the launching
register's early clock), and the worst slack with the hold buffers in place.

======  ======================  ======================  ============  ===========
Corner  RAM clock, early/late   Launching registers,    Need          Worst slack
                                early
======  ======================  ======================  ============  ===========
FF      116.6 / 135.5 ps        137.5 to 141.5 ps       52.1 to 56.0  18.4 ps
SS      174.3 / 202.7 ps        212.6 to 216.9 ps       43.8 to 48.1  106.2 ps
======  ======================  ======================  ============  ===========

The 282 launching registers are the weight map's ram_wdata, ram_addr and
ram_we, on nine leaves (89 to 97 of the pipeline gate's branch) under one
tree net, clknet_4_9, and 33 or fewer to a leaf. The RAM branch reached the
weight RAM's gate, at the top of the die about 270 um from the clock pin,
through the branch's root buffer and four BUFx12f levels of its tree, and
the register tree reached those leaves through two buffers, the pipeline gate
and four levels, near its mean of 149.7 ps at FF. The nominal lead of the RAM over
the registers is about 24 ps at FF, but the two share no clock path beyond
the pin, so the 5% derate of each side, about 20 ps between the RAM's late
and the registers' early arrival, takes most of it. What was left, 2.0 to
6.0 ps on the late RAM clock against the early launch, set the need above
the data path of QN and one inverter, and at the tree stage all 243 data
pins fell under the 5 ps margin. No step of the flow planned the RAM's
arrival against these registers: the branch is built for the nine RAMs
together, at the earliest its length allows. At SS the registers' clock-to-output covers the
need.

Fixes and trials
================

Synthesis. The RTL of release 1.2 was synthesized with release 1.1's
operator report as its guide, so that operators unchanged since release
1.1 are built as then (91 of 95 operators). It gave 62,190 cells and
38,393.2 um2, less than either release, the same as release 1.1's ECO
reference build of that text. Its layout, from the frozen floorplan through
every stage, is release 1.3's first, which r26 rebuilt byte for byte (DEF
md5 fd971e97) before r28 changed the tree's skew goal. Its power against
release 1.2's is given in the following table.

===============  ===========  ===========  =========
Class            Release 1.2  Release 1.3  Change
===============  ===========  ===========  =========
registers        7.006 mW     6.946 mW     -0.060
register copies  0.538        0.377        -0.161
clock tree       3.500        3.453        -0.047
buffers          2.094        1.922        -0.173
combinational    6.696        6.209        -0.488
total            19.834       18.906       -0.928
block, RAMs in   25.043       24.115       -0.928
===============  ===========  ===========  =========

Weight RAM. Launch levels (section Clock tree of the specification) were
tried on release 1.2's netlist and placement, from the tree stage to the
final layout, and the trial was judged by the sign-off command's slack and
clocks checks. The first version hung a buffer over every launching
register's clock pins on each leaf (27 buffers), which cost 0.11 mW of clock
power. Hanging one buffer over the leaf buffers cost three buffers and
about 0.03 mW, but delayed all of leaf 90, which also clocks port
registers. The kept version moves only the launching
registers on a shared leaf and never a port register. Its figures are given
in the following table.

=============================  ===========  ===========
Figure                         Release 1.2  Trial
=============================  ===========  ===========
launch buffers                 none         8
weight RAM pins, worst hold    18.4 ps      22.5 ps
at FF (sign-off)               with 489     with none
                               buffers
hold buffers, every stage      709          241
RAM input                      489          0
scan input                     151          166
input port                     67           69
register data                  2            6
setup at SS, hold at FF        +27.0, +6.0  +19.1, +7.4
(sign-off)
=============================  ===========  ===========

The tree stage's estimate left the worst weight RAM pin at 17.3 ps and
sign-off at 22.5 ps, so the 15 ps target of the estimate holds at sign-off.
On release 1.3's first layout the RAM branch led the launching registers
enough without any level (run r26), and on its release layout two steps
added seven buffers (run r28).

Not checked
===========

The trial's power was not simulated. Its clock power was read from the
release 1.2 activity on the same netlist. Why release 1.2's synthesis traded
area for speed differently is not in its reports. The toggling of the
projection cones was read from fan-out counts and the activity's parameter
values, not from a run with another model.
