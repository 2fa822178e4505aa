===================================================
r15 Release 1.1: RAM clock gates on the 1.0 layout
===================================================

The ECO of release 1.1 was built on the release 1.0 database as ``make``
rebuilds it (commit 22824d4 and later, THREADS=8), and its parts were judged
one by one with ``signoff run signoff/douz_gme_ram_gates.toml --only`` and the
own checks on the ECO layout. The release 1.0 database rebuilt byte for byte
(final DEF md5 bb38fc96), also after the synthesis script began to write its
operator choices.

Gate cell
=========

Each gate takes the place of its RAM's leaf buffer (BUFx12f or BUFx4, LVT) and
is fed from the buffer's input net. Four gate cells were placed in turn. The
RAM clock arrival at SS moved as given in the following table (ECO stage log,
extracted wires; for the first cell, eight of the nine RAMs were read).

=====================  ====================  ====================================
Gate cell              Arrival change        Worst enable setup slack (weight)
=====================  ====================  ====================================
ICGx4_ASAP7_75t_L      +22.1 to +29.3 ps     25.6 ps
ICGx5_ASAP7_75t_L      +19.2 to +25.2 ps     24.6 ps
ICGx8DC_ASAP7_75t_L    +7.9 to +21.4 ps      -10.1 ps
ICGx4_ASAP7_75t_SL     +9.0 to +15.7 ps      38.2 ps
ICGx5_ASAP7_75t_SL     +6.6 to +12.3 ps      39.1 ps
=====================  ====================  ====================================

ICGx5_ASAP7_75t_SL was kept (ECO_RAM_GATE_CELL). The worst enable is the
weight RAM's, whose chip enable ORs the map write with the result stream's
read decode. The nine cells add 0.01% to the SLVT share (30.0%).

Repair
======

The first repair round followed the flow's routed repair stage in full. Setup
repair resized 2 cells on the test enable net, which the flow's constraints
leave free. Hold repair found no miss against its 8 ps margin, but the
router's hold repair pads every endpoint that meets hold narrowly, and it put
220 buffers on scan inputs that the gates had not touched::

   [INFO RSZ-9495] 277 endpoints meet hold too narrowly for coupling and variation.
   [INFO RSZ-0032] Inserted 220 hold buffers.
   eco_ram_gates: repair changed 249 cells, 486 nets to route again

Hold repair now runs only where the gated layout misses the margin. The final
stage changed 11 cells (9 gates and 2 repair buffers on the test enable net),
removed the 9 leaf buffers and routed 25 nets again, with no router marker and
no antenna violation::

   eco_ram_gates: hold meets the 8 ps margin, no hold repair
   eco_ram_gates: u_weight_ram.u_ram  clock 383.7 ps (was 372.9), pins 98.1 / 28.0 ps (were 106.6 / 34.1), enable 39.1 / 173.5 ps
   [INFO DRT-9903] check_drc: 0 violations.

Sign-off checks
===============

The checks of the sign-off command that were run on this layout are given in
the following table, with the release 1.0 figures of r13 beside them.

======================  ==============================  =====================
Check                   r15                             r13 (release 1.0)
======================  ==============================  =====================
slack                   PASS, +30.3 ps setup SS,        +30.4 ps, +12.9 ps
                        +12.9 ps hold FF
shift setup             +1.31 ns                        +1.31 ns
clock slew, port skew   23.0 ps, 16.1 ps                23.0 ps, 16.7 ps
placement, structure    PASS (73,779 placed cells)      PASS (73,777)
frozen                  PASS: pins, pin order,          n/a
                        outline, placement, logic
                        (9 RAMs, 9 buffers listed)
rtl                     PASS (1,817 of 30,428 points    PASS (1,819 of 30,419)
                        by random runs)
lock, design, bench     PASS                            PASS
coverage                PASS, 99.8% lines, 98.9%        99.8%, 98.9%
                        branches
mutants                 PASS, 27 of 30, 18 of 20        27 of 30, 18 of 20
equiv                   ERROR, 176 registers            PASS
                        undecided
======================  ==============================  =====================

The frozen check with ``logic`` kept found 9 changes, one for each RAM, whose
clock now comes from its gate (``u_field_buf.g_bank[0].u_bank.u_ram (its logic
differs from u_field_buf.g_bank[0].u_bank.u_ram_gate.u_icg.GCLK on)``), and
nothing else. Those nine are listed under ``except``.

