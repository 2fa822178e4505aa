=====================================================================
r38 to r43 Release 1.5: frame-centre coordinates and reset masks
=====================================================================

Release 1.5 changes the RTL in two places: the block coordinates are
normalised to the frame centre, with y in units of 2^-8, and each reset pin's
handshake masks take both of its synchronisers' copies. The change of y
widens the projection's and the monomials' datapath (coord_y from 8 to 9 bits
through 14 pipeline stages, new products and rounding points), which a
metal-only change with the spare cells cannot build: a cluster holds 25 gates,
and a spare gate costs 70 to 100 ps at SS on paths that close within a few
tens of ps. The block was therefore laid out again from synthesis, on the
outline, pins, macro placement and supply grid of release 1.4, which the
change did not need to move.

r38 built release 1.4 (commit 6c0f0f6) again on this machine as the baseline:
its final DEF (md5 88a3506c) equals r36's byte for byte, and its own power
check, its sign-off timing, its hand-off views and power reports were
written from it. r39 to r42 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` on clean clones. r43 judged the release bars on
r42's build. Trial layouts t1 to t4 were built from copies of the stages
before the one that changed, with the same netlist.

r39: one first flop for both copies
===================================

r39 ran on commit f3ea15f, whose synchroniser had one first flop feeding two
second-stage flops (the logic's reset and the masks' copy). The sign-off
command's crossing check failed it::

   FAIL  crossings    3 of 4 items passed, 290 s
           fail reset/rst_core_n: rst_cfg_n to u_rst_cfg.stage1: stage 1 of 2 (u_rst_cfg.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_rst_cfg.stage2, u_rst_cfg.stage2_port, ...

The check is right: a first flop that goes metastable could leave two flops
resolving it differently, the fault itself by another route. The RTL went
back to two synchronisers a pin, and every handshake output is masked by both
copies (commit 749a385). r39 was stopped by its process group id after its own
power check (block 24.740 mW at full load, on that commit's netlist).

r40: the first layout of the final RTL
======================================

r40 ran on commit 94747b2 (42 minutes). Its synthesis built 76 of 96
operators as release 1.1's record tells (62,697 cells, 507 more than release
1.4). The sign-off command failed two checks, and the own SLVT check failed::

   FAIL  electrical   12 of 13 items passed, 602 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_awaddr[2], cfg_awaddr[6]
   ERROR faults       11 of 13 items passed, 120 s
           error slvt_netlist: the command fails without the fault: ... own_slvt_share] Error 1
           error reset_mask_port_only: tests/signoff/faults/reset_mask_port_only.patch must say in its first lines that it is a deliberate test bug
   SIGNOFF FAIL douz_gme-routed (not signed off): 27 passed; failed: electrical, faults
   SLVT share 32.8% against at most 32%: FAIL

Setup was +15.0 ps at SS and hold +5.1 ps at FF. ``make clock_analysis``
with r40's parasitics counted 400 hold buffers, 205 of them on 195 of the
weight RAM's data pins, against targets of 400 and 100.

Causes and fixes
----------------

- Port buffers. The tree stage's setup repair removed 2,962 buffers, the
  buffers of cfg_awaddr[2] and cfg_awaddr[6] among them. Each net between a
  port and its buffer is now held from the repairs (commit 9ff7412).
- SLVT share. Synthesis's own estimate of the layout missed the clock by
  82 ps (``[FLOW-040] 62697 cells, ... missed by 82 ps``), against 17 ps for
  release 1.4's netlist and 2 ps for r39's, which had 2,186 more cells and
  whose layout drew 0.29 mW more at full load than r40's (24.740 against
  24.448 mW). The new netlist placed ten times worse in
  total negative slack than release 1.4's (placed WNS -171.2 ps against -70.6 ps, TNS -34.4 ns
  against -3.5 ns, the solver multiplier's sum paths worst), and the tree
  stage's repair started from WNS -207 ps against -107 ps. Its swaps took the
  SLVT share from 20.2% to 35.8% (release 1.4: 22.3% to 29.4%), and the
  recovery to RVT at global route left 32.8%. Global route now also gives the
  SLVT cells with the most slack (at least 40 ps) to LVT until the share is
  under 28%, and swaps back any that falls under 20 ps (commit 9bb11fa).
- Weight RAM hold. The tree stage found 3 RAM pins under its target of 15 ps
  and left the worst at 15.1 ps by its estimate, but global route found 178
  RAM pins under its 10 ps margin. The target is now 25 ps (commit 516c689).
- The fault patch got its header line (commit 1456863). The slvt_netlist
  fault's clean run fails only because the SLVT check failed.

Trials
------

The fixes were judged on trial layouts of r40's netlist, as given in the
following table (flow timing at the final stage, SLVT share of the final
DEF, hold buffers by the layout tool's extraction).

====  ============================================  =========  =======  ======  ============  ===========
Run   Change from r40                               Setup      Hold     SLVT    Hold buffers  Ports
====  ============================================  =========  =======  ======  ============  ===========
r40   none                                          +8.8 ps    +7.7 ps  32.8%   400           2 unbuffered
t1    launch target 25 ps                           +2.8 ps    +7.6 ps  31.9%   208           2 unbuffered
t2    t1, every SLVT cell with 40 ps to LVT         -2.6 ps    +7.5 ps  23.2%   n/a           2 unbuffered
t3    t1, most slack first to LVT, to 28%           +1.0 ps    +7.7 ps  28.0%   n/a           2 unbuffered
t4    t3, port nets held                            +5.4 ps    +8.5 ps  28.2%   202           buffered
====  ============================================  =========  =======  ======  ============  ===========

t2 swapped 12,502 cells and took 6,287 back, and the multiplier's sum paths
lost their slack to the loads and the new placement around them. t3 swapped
2,780 cells with the most slack. r41 ran ``make signoff`` on t1's commit
516c689 and was stopped by its process group id once the electrical check had
failed on the same two ports (setup +8.2 ps, hold +7.8 ps at sign-off).

r42: the release run
====================

r42 ran on commit 9bb11fa from 17:36. Its final DEF (md5 b5b9fc79) equals
t4's byte for byte.

The sign-off command and the own checks gave the following lines, the
hand-off views were written and read back, and the target ended with exit
status 0 after 43 minutes::

   PASS  faults       13 of 13 items passed, 135 s
   SIGNOFF PASS douz_gme-routed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   stage_balance: PASS spread 17.8 ps (worst p14 19.0 ps, best p11 36.8 ps) against at most 130 ps
   power: PASS idle 1.805 mW is 9.4% of full load 19.130 mW (standard cells, at most 15%), 554 s
   power: PASS block idle 2.965 mW, macros included (at most 4 mW)
   power: PASS block load 24.339 mW, macros included (at most 24.93 mW)
   power: PASS idle window: 0 RAM clock edges on 9 RAMs, 0 with an unknown clock (none allowed)
   scan_shift: PASS 16 chains, 9 RAM clocks, 1228 shifts, 1 s
   ram_clocks: PASS 2 runs, 9 RAM, 13 gate and 9,721 register clock pins, 64 edges each, 2 s, 148 named spare_* left out
   reset_x: PASS netlist and RTL, reset 8 cycles, 1 s
   latency: PASS 17 cycles from field read to lane 0 phase-0 accumulate (expected 17, at most 40), 5 s
   spare_reserve: PASS
   PASS handoff views read back

The new fault reset_mask_port_only was caught with the other twelve. The LEF
abstract of the hand-off has release 1.4's size and all 281 pins unchanged,
compared pin by pin with r38's. The layout timer agrees with sign-off to
0.3 ps on the 100 worst setup endpoints at SS (``make timer_compare``). The
tree stage added two launch levels, nine buffers above 136 clock pins of the
weight map's registers, and global route found no RAM pin under its margin.
The weight RAM's worst pin keeps 20.1 ps of hold at FF.

r43: the release bars
=====================

The release bars ran on r42's build from 18:20 to 18:57 (37 minutes), with
their own ``--out``::

   PASS  faults       13 of 13 items passed, 150 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS douz_gme-routed: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.5 against release 1.4
================================

The targets of release 1.5 against release 1.4 (run r36, rebuilt as r38) are
given in the following table. The hold buffers are counted over every repair
stage by ``make clock_analysis`` with the sign-off parasitics (scan input
134, input port 56, register data 10, RAM input 2). The weight RAM's pins are
listed in ``runs/r42_weight_ram.txt`` and the register copies in
``runs/r42_clones.txt``.

==================================  ===============  ===============  ==========
Figure                              Release 1.4      Release 1.5      Target
==================================  ===============  ===============  ==========
setup slack at SS                   +30.1 ps         +8.8 ps          0 ps
hold slack at FF                    +7.9 ps          +5.5 ps          0 ps
shift setup slack at SS             +1.30 ns         +1.30 ns         0 ns
hold buffers, every stage           211              202              400
hold buffers at weight RAM pins     0                2                100
weight RAM pins, worst hold at FF   17.4 ps          20.1 ps          0 ps
launch level buffers                27               9                none
mean clk_core insertion, SS         229.1 ps         239.3 ps         260 ps
clock network power, full load, TT  3.383 mW         3.169 mW         3.5 mW
block power at full load, TT        24.271 mW        24.339 mW        24.93 mW
block power in idle, TT             2.954 mW         2.965 mW         4.0 mW
idle against full load, cells       9.4%             9.4%             15%
standard-cell area, no spares       10,279.8 um2     10,328.5 um2     10,415 um2
spare cells, area share             2.57%            2.56%            1% to 3%
farthest row site from a free flop  27.0 um          26.7 um          30 um
free spare flops near clk_cfg       14               22               4
layout timer, 100 worst endpoints   0.1 ps           0.3 ps           10 ps
stage balance                       35.8 ps          17.8 ps          130 ps
SLVT share, no spares               26.1%            28.2%            32%
clock slew at register pins         35.1 ps          37.8 ps          60 ps
port skew, clk_core at SS           7.8 ps           10.2 ps          44.5 ps
IR drop, VDD and VSS                1.40%, 1.21%     1.28%, 1.19%     3%
synthesized cells                   62,190           62,697           none
placed cells, no spares             68,962           71,149           none
register copies                     356 of 169       140 of 59        listed
==================================  ===============  ===============  ==========

Release 1.5 draws 0.068 mW more at full load, with the clock network 0.214 mW
lower and the combinational logic 0.333 mW higher (hand-off power reports of
r38 and r42). The repairs took 2,187 more cells to close the worse placement,
and the copy stage made fewer copies. The placement put
logic into the channels between the field RAM pairs, as the picture of the
release shows, where release 1.4 had kept the logic south of the RAM row.

Not checked
===========

The repair margins were not measured again. The DRC deck ran on 160 of the
800 windows. The trials' figures are the layout tool's, not sign-off's.
