=====================================================================
r35, r36, r37 Release 1.4: sign-off with the spare cells
=====================================================================

r35 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit 3c910ab, from 06:29 to 07:40 (70 minutes), beside trial
layouts and own power runs. Its final DEF (md5 88a3506c) equals that of the
trial layout built from the same commit, byte for byte. r36 ran the same
target on a clean clone of commit 812f5b3, which differs only in the fault
patches, from 07:37 to 08:45 (68 minutes), beside the end of r35 for its first minutes. r37 judged the release bars on r36's build
(``signoff run signoff/douz_gme.toml --release`` with its own ``--out``).

r35
===

Every check of the sign-off command passed but one, every own check passed,
and the hand-off views were written and read back. The faults check could
not plant one of its twelve faults::

   ERROR faults       11 of 12 items passed, 194 s
           error reset_short: patch exited with 1: 1 out of 1 hunk FAILED
   SIGNOFF FAIL douz_gme-routed (not signed off): 28 passed; failed: faults

The patch of that fault had applied with fuzz since release 1.2, because its
context lines no longer matched ``scripts/signoff/signoff.mk``. The spare
check's settings, added beside ``OWN_RESET_CYCLES``, took the context beyond
what fuzz accepts. All four patches that change that file were written
again from it, and each now applies with no offset or fuzz (commit 812f5b3).
The other eleven faults, the new ``root_gate_scan_only`` and
``spare_cluster_removed`` among them, were caught.

While r35's sign-off ran, ``make clock_analysis`` was started on its build
from the main checkout. The main checkout's path differs, so the flow took
its inputs as changed and rebuilt the stages up to the register copies in
r35's build folder (06:37 to 06:40) before the run was stopped by its
process group id. The stages from the clock tree on, the final database,
DEF, netlist and GDS that the sign-off command and the own checks read were
not touched (their times are from 06:33 and 06:34, and the DEF's md5 was
unchanged). The rebuilt 3_1_clone DEF equals the trial layout's. The tree
stage's log of r35 was overwritten by the stopped run, so the tree figures
below come from the trial layout of the same commit, whose DEF is the same.

r36
===

The final DEF (md5 88a3506c) equals r35's byte for byte, and the LEF abstract
of the hand-off has release 1.3's size and all 281 pins unchanged (compared
pin by pin). The sign-off command and the own checks gave the following
lines, and the target ended with exit status 0::

   PASS  faults       12 of 12 items passed, 238 s
   SIGNOFF PASS douz_gme-routed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   stage_balance: PASS spread 35.8 ps (worst p16 23.6 ps, best p02 59.4 ps) against at most 130 ps
   power: PASS idle 1.794 mW is 9.4% of full load 19.062 mW (standard cells, at most 15%), 992 s
   power: PASS block idle 2.954 mW, macros included (at most 4 mW)
   power: PASS block load 24.271 mW, macros included (at most 24.93 mW)
   power: PASS idle window: 0 RAM clock edges on 9 RAMs, 0 with an unknown clock (none allowed)
   scan_shift: PASS 16 chains, 9 RAM clocks, 1226 shifts, 2 s
   ram_clocks: PASS 2 runs, 9 RAM, 13 gate and 9,918 register clock pins, 64 edges each, 6 s, 148 named spare_* left out
   spare_reserve: PASS
   PASS handoff views read back

r37
===

The release bars ran on r36's build from 08:47 to 09:43 (56 minutes)::

   PASS  faults       12 of 12 items passed, 226 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS douz_gme-routed: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.4 against release 1.3
================================

The targets of release 1.4 against release 1.3 (run r28) are given in the
following table. The hold buffers are counted over every repair stage by
``make clock_analysis`` with the sign-off parasitics (scan input 169, input
port 41, register data 1, RAM input 0). The weight RAM's pins are listed in
``runs/r36_weight_ram.txt``.

