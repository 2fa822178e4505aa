=====================================================
r23 Release 1.2: make signoff and the release bars
=====================================================

r23 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit cc0154a, with its build folder linked to an empty
folder, from 20:38 to 21:51 (73 minutes), CI beside it for the first
seventeen. r24 judged the release bars on the same build with
``signoff run signoff/douz_gme.toml --release`` and its own ``--out``. A
first start of r23 on commit 28acca2 was stopped by its own process id after
the sign-off command had refused the pending list at once (a row's key named
no check); the row now has a key of the project's own.

Layout
======

The final DEF (md5 77d060ff) equals, byte for byte, that of the working
build that r22 judged. Its signal pins and die area equal release 1.1's, its
supply nets are byte for byte the same, and the LEF abstract of the hand-off
has release 1.1's size and all 281 pins unchanged (compared pin by pin
against r19's abstract).

Sign-off command
================

The sign-off command gave the following verdict::

   SIGNOFF PASS douz_gme-routed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   figures: ... synth_cells=64989 ... cell_area_um2=10415 wire_length_um=4.8454e+05 power_mw=72.922
            period_ns=0.889 setup_slack_ns=0.027048 hold_slack_ns=0.005976 ...
   mutants all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   faults ram_gate_enable_swap pass the command exited with 2 and printed 'equivalence: FAIL'
   faults ram_gate_stuck pass the command exited with 2 and printed 'gate_bench: FAIL'
   faults ram_gate_test_low pass the command exited with 2 and printed 'gate_bench: FAIL'

All nine faults were caught. The record check wrote its 19 figures to
runs/signoff.csv, which replaces release 1.0's and 1.1's rows there. The
rows of release 1.1's configuration, which no longer exists, were dropped.

Own checks and hand-off
=======================

The own checks gave the following lines. The power check's full-load bound
failed, so the own checks and the target ended with exit status 2, which is
the listed miss of signoff/pending::

   stage_balance: PASS spread 26.4 ps (worst p13 21.6 ps, best p02 47.9 ps) against at most 130 ps
   power: PASS idle 1.791 mW is 9.0% of full load 19.834 mW (standard cells, at most 15%), 1011 s
   power: PASS block idle 2.951 mW, macros included (at most 4 mW)
   power: FAIL block load 25.043 mW, macros included (at most 24.93 mW)
   power: PASS idle window: 0 RAM clock edges on 9 RAMs, 0 with an unknown clock (none allowed)
   slvt_share: PASS
   scan_shift: PASS 16 chains, 9 RAM clocks, 1226 shifts, 2 s
   reset_x: PASS netlist and RTL, reset 8 cycles, 1 s
   latency: PASS 17 cycles from field read to lane 0 phase-0 accumulate (expected 17, at most 40), 9 s

``make handoff`` wrote every view, each corner's timing model in a session of
its own, read them back (``PASS handoff views read back``) and rejected all
five broken views.

Release bars (r24)
==================

``signoff run signoff/douz_gme.toml --release -j 8`` ran on r23's build from
21:45 to 22:43, after r23's sign-off run had written runs/signoff.csv, and
ended with exit status 0::

   PASS  faults       9 of 9 items passed, 207 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS douz_gme-routed: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The pending row of the full-load power has a key of the project's own, so it
names no check of the sign-off command, which does not judge it.

Before and after
================

The clock targets of release 1.2 against release 1.1 are given in the
following table. The hold buffers are counted over every repair stage by
``make clock_analysis`` (RAM input 489, scan input 151, input port 67,
register data 2; record r22 gives them by stage). The clock trees are read
with the sign-off command's SS parasitics.

==================================  ===============  ===============  ======
Figure                              Release 1.1      Release 1.2      Target
==================================  ===============  ===============  ======
hold buffers                        4,030            709              1,000
mean clk_core insertion, SS         314.5 ps         231.2 ps         260 ps
clock network power, full load, TT  3.910 mW         3.500 mW         3.5 mW
clk_core tree buffers               526 LVT          350 SLVT
clk_core tree levels, max           11               7
clk_core clock wire                 16,166 um        15,911 um
RAM clock pins, SS                  after the        183.0 to
                                    registers        194.2 ps
standard-cell area                  10,647 um2       10,415 um2       lower
block power at full load, TT        24.932 mW        25.043 mW        lower
==================================  ===============  ===============  ======

The clock network's 3.500 mW meets its bound of 3.5 mW with no margin to
spare. The full-load power is the one target missed, for the cause given in
record r22.

Not checked
===========

The DRC deck ran on 160 of the die's 800 windows. The rtl check left 1,819
of 30,557 compare points to 20,000 random cycles. No netlist is simulated in
test mode with scan_en low.
