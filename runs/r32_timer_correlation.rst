=====================================================
r32: layout timer against the sign-off timer
=====================================================

Release 1.3's final layout (run r28) was timed at SS in the functional mode by
the layout tool and by OpenROAD, with exactly the inputs of r28's sign-off
run: its libraries, its ``SS.spef``, ``constraints/func.sdc`` with the 5% OCV
derates, propagated clocks, reconvergence pessimism removal and the port
budgets measured behind the tree. Both tables come from
``scripts/layout/timer_compare.tcl``, which runs unchanged in both timers,
and are compared by ``scripts/layout/compare_slacks.py timers``.

1. Finding
==========

OpenROAD on the DEF gives the sign-off slack of every one of the 20,532 setup
endpoints to 0.0 ps, so the inputs were the sign-off's. The layout tool gave
the 20 worst sign-off endpoints within 0.8 ps, but parted further down by up
to 17.3 ps on the 100 worst and 34.2 ps on single paths, always on the
pessimistic side. The accumulate endpoint
``g_lane[1].u_lane.g_slot[0].g_used.acc_p16[47]`` had 60.2 ps at sign-off and
33.5 ps in the layout tool, whose worst path started at
``monomial_high_p15[9]`` where sign-off's started at ``monomial_high_p15[1]``.

The following table times the layout tool's path through both timers, forced
through the same pins (ps). Only the stages that differ by 0.5 ps or more are
listed.

==========================  ======================  ========  =======  ==========
Stage                       Cell                    Sign-off  Layout   Difference
==========================  ======================  ========  =======  ==========
launch clock at CLK                                 251.75    251.66   -0.09
``_084187_`` B to Y         AO21x1_ASAP7_75t_SL     25.61     29.28    3.67
``_084188_`` B to Y         AO21x1_ASAP7_75t_SL     23.52     27.24    3.72
``_084191_`` A2 to Y        AO21x1_ASAP7_75t_SL     19.80     25.30    5.50
``_091404_`` B2 to Y        AO33x2_ASAP7_75t_SL     64.80     73.98    9.18
``_091578_`` B1 to Y        OA22x2_ASAP7_75t_L      38.43     44.27    5.84
``_091580_`` CI to CON      FAx1_ASAP7_75t_L        30.55     35.58    5.03
all wires                                                              0.00
data arrival                                        1002.23   1036.40  34.17
capture clock at CLK                                214.18    214.12   -0.06
clock reconvergence credit                          24.38     24.38    0.00
setup time                                          30.42     30.61    0.19
slack                                               67.91     33.50    -34.41
==========================  ======================  ========  =======  ==========

Wire delays, the slews into each stage, derates, uncertainty and the
reconvergence credit agree. The whole gap sits in the delay of gates with
several inputs from one cone of logic, which the layout tool by default times
as switching together, where sign-off times every arc alone. With that
turned off the same path arrives at 1002.24 ps with 67.86 ps of slack. The
sign-off command's own copies of the sequential views differ from the kit's
only in the condition of the clock gates' fall arc, and both timers give the
same setup slacks with either, so the flow's library list is not part of the
gap.

2. Fix
======

The layout stages and the own checks source the timer settings of
``tools/`` after the constraints, which make the layout tool time gate inputs
one by one (``tools/README.rst``, section Timing against the sign-off timer).
The setting removes only pessimism that sign-off does not have. Over all
endpoints the layout tool stays at most 0.8 ps above sign-off for setup and
for hold at FF, as before, and only on endpoints with more than 114 ps of
setup or 38 ps of hold slack. The following table gives the largest
difference on the 100 worst sign-off endpoints (layout minus sign-off, ps).

=================================  ========================  ======  =====  =======
Check                              Views and SPEF            Before  After  Verdict
=================================  ========================  ======  =====  =======
setup at SS                        flow's, sign-off SS       17.3    0.1    PASS
setup at SS                        sign-off's, sign-off SS   17.3    0.1    PASS
hold at FF                         sign-off's, sign-off FF   0.3     0.3    PASS
setup at SS, own extraction        flow's, own SPEF          22.3    8.8    PASS
=================================  ========================  ======  =====  =======

``make timer_compare`` repeats the first row on the final layout and the
sign-off run of the build: 0.1 ps and PASS on r28's build with the settings,
17.3 ps and FAIL (five endpoints over 10 ps) without them.

What the setting changed in the repair was measured on release 1.4's
netlist and spares, in three layouts: without the setting (A), with it from
global placement on (B, release 1.4's layout, run r36), and with it from the
tree stage on, on A's placement (C). Global placement is timing driven, so B
differs from A in placement as well, and only A against C shows the setting
alone. The figures are given in the following table. Power is the own power
check's at TT on each layout's own simulation.

=========================================  ==============  ==============  ==============
Figure                                     A (no setting)  B (setting)     C (A's place)
=========================================  ==============  ==============  ==============
tree stage repair: buffers                 1,869           1,820           1,878
tree stage repair: sized up, down          8,460, 5,700    9,549, 6,108    10,646, 7,160
tree stage repair: flavour swaps           37,709          43,474          52,501
global route stage: cells resized          3,443           none            947
hold buffers, every stage                  201             211             176
standard-cell area without spares          10,243.4 um2    10,279.8 um2    10,294.5 um2
SLVT share                                 25.5%           26.1%           26.2%
registers, full load                       7.295 mW        7.471 mW        7.403 mW
combinational logic, full load             8.170 mW        8.209 mW        8.211 mW
clock network, full load                   3.249 mW        3.383 mW        3.256 mW
block, full load                           23.923 mW       24.271 mW       24.079 mW
=========================================  ==============  ==============  ==============

The setting did not save repair on this design. On the same placement (A
against C) the tree stage's repair sized more cells up with it, and the
area rose by 51 um2 and the full-load power by 0.16 mW, mostly in the
registers, while hold repair took 25 buffers fewer. Why the repair spends
more once the pessimism is gone was not traced. The global route stage found
almost nothing left to repair with the setting (947 cells in C, none in B,
against 3,443 in A). The release keeps the setting, since only with it do
the layout tool's slacks, on which the repair and the stage balance rest,
match sign-off's.

3. Checks and open points
=========================

The comparison fails on a bad input. A late cell derate of 1.10 in place of
1.05 gave 44.7 ps and FAIL, a missing SPEF stopped the layout tool's run and
the comparison failed on the missing table. A wrong but close SPEF (the
flow's own extraction) still passes at 8.8 ps. The sign-off run's three SPEF
files are the same file, so a corner swap of the SPEF cannot be caught.

The 106 output ports stay up to 38.5 ps more pessimistic in the layout tool
(``scan_out[0]``, ``res_tdata[*]``, ``vec_tready``), and 76 of them show the
same for hold at FF. The sign-off command's SDC helper measures the
registers' mean clock arrival in its own way in a timer without OpenSTA's
inner commands, and picked ``u_solver.u_divider.divisor[31]`` as clk_core's
reference register there, where OpenROAD picked
``u_solver.u_matrix.entry[51][2]``. At ``res_tdata[23]`` the capture clock is
230.1 ps in the layout tool against 254.3 ps in OpenROAD. No register and no
input port is affected. This difference stays open.

The repair margins of ``flow/flow.mk`` had been measured while the layout
tool still carried the pessimism. They were measured again on release 1.4's
layout (record r36) and left as they were. The own checks read the constraints before the
SPEF and without the tree flag, so their port budgets differ from sign-off's.
The 468 drivers that the SPEF leaves unannotated were not examined.
