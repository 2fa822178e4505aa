=====================================================
r18 Release 1.1: the ECO netlist and the test enable
=====================================================

The equivalence check of release 1.1 had compared the ECO layout with a fresh
synthesis of the patched RTL, in which four multipliers are built otherwise
than in release 1.0's netlist, which the layout keeps (r15 to r17). r18 made
the ECO netlist, proved it against the patched RTL, ran the sign-off
command's equivalence check of release 1.1 against it, and added the test
mode run of the RAM gates. It ran on the working build of r15 and r16
(release 1.0 layout with final DEF md5 bb38fc96, ECO layout 5f39b88e),
THREADS=4, on commits 44e93f9 to 5ac35df.

ECO netlist
===========

``make eco_netlist`` reads release 1.0's synthesized netlist and makes the
ECO stage's edit by query, in under a second::

   eco_ram_gates_netlist: 9 RAMs, test enable _013716_ of 4 root gates
   eco_ram_gates_netlist: u_field_buf.g_bank[0].u_bank.u_ram_gate.u_icg (ICGx5_ASAP7_75t_SL) clocks u_field_buf.g_bank[0].u_bank.u_ram from clk_core, enable _050943_
   ...
   eco_ram_gates_netlist: u_weight_ram.u_ram_gate.u_icg (ICGx5_ASAP7_75t_SL) clocks u_weight_ram.u_ram from clk_core, enable _033333_

The netlist holds 64,001 instances, release 1.0's 63,992 and the nine gates.

Proof against the patched RTL
=============================

The first job used the stages of release 1.0's synthesis as hints, as ``make
equiv`` does. It ran out of its 900 s budget. The hints had decided every
point but the nine RAM clock pins, since in those stages the RAMs are clocked
by clk_core itself, and the search without hints left 1,469 points open::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 1469 compare points are not decided
   hints: ladder: budget-exhausted: 9 compare points are not decided: u_weight_ram.u_ram.clk,
          u_field_buf.g_bank[0].u_bank.u_ram.clk, ...

Four variants were then started side by side on four threads each: the
RTL's gate cell in the ECO netlist (a diagnosis only), the job key that takes
library clock gates as enables, the RAM clock pins named as box controls, and
both stage sets (release 1.0's and the patched synthesis') as hints. A fifth
job used release 1.0's stages with the same nine gates added to every stage
(``tools/ram_gate_hints.py``). That job was equivalent in 65 s, and the four
others were stopped after 3 to 12 minutes with no verdict, so they decided
nothing. ``make eco_netlist_equiv`` now takes the edited stages::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
   ... boxes, compared at their pins alone: 9
   equivalence: PASS build/eco/netlist/douz_gme.v

On a copy of the ECO netlist in which the gate of field bank 0 takes the chip
enable of field bank 1 (``eco/faults/ram_gate_enable_swap.py``), ``make
eco_netlist_proof`` failed in 92 s with that gate named::

   diagnosis: points that differ, with registers paired by name or behaviour (1):
              u_field_buf.g_bank[0].u_bank.u_ram_gate.u_icg:input
   Verdict: NOT-EQUIVALENT (exit 1)
   equivalence: FAIL build/eco/netlist/douz_gme.v

The four operators
==================

With release 1.0's choices file, the synthesis of the patched RTL built 91 of
its 95 operators as release 1.0 had (FLOW-063), and seven of the 96 lines of
the two choices files differ. The synthesis estimate lists the operators that
were built whole with the planned time of their inputs. Four multipliers of
26 x 12 and 26 x 11 bits, the shapes of u_resid's projections
proj_x/y_low/high_p10, were planned with inputs at 268.7 ps in release 1.0
and at 104.4 ps, a register's clock-to-output, in the patched synthesis. A
choices line holds the times that shaped its operator, so with the new times
these four no longer match their lines and were planned anew, and the
registers behind them are the ones that r15 to r17 left undecided. The reports
do not show why the time of their inputs moved once the RAM clocks come from
gates, since nothing in the patch touches those inputs' logic.

Sign-off checks
===============

``signoff run signoff/douz_gme_ram_gates.toml --only`` with the ECO netlist as
files.synth, on the r16 layout, gave the following. The equivalence check,
which had failed with 176 undecided register next states after 2,885 s in
r17, passed, and signoff/pending is empty again::

   PASS  equiv        6 of 6 items passed, 117 s
   PASS  bench        14 of 14 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  faults       3 of 3 items passed, 176 s

The first faults run failed on the new fault's clean copy, because make echoed
the recipe line that holds the failure message. That line is now silent.

Test enable of the RAM gates
============================

The gate bench run ``+test=ram_test_enable`` (verification plan, section 3.2)
passed in 1.8 s in the simulator and in the Verilator build of the bench,
with 64 edges at every RAM clock pin in each window::

   RAM clock gate edges with test_mode high, expected 64 each: field bank 0 64 (ce_in low at 64), ... weight 64 (ce_in low at 64)
   RAM clock gate edges with scan_en high, expected 64 each: field bank 0 64 (ce_in low at 64), ... weight 64 (ce_in low at 64)
   eco_gate_bench: PASS +test=ram_test_enable

With the RAM gates' test enable tied low (fault ram_gate_test_low) it failed
at the window's first edge, and the workload run passed on that copy. The
fault ram_gate_stuck is still caught by the workload run. Shifting the
bench's sampled test enable by one edge also failed the run, so the window
edges are checked exactly.

Not checked
===========

- Netlists in test mode: gate-level simulation keeps no gate instance, and
  scan_en reaches only the gates' test enable in the RTL.
- A chip enable high during a test mode window, which the interface never
  gives.
- Why the four operators' input times moved (see above).
