=========================================================
r12 make signoff of the new copy stage, SLVT share missed
=========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 90c4326 in the work folder, with the frozen outline, the copy stage of
r11, repair margins of 14 ps, the gate bench and no pending row. The target
exited 2 after 85 minutes of sign-off and the hand-off.

Verdict
=======

::

   SIGNOFF FAIL douz_gme-routed (not signed off): 28 passed; failed: faults;
     not applicable: frozen, antenna, rebuilt, levels, record
   ERROR faults       5 of 6 items passed, 33 s
     error slvt_netlist: the command fails without the fault: ... own_slvt_share] Error 1

Every check of the sign-off command passed, rtl included, and the die-area
goal held (77,334 um2 against at most 77,400). The faults check failed
because the SLVT share, the own check that the fault slvt_netlist must break,
already failed on the clean layout::

   SLVT share 32.8% against at most 32%: FAIL

The own checks stop at the first that fails, so stage balance (spread
23.8 ps) and power (idle 10.4% of full load) ran, and clock report, scan
shift, reset and latency did not. The hand-off views were written and read
back, and the read-back refused all its broken inputs.

Cause and fix
=============

Raising the repair margins from 10 and 12 ps to 14 ps (r11) made setup repair
swap more cells to SLVT: 24,217 of 73,777 cells, against 28.5% in r09. Most
of them end on paths with slack to spare, since repair swaps whole paths. The
global-route stage now returns every SLVT cell whose worst path keeps 100 ps
to its RVT twin, times the layout again, and swaps back those under 50 ps
(commit c6e76db). On this layout 2,075 cells stayed RVT and the share fell to
30.0%, with sign-off slack of +30.4 ps setup at SS and +12.9 ps hold at FF
(``--only slack``).

Other figures
=============

The following table gives the figures of this run that the next one must
keep or explain.

.. table:: Figures of r12

   ===========================  ===================  ===================
   Figure                       r09                  r12
   ===========================  ===================  ===================
   Setup slack, SS              +29.8 ps             +34.4 ps
   Hold slack, FF               +10.8 ps             +12.8 ps
   Mean clock latency           286.5 ps             337.3 ps
   Clock skew                   182.1 ps             176.2 ps
   Port skew                    23.2 ps              16.0 ps
   Placed cells                 73,740               73,777
   Cell area                    10,761 um2           10,647 um2
   Power, workload              96.40 mW             96.28 mW
   Mutants, all and control     26 of 30, 18 of 20   27 of 30, 18 of 20
   ===========================  ===================  ===================

The mutant check ran the gate bench as an extra bench and caught the pipeline
gate's enable stuck at 1, which survived every earlier run. The design's own
bench alone caught 26 of 30 (86.7%), the figure that binds at a release. The
five survivors are those of section Surviving mutants of the Douz-GME
verification plan. The mean clock latency rose by 51 ps with the new copy
stage's placement. The tree was built again by the same settings, and the
cause of the rise was not analysed. No limit bounds the latency, and the port
budgets count from the mean arrival.

runs/signoff.csv was written by this run (``--record``) and committed with
the fix, so that the next runs compare against a layout with the same copies.
