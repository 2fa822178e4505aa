=====================================================================
r21 Causes of the hold buffers and the insertion delay of release 1.1
=====================================================================

r21 read the clean build of release 1.1 (r19, commit fe5c73c: the release 1.0
layout with final DEF md5 bb38fc96 and the ECO layout on it) with three new
scripts, and rebuilt the tree stages of r09 (commit e17692a) and r12 (commit
90c4326) from clean clones at THREADS=8. Nothing in that build was changed.
The scripts are ``scripts/layout/hold_report.tcl`` (hold buffers and hold
checks by endpoint class), ``scripts/layout/clock_tree_report.tcl`` (cells,
depth, wire and insertion of each tree at SS) and
``scripts/layout/stage_slacks.tcl`` with ``scripts/layout/compare_slacks.py``
(every endpoint's slack in a stage's estimate, joined with the sign-off
command's timing). ``make clock_analysis`` runs the first two on a layout.
Hold figures are at FF, insertion at SS.

Hold buffers by class
=====================

Release 1.1 holds 4,030 hold buffers: 3,569 from the tree stage (91 placed
inside setup repair) and 461 from global routing. The detailed route and the
ECO added none. Each buffer is counted once, under the worst endpoint that
it pads. Before the tree stage's hold repair (a rerun of that stage, byte
identical up to the repair) 1,392 endpoints lay under the 14 ps margin, as
the following table gives.

=================  =========  =======  ==========  =====================  ===========
Class              Endpoints  Under 0  Under 14    Skew, FF, min/med/max  Hold time
=================  =========  =======  ==========  =====================  ===========
scan input         985        93       954         9 / 31 / 128 ps        -2 to 9 ps
RAM input          361        303      348         41 / 95 / 100 ps       50 ps
register data      49         0        49          27 / 39 / 46 ps        1 to 6 ps
input port         41         25       41          26 / 34 / 62 ps        0 to 7 ps
=================  =========  =======  ==========  =====================  ===========

The buffers of each class at each stage are given in the following table.

=================  ==========  ============  ===========
Class              Tree stage  Global route  Final
=================  ==========  ============  ===========
RAM input          2,279       2,294         2,294
scan input         1,122       1,406         1,407
register data      101         251           250
input port         67          77            77
output port        0           2             2
total              3,569       4,030         4,030
=================  ==========  ============  ===========

RAM inputs
----------

The weight RAM's 255 data pins alone took 1,992 buffers, about eight a bit,
and its address, chip enable and write enable 70 more. At the tree stage the
weight RAM's clock pin arrived at 297.1 ps (late, FF) and its launching
registers (``u_weight_map.ram_wdata``) at 197.7 to 201 ps (early), a skew of
99.4 ps, of which reconvergence gave back 6.8 ps. The RAM's hold time is
50 ps at every pin, so with the 8 ps uncertainty and the 14 ps margin each
data path needed about 165 ps. The cause is the RAM's clock: a copy of the
register leaf nearest the RAM, fed from that leaf's input net and placed
halfway, 104 um from the leaf. Its input arrives with the registers and the
copy and its wire added 58 ps at the tree stage (35 ps routed). Every RAM
clock pin arrived later than 99.6 to 100% of the clk_core registers at every
stage. After routing, wd_in keeps at least 49.8 ps of hold slack, 36 ps more
than the margin asked, because the placement estimate overstated that wire.

Scan inputs
-----------

