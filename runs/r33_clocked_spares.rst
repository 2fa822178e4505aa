=====================================================================
r33, r34 Clocked spare flops: the clock network power target missed
=====================================================================

r33 laid out commit bee0db6 (the spares of r31 and the layout tool's timer
settings of r32) in a trial folder and ran the own power check on it. r34
ran ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on a
clean clone of the same commit, from 05:54. Its final DEF (md5 adbb883a)
equals r33's byte for byte. r34 was stopped by its process group id after
34 minutes, once the clock power below was found, since this build would
not be released.

Result
======

Every check that r34 finished passed: the sign-off command's lock, size,
design, placement, structure, grid, crossings, lvs, parasitics, electrical,
slack, corners, exceptions, constrained, clocks and sdc, and every own check.
Setup slack was +26.0 ps at SS, and clk_core's mean arrival at SS 237.6 ps
(235.1 ps in release 1.3). The own power check passed its bounds::

   power: PASS idle 1.915 mW is 9.8% of full load 19.462 mW (standard cells, at most 15%), 1017 s
   power: PASS block idle 3.075 mW, macros included (at most 4 mW)
   power: PASS block load 24.671 mW, macros included (at most 24.93 mW)

but its full-load report put the clock network at 3.706 mW, over release
1.4's target of 3.5 mW, which the own check does not bound::

   Clock                1.4307e-03 2.2560e-03 1.9444e-05 3.7061e-03  15.0%

Cause
=====

Each spare flop took the clock net of the nearest functional register
before the tree was built, so the tree builder balanced all 148 of them as
sinks. Many clusters lie in rows that hold no logic, west of the field RAMs,
in the RAM channels and in the north-east, because the 30 um reach covers
every row site. The tree reached out to each of them, as the following table
of the tree stage's reports shows.

==============================  =================  ==================  ==================
Figure                          Release 1.3 (r28)  Clocked spares      Tied spares (r35)
                                                   (r34)
==============================  =================  ==================  ==================
clk_core sinks                  9,374              9,544               9,419
clk_core tree buffers           312                322                 321
clk_core tree wire              14,920 um          16,772 um           14,792 um
clk_core latency at the tree    248.4 to 262.3 ps  256.8 to 275.0 ps   247.4 to 263.6 ps
clk_cfg sinks, wire             495, 922 um        513, 1,321 um       495, 959 um
clock network, full load, TT    3.226 mW           3.706 mW            see r35
registers, full load, TT        7.328 mW           7.473 mW            see r35
==============================  =================  ==================  ==================

The spare flops' own clock pins account for about 0.15 mW (the registers'
rise), and the tree's longer wires and extra buffers for the rest.

Fix
===

The spare flops' clock pins are tied low like their other inputs (commit
3c910ab). A change connects a flop's clock pin in metal to the nearest leaf
net of its clock, which the inventory now lists for each spare flop, with
its distance and gates. Before the change, an early sign-off run on r33's
placed DEF with the flops' clock pins moved onto the tie nets passed the
constrained, exceptions and sdc checks, so the sign-off command takes tied
spare flops without an entry. The own test-enable check leaves out spare
flops whose clock pin is tied.

Not checked
===========

r34 did not reach its drc, ir, power, coverage, mutants, bench, gatesim,
equiv, rtl, faults and goals checks, nor the hand-off. r30 had passed equiv,
rtl and gatesim with clocked spares.
