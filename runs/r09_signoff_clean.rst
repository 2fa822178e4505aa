=========================================================
r09 make signoff from a clean checkout, with the lock
=========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran again on a fresh clone
of commit e17692a, which adds the mirrored saturation field f_warp2 and a fit
between two full halves to the solver run of the bench. The clone stood in
the work folder this time, so the lock was compared. The RTL, constraints
and flow are those of r08, and the final DEF is byte for byte that of r08.

Verdict
=======

::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF OPEN douz_gme-routed (not signed off): 28 passed; open: rtl;
     not applicable: frozen, antenna, rebuilt, levels, record
   PASS  equiv        6 of 6 items passed, 81 s       (variant placed)
   PASS  rtl          7 of 7 items passed, 729 s      (variant placed)

The open item is still the routed variant's rtl (r07, signoff/pending).
Every figure that runs/signoff.csv records came out equal to r08's, and the
file is committed from this run.

Coverage
========

The new field reaches the lower bound of the x projection, and the fit
choice between two full halves reaches the field buffer's remaining branch.

.. table:: Coverage of r08 and r09

   ==========  ===================  ===================
   Run         Lines                Branches
   ==========  ===================  ===================
   r08         1,135 of 1,139       454 of 461
   r09         1,137 of 1,139       456 of 461
   ==========  ===================  ===================

::

   lines 99.824 % (at least 90), 1137 of 1139 covered; not rtl/gme_solver.sv:402, rtl/gme_solver.sv:403
   branches 98.915 % (at least 90), 456 of 461 covered; not rtl/douz_gme.sv:420 (cond_else),
     rtl/gme_reset_sync.sv:23 (cond_then), rtl/gme_solver.sv:402 (case), rtl/gme_solver.sv:606 (cond_then) and 1 more

The points left are listed with their reasons in section Limits of the
Douz-GME verification plan. The mutant check found the same six survivors as
r08 (26 of 30 and 18 of 20 caught).

Own checks
==========

::

   stage_balance: PASS spread 26.4 ps (worst p16 17.5 ps, best p07 43.9 ps) against at most 130 ps
   power: PASS idle 2.035 mW is 10.2% of full load 20.035 mW (standard cells, at most 15%), 1017 s
   slvt_share: PASS
   clock_report: PASS (report only) build/own/clock_report.txt
   scan_shift: PASS 16 chains, 1226 shifts, 3 s
   reset_x: PASS netlist and RTL, reset 8 cycles, 2 s
   latency: PASS 17 cycles from field read to lane 0 phase-0 accumulate (expected 17, at most 40), 10 s
   PASS handoff views read back

The whole target took 80 minutes and exited 0. The DRC deck ran on the
default 160 of the 800 windows, as in r08.