Of the 1,167 scan inputs that are padded on the final layout, 1,151 are shift
paths (the previous flop's QN) and 16 are fed from scan_in ports. Held at
scan_en = 0 every one keeps the same slack, because the SI hold arc is not
conditioned on the scan enable in the library, so each would also miss in
the functional mode. Their nominal skew is 0 ps at the median. The 27 to
31 ps of skew that they see is the 5% derate on the part of the tree that the
launching and capturing flop do not share, since the chains were stitched by
location before the tree, and a neighbour on the chain hangs on another leaf.
The worst before repair was ``u_seq.pipe_gate_en`` to ``u_seq.fit_busy/SI``,
-41.5 ps, because the gate enable register is clocked early (97.8 ps).

Other classes
-------------

Register-to-register and port endpoints are few. The input-port endpoints
capture in registers that arrive later than the mean from which the port
budgets count. On the release 1.1 layout the RAM gates' enables are timed
against the gates and keep 122 ps of hold slack or more.

Insertion delay
===============

The figure that rose from 286.5 ps (r09) to 337.3 ps (r12) is the sign-off
command's clock latency, the larger of the two clocks' mean arrivals, which
was clk_cfg's in both runs. clk_core itself rose from 278.2 ps to 314.5 ps at
sign-off (+36.3 ps), and r12's tree is byte identical to r19's. The trees of
the three layouts are compared in the following table (clk_core, SS).

=============================  =====================  =====================  ======================
Item                           r09, tree stage        r12 = r19, tree stage  r09 / r19, extracted
=============================  =====================  =====================  ======================
buffers (all LVT)              505                    526                    same
levels, min / mean / max       3 / 8.5 / 9            4 / 9.1 / 11           same
clock wire                     17,177 um              16,620 um              16,662 / 16,166 um
insertion, min / mean / max    116.3 / 306.1 / 323.8  175.8 / 352.1 / 381.7  278.1 / 314.4 mean
port to the root gates         99.9 ps                152.6 ps               85.0 / 129.7 ps
root gates                     20.3 ps                21.3 ps                19.0 / 20.0 ps
behind the gates               186.0 ps               178.2 ps               174.1 / 164.7 ps
=============================  =====================  =====================  ======================

The rise is one trunk level. In r09 the root buffer fed the leaf buffers of
the root gates directly. In r12 the tree builder put the root buffer at
(182, 48) and a single BUFx8 at the die centre (186, 105), which fans out to
the gates' leaf buffers at y = 58 to 99, so the clock goes up to the centre and
back down. That level cost 46 ps at placement (40 ps extracted). Below the
gates the trees became 8 to 9 ps faster, because there were fewer copies. The
register copies did not move the root's sinks: the 248 pins on the root net
are the same in both layouts within 0.5 um. The builder's topology choice
depends on its timing-driven mode (with ``-no_timing`` the two layouts flip),
and which data path tipped it was not found.

The measured ways to cut insertion are given in the following table (edits
of the r19 tree, extracted, unless marked).

=======================================  ==================  ==================================
Change                                   Mean clk_core, SS   Note
=======================================  ==================  ==================================
none (r19)                               314.4 ps
SLVT clock buffers                       270.2 ps            251.8 ps rebuilt, at placement
SLVT on the four trunk buffers only      297.1 ps
trunk BUFx8 removed in place             -19.8 ps            at placement
sink clusters of 64                      -23.7 ps            rebuilt, 43 ps slew at registers
RVT clock buffers                        +87.5 ps
=======================================  ==================  ==================================

The root gates were already upsized to ICGx8DC by the tree builder (20 to
21 ps each). The clock pin is 115 um below the centroid of the root's sinks,
about as near as an edge pin gets, and the trunk already runs 91 to 99% on M6
and M7.

The balance of clk_cfg runs on the estimate of the tree stage, which prices
clk_core's longer wires higher than extraction does. clk_cfg therefore lands
22.9 ps after clk_core at sign-off (SS), where the flow saw it 1.8 ps ahead.

Flow estimates against sign-off
===============================

Each stage's endpoint slacks were joined with the sign-off timing of the
final layout (all endpoints joined). Positive differences mean that the flow
was optimistic. The tree stage is compared on the endpoints that no later
stage changed (4,775), and global routing right after its repair, since its
database already holds the final netlist. The differences are given in the
following table, in ps.

==========================  ======================  ======================  ===================
Stage and estimate          Hold, flow slack < 30:  Hold, all endpoints:    Setup, flow slack
                            p95 / p99 / worst       p1 / p99                < 60: worst
==========================  ======================  ======================  ===================
tree stage, placement       1.5 / 2.4 / 4.8         -31.0 / 31.7            -1.9
global route                2.0 / 3.8 / 7.7         -11.9 / 9.5             0.0
routed, extracted           1.1 / 1.5 / 6.7         -8.5 / 4.1              -3.6
==========================  ======================  ======================  ===================

The flow's hold estimate was optimistic by at most 4.8 ps at the tree stage,
7.7 ps at global routing and 6.7 ps routed, on the endpoints that each stage
repairs. Its setup estimate was never optimistic. The tree stage's setup
slack reads higher than sign-off's on some endpoints only because the VT
recovery after global routing takes that slack on purpose. These worst
figures, rounded up, are the repair margins of release 1.2 (5, 8 and 7 ps for
hold, 0 ps for setup). The 14 ps margin of release 1.1 was about three times
what the estimates needed.

The placement estimate puts clk_core's mean arrival at SS 37.6 ps above
sign-off's (352.2 against 314.5 ps), global routing 28.2 ps above, and the
flow's extraction 1.8 ps below it. With the sign-off parasitics read into a
flow session, every near-critical endpoint matched sign-off within 0.1 ps,
so the routed difference is the extraction's alone.

The four projection multipliers
===============================

r18 left open why four multipliers of 26x12 and 26x11 bits (``u_resid``'s
projections) were planned with inputs at 104.4 ps instead of 268.7 ps. The
RTL feeds each product straight from the ``num_x_p09``, ``num_y_p09`` and
``recip_p09`` registers. Release 1.0's synthesis added, in its stage that
chooses operator forms, a zero test on the 26-bit numerator and used it to
mask the reciprocal operand. That put about 155 ps of logic ahead of the
multipliers, and the masked bits had one reader each. With any RAM clock gate
in the design, synthesis no longer builds that mask, and the operand is a
register output. A build of the patched RTL with the gates replaced by wires
gave release 1.0's netlist byte for byte, and so did the release 1.0 RTL under
every option that touches unknowns. The clock figures of the synthesis
estimate are the same in every build. Both times are right for their own
logic: on the release 1.0 and 1.1 layouts at SS the masked operand arrives
184 to 271 ps after its clock and the register outputs 49 to 115 ps after
it. A synthesis of the RTL of release 1.2 plans all four at 104.4 ps. Why the
synthesis chooses the mask is not shown in its reports.

Not measured
============

Hold at SS and in the shift mode, and the TT corner, were not compared with
sign-off, and the margins rest on one layout. No routed repair ran in r19, so
the routed margin covers the extraction's error alone and not the change of
the new cells' wires. The rebuilds of r09 and r12 stopped at the tree stage.
The options for insertion were not taken through repair or routing, so their
setup, hold and power effects were not measured there.