==================================  ===============  ===============  ==========
Figure                              Release 1.3      Release 1.4      Target
==================================  ===============  ===============  ==========
setup slack at SS                   +22.6 ps         +30.1 ps         0 ps
hold slack at FF                    +5.4 ps          +7.9 ps          0 ps
shift setup slack at SS             +1.32 ns         +1.30 ns         0 ns
hold buffers, every stage           183              211              400
hold buffers at weight RAM pins     0                0                100
weight RAM pins, worst hold at FF   22.1 ps          17.4 ps          0 ps
launch level buffers                7                27               none
mean clk_core insertion, SS         235.1 ps         229.1 ps         260 ps
clock network power, full load, TT  3.226 mW         3.383 mW         3.5 mW
block power at full load, TT        23.958 mW        24.271 mW        24.93 mW
block power in idle, TT             2.863 mW         2.954 mW         4.0 mW
idle against full load, cells       9.1%             9.4%             15%
standard-cell area, no spares       10,240 um2       10,279.8 um2     10,415 um2
spare cells, area share             none             2.57%            1% to 3%
farthest row site from a free flop  none             27.0 um          30 um
free spare flops near clk_cfg       none             14               4
layout timer, 100 worst endpoints   17.3 ps          0.1 ps           10 ps
stage balance                       33.4 ps          35.8 ps          130 ps
SLVT share, no spares               26.5%            26.1%            32%
clock slew at register pins, TT     41.1 ps          35.1 ps          60 ps
port skew, clk_core at SS           8.7 ps           7.8 ps           44.5 ps
IR drop, VDD and VSS                1.24%, 1.21%     1.40%, 1.21%     3%
register copies                     311 of 148       356 of 169       listed
placed cells, no spares             69,084           68,962           none
==================================  ===============  ===============  ==========

The clock network draws 0.157 mW more than in release 1.3. The clk_core tree
has 321 buffers against 312 and 14,792 um of wire against 14,920 um at the
tree stage, and the tree's cells are now held from the later repairs, which
had resized some of them in release 1.3. The own power check's full-load
figures rose by 0.31 mW in all, 0.14 mW of it in the registers.

Repair margins measured again
=============================

Each repair stage's slacks of the release layout were compared with r36's
sign-off timing by ``scripts/layout/compare_slacks.py``, now with the layout
tool's timer settings, as in r22. The flow's worst optimism on the endpoints
that each stage repairs is given in the following table, in ps (negative
where the stage is pessimistic).

==========================  ==============  ==============  ===============
Stage and estimate          Hold, stage     Setup, stage    Margin
                            < 30 ps: worst  < 60 ps: worst
==========================  ==============  ==============  ===============
tree stage, placement       13.1 (1)        +0.3            hold 5, setup 4
global route                13.8            -2.8            hold 10, setup 4
routed, extracted           5.1             -2.5            hold 7, setup 1
==========================  ==============  ==============  ===============

(1) On the saved database, whose endpoints later stages changed.

The setup estimates are now pessimistic at every stage but the tree stage's
(0.3 ps), within the setup margins. The global route stage's hold estimate
was up to 13.8 ps optimistic on a scan input, over its 10 ps margin, and the
routed stage's repair covered it (hold +7.9 ps at sign-off). The margins
were left as they were.

The spare inventory's first lines are the following, and its totals by cell
are given in the table after them::

   name                       cell                       x_um     y_um orient cluster net              clk_core_leaf                clk_core_um clk_core_gates       clk_cfg_leaf                 clk_cfg_um
   spare_c00_aoi21x1_0        AOI21x1_ASAP7_75t_L       2.268    2.970 S      c00     -                -                                      - -                    -                                     -
   spare_c00_sdfhx1_0         SDFHx1_ASAP7_75t_L        2.268    2.700 FN     c00     -                clknet_leaf_16__010133_             91.2 u_gate_pipe.u_icg    clknet_leaf_0_clk_cfg              96.0
   spare_c00_tiehi            TIEHIx1_ASAP7_75t_L       2.430    3.510 FS     c00     -                -                                      - -                    -                                     -
   spare_c00_tielo_0          TIELOx1_ASAP7_75t_L       2.808    4.320 N      c00     spare_c00_tie0_0 -                                      - -                    -                                     -

=====================  =====  ==========
Cell                   Cells  Area (um2)
=====================  =====  ==========
SDFHx1                 148    53.95
INVx2                  296    17.26
INVx4                  74     6.47
NAND2x1                222    19.42
NAND2x2                74     10.79
NOR2x1                 222    19.42
NOR2x2                 74     10.79
AOI21x1                148    17.26
OAI21x1                148    17.26
AOI22x1                74     10.79
OAI22x1                74     10.79
XOR2x2                 148    23.74
XNOR2x2                74     11.87
MAJx2                  74     9.71
BUFx4                  148    15.10
TIELOx1                148    6.47
TIEHIx1                74     3.24
all, LVT               2,220  264.3
=====================  =====  ==========

Not checked
===========

No change was made with the spare cells. The repair margins were measured
but not changed. The DRC deck ran on 160 of the 800 windows. The tree
figures of r35 come from its trial twin.
