=====================================================================
r26 Release 1.3, first make signoff: one clock target missed
=====================================================================

r26 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit 68f99db, with its build folder linked to an empty
folder, from 00:32 to 01:40 (67 minutes), beside a CI run and trial layouts
for its first half hour.
The release bars (r27, ``signoff run signoff/douz_gme.toml --release`` with
its own ``--out``) were started on the same build and stopped by their
process id after eight minutes, once the miss below was found, since this
build would not be released.

Result
======

The final DEF (md5 fd971e97) equals, byte for byte, that of the layout that
r25 judged. The LEF abstract of the hand-off has release 1.2's size and all
281 pins unchanged (compared pin by pin). The sign-off command and the own
checks gave the following lines, and the target ended with exit status 0::

   SIGNOFF PASS douz_gme-routed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       10 of 10 items passed, 194 s
   stage_balance: PASS spread 55.3 ps (worst p16 -6.0 ps, best p02 49.3 ps) against at most 130 ps
   power: PASS idle 1.806 mW is 9.6% of full load 18.906 mW (standard cells, at most 15%), 997 s
   power: PASS block idle 2.966 mW, macros included (at most 4 mW)
   power: PASS block load 24.115 mW, macros included (at most 24.93 mW)
   power: PASS idle window: 0 RAM clock edges on 9 RAMs, 0 with an unknown clock (none allowed)
   scan_shift: PASS 16 chains, 9 RAM clocks, 1226 shifts, 2 s
   ram_clocks: PASS 2 runs, 9 RAM clocks, 64 edges each, 1 s
   PASS handoff views read back

Every target of release 1.3 was met but one. The sign-off clocks check put
clk_core's mean arrival at SS at 260.8 ps, over the 260 ps target::

   port_skew/func/SS/clk_core | 0.015701 ns (at most 0.04445), u_vec_in.in_word[37]$_DFFE_PP_/CLK at 0.2451, mean 0.2608

The other figures were setup +19.3 ps at SS, hold +4.0 ps at FF, 183 hold
buffers with none at a RAM pin, 3.453 mW of clock network power, 10,258 um2
of standard cells, and the weight RAM's worst pin at +24.6 ps of hold at FF
with no buffer.

Cause
=====

The tree stage put clk_core's mean at 286.8 ps on its estimate, against
259.8 ps for release 1.2. The tree builder reported::

   [INFO CTS-0911] The tree is balanced: 34 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 25 ps. A limit of about 42 ps leaves room.
   [INFO CTS-0901]  Latency 282.3 - 291.2 ps, skew 8.9 ps, largest slew at a register 42.1 ps, wire 15400 um

With the skew goal of 25 ps and 34 ps held back for later stages, the
builder balanced every leaf to the latest. Its tree on release 1.3's
placement had nine levels against release 1.2's seven, and 140 ps behind the
root gates against 116 ps. The same note on release 1.2's tree suggested
44 ps. The skew goal had been set before this note was read. Run r28 shows
that the levels are not the cause: with a goal of 42 ps the tree keeps nine
levels and arrives 34.6 ps earlier.

The layout tool's own estimate of the mean on the final layout (256.4 ps
with its extraction, 256.3 ps in the hand-off session) lay 4.4 ps under the
sign-off timer's, so no earlier check flagged the miss.

Fix
===

The tree builder's skew goal became 42 ps, the figure that it names, in run
r28. The launch levels then had work to do, because the registers came
earlier against the RAM branch.
