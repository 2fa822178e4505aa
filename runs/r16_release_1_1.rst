===================================================
r16 and r17 Release 1.1: make signoff and the bars
===================================================

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record`` ran on a fresh
clone of commit b06d38e in the work folder (r16). It built release 1.0 to
GDS, whose final DEF is byte for byte that of r13 and r15, applied the
patches, synthesized the patched RTL, ran the ECO stage, and started both
sign-off runs and the own checks on the ECO layout, whose final DEF is byte
for byte that of r15. Fifteen minutes in, with the build done
and both sign-off runs started, the make target's own shell was killed by a
memory watchdog of the session, whose pattern for a third sign-off run also
matched the target's command line. The two sign-off runs and the own checks,
which run in processes of their own, went on to their ends. The hand-off was
then made by ``make handoff`` on the same build (11:31 to 11:38). The target's
own exit status is therefore missing; every part that it runs was run and is
reported here.

Verdicts
========

::

   r16  SIGNOFF PASS douz_gme-routed: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   r16  SIGNOFF OPEN douz_gme_ram_gates (not signed off): 29 passed; open: equiv;
        not applicable: antenna, rebuilt, levels, record
   r17  SIGNOFF FAIL douz_gme_ram_gates (not signed off): 30 passed; failed: equiv;
        not applicable: antenna, rebuilt, levels
   r17  ERROR equiv   5 of 6 items passed, 2885 s (176 registers undecided)
   r17  PASS  record  21 of 21 items passed, 0 s

Release 1.0's run passed its record check (21 of 21) against the figures
of r13, so the rebuilt layout is release 1.0's. Release 1.1's run wrote its
figures to runs/signoff.csv (``--record``), and its record check had nothing
to compare yet. Its one open item is the equivalence check, as in r15::

   OPEN  equiv        5 of 6 items passed, 3314 s
         error registers: 176 of 9895 registers' next states are undecided: u_project.den_p01[0], ...

Frozen passed with pins, pin order, outline, placement and logic (11 cells
added, 9 removed, 25 nets routed again), rtl passed with 1,817 of 30,428
compare points by random runs, and the fault ram_gate_stuck was caught by
the gate bench. Mutants: 27 of 30 and 18 of 20, 2 more in each draw proved
equivalent.

r17 is ``signoff run signoff/douz_gme_ram_gates.toml --release -j 4 --out
build/signoff_release`` on the same build, started at 11:31 once r16's runs
were past their heaviest part (an earlier start, beside r16's two runs and
CI, was stopped by the memory watchdog at 1.4 GB free). At the release bars
the pending list does not count, and the equivalence check failed with the
same 176 undecided points, so release 1.1 does not meet its release bars.
Every other check passed, 30 in all, among them frozen, drc, mutants (27 of
30 and 18 of 20) and the record check, which compared the build with the
figures that r16 had written. r17 took 103 minutes (11:31 to 13:14).

Figures
=======

The following table gives the main figures of release 1.1 against release
1.0 (r13).

.. table:: Release figures

   ===========================  ====================  ====================
   Figure                       r13 (1.0)             r16 (1.1)
   ===========================  ====================  ====================
   Setup slack, SS              +30.4 ps              +30.3 ps
   Hold slack, FF               +12.9 ps              +12.9 ps
   Shift setup slack, SS        +1.31 ns              +1.31 ns
   IR drop, VDD and VSS (e)     1.97%, 1.76%          1.55%, 1.52%
   Clock slew                   23.0 ps               23.0 ps
   Port skew                    16.7 ps               16.1 ps
   Power, workload (e)          96.25 mW              72.83 mW
   Block idle, TT (e)           30.43 mW              3.00 mW
   Block full load, TT (e)      48.28 mW              24.93 mW
   Placed cells                 73,777                73,779
   ===========================  ====================  ====================

The sign-off command's power figure is that of its own whole-workload run,
with the 5 and 8 mW that the limits file adds for each field and weight RAM
(48 mW for the nine); the block figures are the own power check's windows.

Own checks and hand-off
=======================

::

   stage_balance: PASS spread 19.3 ps (worst p14 26.7 ps, best p13 46.0 ps) against at most 130 ps
   power: PASS idle 1.843 mW is 9.3% of full load 19.720 mW (standard cells, at most 15%), 1255 s
   power: PASS block idle 3.003 mW, macros included (at most 4 mW)
   power: PASS block load 24.932 mW, macros included (at most 48.28 mW)
   power: INFO load window: 10871 RAM clock edges on 9 RAMs, 0 with an unknown clock
   power: PASS idle window: 0 RAM clock edges on 9 RAMs, 0 with an unknown clock (none allowed)
   slvt_share: PASS (30.0%)
   clock_report: PASS (report only) build/own_eco/clock_report.txt
   scan_shift: PASS 16 chains, 1226 shifts, 3 s
   reset_x: PASS netlist and RTL, reset 8 cycles, 1 s
   latency: PASS 17 cycles from field read to lane 0 phase-0 accumulate (expected 17, at most 40), 10 s
   handoff power: idle standard cells 9.3% of full load
   PASS handoff views read back
   broken views rejected: 5 of 5

The register copies of the release 1.1 layout, with their slack placed,
copied and routed, are in runs/r16_clones.txt: the same 293 copies of 90
registers as in release 1.0.

Not checked
===========

The DRC deck ran on the default 160 of 800 windows only. The RAMs' paths,
power and drop rest on their typical-only views. The equivalence item of
release 1.1 stays open (r15). The gate bench does not count at the release
bars, and no run sets the gates' test enable.