Equivalence
===========

The equivalence check compares the ECO's netlist with the synthesis of the
patched RTL. It left the same 176 of 9,895 register next states undecided in
three attempts::

   ERROR equiv  5 of 6 items passed, 834 s
   error registers: 176 of 9895 registers' next states are undecided: u_project.den_p01[0], ...

All 176 are outputs of multipliers that the ECO does not touch
(u_project.den_p01 and num_y_p09, u_resid.proj_x_low/high_p10,
proj_y_low/high_p10 and ratio_p13). The layout keeps release 1.0's logic, and
the synthesis of the patched RTL builds these operators anew.

1. Plain synthesis of the patched RTL: 64,989 cells against release 1.0's
   63,983, every path drawn anew. 176 undecided.
2. Synthesis that builds the operators as release 1.0's run chose them: 91 of
   95 operators followed. 176 undecided. Trials showed that the four others
   follow only while the RAMs stay on the ungated clock: with the gates
   present and unused 95 of 95 followed, with the gates clocking the RAMs 91,
   whether the field RAMs, the weight RAM or both were gated, and whatever the
   order of the new ports.
3. The same netlist with ``patience = 4``: 176 undecided after 2,622 s. The
   solver's leftover problem did not finish in 40 minutes on its own either.

The item stands in signoff/pending with the reason 'tool:'. Standing in are
the frozen check of the logic, release 1.0's equiv and rtl checks, which
prove and compare that logic, and the rtl check of this layout against the
patched RTL. The ECO's own equivalence job against the patched RTL could not
stand in: with the register copies of the routed netlist it ended without an
answer (327 registers without a partner).

Own checks
==========

``make eco_own_checks`` on the ECO layout gave the following.

::

   stage_balance: PASS spread 19.3 ps (worst p14 26.7 ps, best p13 46.0 ps) against at most 130 ps
   window     from_ns      to_ns   total_mw   macro_mw   cells_mw  pins_unannotated
   load        7409.4    14663.7     24.932      5.212     19.720                 0
   idle      285075.2   288631.2      3.003      1.160      1.843                 0
   power: PASS idle 1.843 mW is 9.3% of full load 19.720 mW (standard cells, at most 15%), 1094 s
   power: PASS block idle 3.003 mW, macros included (at most 4 mW)
   power: PASS block load 24.932 mW, macros included (at most 48.28 mW)
   power: INFO load window: 10871 RAM clock edges on 9 RAMs, 0 with an unknown clock
   power: PASS idle window: 0 RAM clock edges on 9 RAMs, 0 with an unknown clock (none allowed)
   SLVT share 30.0% against at most 32%: PASS
   scan_shift: PASS 16 chains, 1226 shifts, 2 s
   reset_x: PASS netlist and RTL, reset 8 cycles, 1 s
   latency: PASS 17 cycles from field read to lane 0 phase-0 accumulate (expected 17, at most 40), 9 s

The same power check on release 1.0's layout and activity fails, as it must::

   power: FAIL block idle 30.428 mW, macros included (at most 4 mW)
   power: FAIL block load 48.282 mW, macros included (at most 48.28 mW)
   power: FAIL idle window: 36000 RAM clock edges on 9 RAMs, 0 with an unknown clock (none allowed)

The RAMs' share fell from 28.40 to 5.21 mW at full load and from 28.39 to
1.16 mW (their leakage) in idle. These figures rest on the RAMs' typical-only
views and are estimates.

Bench and patches
=================

The patched gate bench passed its five runs on the patched RTL and failed on
release 1.0's RTL and on the stuck-enable copy (verification plan, section
3.2). A copy of the RTL patch with one context line changed was refused::

   1 out of 2 hunks FAILED -- saving rejects to file rtl/douz_gme.sv.rej
   FAIL /tmp/broken_rtl.patch no longer applies to the frozen sources

The mutant check drew its mutants from the patched RTL, so its draw differs
from release 1.0's. Its five survivors are five of the six of release 1.0
(verification plan, section 8), and the design's own bench alone caught 27 of
30, the gate bench adding none in this draw.

Not checked here: drc, lvs, ir, power, gatesim and the faults of the ECO
configuration, which r16 runs.
