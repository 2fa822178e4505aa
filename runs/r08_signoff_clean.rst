=========================================================
r08 make signoff from a clean checkout
=========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit defab66 with an empty build folder. It synthesized the RTL, built the
layout to GDS, checked the bump file against the final DEF, ran the full
sign-off in both modes and the placed variant's rtl and equiv beside it, then
the own checks and the hand-off views. It took 70 minutes and exited 0. The
final DEF is byte for byte that of r05, so the layout of r05 is rebuilt
exactly from the committed files at eight threads.

Verdict
=======

::

   SIGNOFF OPEN douz_gme-routed (not signed off): 27 passed; open: rtl;
     not applicable: lock, frozen, antenna, rebuilt, levels, record
   PASS  rtl          7 of 7 items passed, 668 s      (variant placed)
   PASS  equiv        6 of 6 items passed, 58 s       (variant placed)

The open item is the routed variant's rtl, which pairs none of the register
copies (r07, signoff/pending). Lock printed N/A because the clone stood
outside the work folder, where no locked limits are found; the lock was
compared on the same commit in the work folder, and CI compares it on every
submission. The record check printed N/A because this run wrote
runs/signoff.csv, which is committed from it. The kit has no antenna rules.

Figures
=======

The main figures of this run are listed in the following table.

.. table:: Sign-off figures of r08

   ===================================  ==========================================
   Figure                               Value
   ===================================  ==========================================
   Setup slack, func, SS / TT / FF      +29.8 / +157.8 / +213.0 ps
   Hold slack, func, SS / TT / FF       +25.0 / +16.6 / +10.8 ps
   Setup slack, shift, SS               +1,302 ps
   Clock slew at register pins          24.8 ps (at most 60)
   Port skew, clk_core at SS            23.2 ps (at most 44.5)
   IR drop, VDD / VSS                   1.81% / 1.33% (at most 3%)
   Power on the workload window, TT     96.4 mW, 76.4 mW of it in the RAMs
   Fit latency                          156,182 cycles (at most 168,729)
   Coverage, lines / branches           99.6% / 98.5%
   Mutants, all / control               26 of 30 / 18 of 20
   Placed cells, utilization            73,740, 54.6%
   Wire length                          456,499 um on M2 to M7
   DRC                                  0 markers judged, 160 of 800 windows
   Global route overflow                0
   ===================================  ==========================================

Own checks
==========

::

   stage_balance: PASS spread 26.4 ps (worst p16 17.5 ps, best p07 43.9 ps) against at most 130 ps
   power: PASS idle 2.035 mW is 10.2% of full load 20.035 mW (standard cells, at most 15%), 967 s
   SLVT share 28.5% against at most 32%: PASS
   clock_report: PASS (report only) build/own/clock_report.txt
   scan_shift: PASS 16 chains, 1226 shifts, 2 s
   reset_x: PASS netlist and RTL, reset 8 cycles, 1 s
   latency: PASS 17 cycles from field read to lane 0 phase-0 accumulate (expected 17, at most 40), 9 s
   PASS handoff views read back

The clock report gives clk_core latencies of 95.2 to 345.6 ps at SS. The
earliest pins are the root gates' enable registers, which are clocked ahead
of the tree by design, and the latest is the weight RAM. clk_cfg spreads from
260.1 to 309.6 ps. The faults check ran each own check on its broken input,
and all six failed as they must.

The register copies, each with its slack at placement, after the copy stage
and on the routed layout, are in runs/r08_clones.txt. None of the 304
registers has a negative routed slack.

Not checked
===========

The deck ran on 160 of the die's 800 windows, as by default. The RAMs have a
typical view only, so the slack and power of paths through them are
estimates. The power check's fault is not among the sign-off's
faults, because one run of the check simulates the workload for 16 minutes.
It was seen to fail once by hand instead, on this run's activity with the
idle limit cut to 5% (``make own_power OWN_POWER_RUN=0 OWN_IDLE_PCT=5``)::

   power: FAIL idle 2.035 mW is 10.2% of full load 20.035 mW (standard cells, at most 5%), 8 s
