=====================================================
r28 Release 1.3: make signoff and the release bars
=====================================================

r28 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit 905e153, with its build folder linked to an empty
folder, from 01:50 to 03:09 (80 minutes). r29 judged the release bars
on the same build with ``signoff run signoff/douz_gme.toml --release`` and
its own ``--out``. The commit differs from r26's only in the tree builder's
skew goal (42 ps for 25 ps) and in records.

Layout
======

The final DEF (md5 9717ab91) equals, byte for byte, that of the trial that
judged the skew goal with the sign-off command's slack and clocks checks
and the own checks. The LEF abstract of the hand-off has release 1.2's size
and all 281 pins unchanged (compared pin by pin against r23's abstract).

The tree stage gave the following lines. The registers came 30 ps earlier
against the RAM branch than in r26, and two steps of launch levels added
seven buffers::

   [INFO CTS-0901]  Latency 248.4 - 262.3 ps, skew 13.9 ps, largest slew at a register 44.4 ps, wire 14920 um
   cts: registers at 252.2 ps, RAMs at 222.7 ps, -30.5 ps to the plan
   cts: 249 RAM pins under 15 ps of hold at the fast corner, 0 levels added
   cts: 7 RAM pins under 15 ps of hold at the fast corner, 1 levels added
   cts: 0 RAM pins under 15 ps of hold at the fast corner, 2 levels added
   cts: u_weight_ram.u_ram clocked at 219.1 ps, worst input hold 16.4 ps

Sign-off command
================

The sign-off command gave the following verdict::

   SIGNOFF PASS douz_gme-routed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   figures: ... synth_cells=62181 ... cell_area_um2=10240 wire_length_um=4.8585e+05 power_mw=71.861
            period_ns=0.889 setup_slack_ns=0.022634 hold_slack_ns=0.005434 ...
   clocks port_skew/func/SS/clk_core | 0.0086737 ns (at most 0.04445), u_vec_in.in_field$_DFFE_PP_/CLK at 0.2264, mean 0.2351
   mutants all | 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   faults ram_gate_one_enable | the command exited with 2 and printed 'ram_clocks: FAIL 1 of 2 runs'

All ten faults were caught, the new RAM clock fault among them. The record
check wrote its 19 figures to runs/signoff.csv, which replaces release 1.2's
rows there.

Own checks and hand-off
=======================

The own checks gave the following lines, and the target ended with exit
status 0::

   stage_balance: PASS spread 33.4 ps (worst p16 12.4 ps, best p02 45.8 ps) against at most 130 ps
   power: PASS idle 1.703 mW is 9.1% of full load 18.749 mW (standard cells, at most 15%), 1027 s
   power: PASS block idle 2.863 mW, macros included (at most 4 mW)
   power: PASS block load 23.958 mW, macros included (at most 24.93 mW)
   power: PASS idle window: 0 RAM clock edges on 9 RAMs, 0 with an unknown clock (none allowed)
   slvt_share: PASS
   scan_shift: PASS 16 chains, 9 RAM clocks, 1226 shifts, 2 s
   ram_clocks: PASS 2 runs, 9 RAM clocks, 64 edges each, 2 s
   reset_x: PASS netlist and RTL, reset 8 cycles, 2 s
   latency: PASS 17 cycles from field read to lane 0 phase-0 accumulate (expected 17, at most 40), 11 s

``make handoff`` wrote every view, each corner's timing model in a session of
its own, read them back (``PASS handoff views read back``) and rejected all
five broken views. Its full-load report gives the clock network 3.2263 mW and
the block 23.9583 mW.

Release bars (r29)
==================

``signoff run signoff/douz_gme.toml --release -j 8`` ran on r28's build from
03:09 to 04:08, after r28's sign-off run had written runs/signoff.csv, and
ended with exit status 0::

   PASS  faults       10 of 10 items passed, 192 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS douz_gme-routed: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Before and after
================

The targets of release 1.3 against release 1.2 are given in the following
table. The hold buffers are counted over every repair stage by
``make clock_analysis`` (scan input 116, input port 66, register data 1,
RAM input 0). The weight RAM's pins are listed in ``runs/r28_weight_ram.txt``.

==================================  ===============  ===============  ==========
Figure                              Release 1.2      Release 1.3      Target
==================================  ===============  ===============  ==========
block power at full load, TT        25.043 mW        23.958 mW        24.93 mW
hold buffers, every stage           709              183              400
hold buffers at weight RAM pins     489              0                100
weight RAM pins, worst hold at FF   18.4 ps          22.1 ps          0 ps
standard-cell area                  10,415 um2       10,240 um2       10,415 um2
mean clk_core insertion, SS         231.2 ps         235.1 ps         260 ps
clock network power, full load, TT  3.500 mW         3.226 mW         3.5 mW
block power in idle, TT             2.951 mW         2.863 mW         4.0 mW
idle against full load, cells       9.0%             9.1%             15%
setup at SS, hold at FF             +27.0, +6.0 ps   +22.6, +5.4 ps   0 ps
port skew of clk_core at SS         13.6 ps          8.7 ps           44.45 ps
clock slew at register pins, TT     32.8 ps          41.1 ps          60 ps
static IR drop, VDD and VSS         1.60%, 1.43%     1.24%, 1.21%     3%
SLVT share                          29.0%            26.5%            32%
stage balance                       26.4 ps          33.4 ps          130 ps
synthesized cells                   64,998           62,190
register copies                     336 of 131       311 of 148
==================================  ===============  ===============  ==========

The full-load power of the standard cells by class against release 1.2, from
``scripts/layout/module_power.tcl`` on the own power check's activity, is
given in the following table.

===============  ===========  ===========  =========
Class            Release 1.2  Release 1.3  Change
===============  ===========  ===========  =========
registers        7.006 mW     7.017 mW     +0.012
register copies  0.538        0.378        -0.160
clock tree       3.500        3.226        -0.273
buffers          2.094        1.902        -0.192
combinational    6.696        6.225        -0.471
total            19.834       18.749       -1.085
===============  ===========  ===========  =========

The repair resized the pipeline's root gate to ICGx6p67DC in LVT, where the
tree was built with SLVT cells. No target covers the gate's flavour.

Not checked
===========

The DRC deck ran on 160 of the die's 800 windows. The rtl check left
1,814 of 9,936 registers' next states to random runs. The layout tool's timer gives
lower setup slack than the sign-off timer on the accumulate paths
(``tools/README.rst``), and the own stage balance check uses the former.
