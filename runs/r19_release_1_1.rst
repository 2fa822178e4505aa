====================================================
r19 and r20 Release 1.1: make signoff and the bars
====================================================

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record`` ran on a fresh
clone of commit fe5c73c in the work folder (r19), from 14:24:00 to 16:00:26,
and ended with exit status 0. It built release 1.0 to GDS, whose final DEF is
byte for byte that of r13 and r16 (md5 bb38fc96), applied the patches,
synthesized the patched RTL, ran the ECO stage, whose final DEF is byte for
byte that of r15 and r16 (md5 5f39b88e), made the ECO netlist and proved it
equal to the patched RTL, ran both sign-off runs side by side with the own
checks on the ECO layout, and wrote the hand-off. Nothing else ran on the
machine but CI on another clone of the same commit in the first twenty
minutes, and the free memory read 11 to 16 GB each time it was looked at.

::

   equivalence: PASS build/eco/netlist/douz_gme.v
   SIGNOFF PASS douz_gme-routed: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS douz_gme_ram_gates: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS handoff views read back
   make signoff exit status 0

Release 1.0's run passed its record check (21 of 21) against r13's figures.
Release 1.1's run passed every check, the equivalence check against the ECO
netlist among them, which had left 176 next states undecided in r16 and r17::

   PASS  equiv        6 of 6 items passed, 808 s
   PASS  frozen       6 of 6 items passed, 372 s
   PASS  rtl          7 of 7 items passed, 2892 s
         note: not a full proof: 1817 of 30428 compare points rest on 20000 random cycles
   PASS  faults       3 of 3 items passed, 133 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The three faults of release 1.1 (ram_gate_stuck, ram_gate_test_low and
ram_gate_enable_swap) were each caught, and the six of release 1.0. With
``--record`` the run wrote its figures to runs/signoff.csv. The only figure
that moved against r16 is synth_cells, 63,992 for the ECO netlist against
62,181 for the patched RTL's own synthesis, since files.synth is now the ECO
netlist. The register copies of the ECO layout equal runs/r16_clones.txt.

The own checks on the ECO layout passed with r16's figures: stage spread
19.3 ps, idle 1.843 mW of standard cells (9.3% of full load), block idle
3.003 mW and full load 24.932 mW with the RAMs, no RAM clock edge in the idle
window, SLVT share 30.0%, 16 chains shifted, the four-state reset check and a
latency of 17 cycles. CI on a clean clone of the same commit gave 13 passed
and 0 failed in 1,201 s, with the new step that proves the ECO netlist (71 s),
beside make signoff.

Release bars
============

r20 is ``signoff run signoff/douz_gme_ram_gates.toml --release -j 8 --out
build/signoff_release`` on r19's build, started once r19 had ended (16:00:47
to 16:57:56, exit status 0, nothing else running). Its record check compared
the build with the figures that r19 wrote, which are the ones committed with
this record. Release 1.1 meets its release bars::

   PASS  equiv        6 of 6 items passed, 1493 s
   PASS  faults       3 of 3 items passed, 145 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS douz_gme_ram_gates: 31 passed; not applicable: antenna, rebuilt, levels
   release run exit status 0

Mutants: 27 of 30 and 18 of 20. The five survivors (gme_resid.sv:109,
gme_project.sv:194, gme_res_out.sv:63, gme_seq.sv:200 and gme_solver.sv:331)
are five of the six that the verification plan's section Surviving mutants
explains. ``make handoff`` on the same build then
found the hand-off views of r19 up to date, since they were written from the
same layout and read back at 15:57, and ended with exit status 0.

Not checked
===========

- The RAM gates on a netlist in test mode or scan shift (gate bench on RTL
  only, in idle).
- DRC on 640 of the die's 800 windows, and the RAMs' insides in LVS.
- Why the patched RTL's synthesis plans four multipliers with other input
  times (r18).
