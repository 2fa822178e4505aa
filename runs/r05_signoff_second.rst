=========================================================
r05 Second complete sign-off run
=========================================================

The second run of every sign-off check took the layout rebuilt after r04's
naming fixes (netlist and layout of commit ee99d4f, the same stages as r03) in
both modes, on six cores. The GDS of this run still carried the RAMs' LEF pin
shapes; the outline-only GDS of commit a9d27be was checked apart (drc and lvs).

.. table:: Verdicts of r05

   ==========================================================  ==============
   Checks                                                      Verdict
   ==========================================================  ==============
   lock, design, bench, coverage, mutants, gatesim, size,       pass
   equiv, structure, crossings, placement, macros, grid,
   routing, lvs, power, corners, parasitics, slack, clocks,
   electrical, sdc, constrained, exceptions, goals
   rtl, ir, drc                                                 fail
   record                                                       error
   faults                                                       n/a, listed after the run began
   ==========================================================  ==============

The naming fixes cleared every error of r04: gatesim passed 20 of 20 items
(the bench on the synthesized and the final netlist from random and all-ones
starts), equiv proved the final netlist with its 706 register copies against
the synthesized one, and every loaded net carried parasitics.

rtl failed on register pairing::

   fail registers: 2020 of 9946 registers' next states differ from the RTL:
   g_lane[0].u_lane.g_slot[0].g_used.acc_p16[0], ...

points.txt lists 2,020 unmatched, 302 undecided and 738 registers found only
in the final netlist: the register copies of the placed database and the
inlier counter. The unmatched registers are those that read the copies
(lane accumulators and products, projection, residual, monomials, the result
path's model). The netlist before the copies is proved equal to the RTL by
the project's equivalence job (CI), and the copies by equiv, so the failure is
taken to be one of pairing, not of function. A trial that listed the
reading modules under [[retimed]] ended in an error after 24 minutes::

   error run: nothing behind [[retimed]] changed in the random cycles
   (res_tvalid, u_weight_ram.u_ram/addr_in[0], ... and 584 more)

because the datapath moves only after a complete field of 8,160 beats, which
random inputs do not deliver, so that setting was not kept. The item stays
open in signoff/pending. The next step is to name the copies so that the
comparison pairs them, and to check whether the inlier counter's name is
taken apart by the flattening.

ir failed on VSS::

   fail drop/VSS: 4.4324 % (at most 3), 31 mV at _072572_ (210.222, 12.42)

VDD read 2.84% (19.9 mV worst, 4.8 mV average). VSS averaged 17.1 mV and no
instance lay below 5.8 mV, although both rails have the same straps, the same
via counts (130 and 120 V8 arrays, 290 V7 each) and bumps on the same 50 um
rule. The cause is not found yet, and the miss stands in signoff/pending.

.. table:: Figures of r05 and of the own checks on the same layout

   =================================  ======================
   Figure                             Value
   =================================  ======================
   Setup slack, func at SS            +29.8 ps
   Hold slack, func at FF             +10.8 ps
   Setup slack, shift at SS           +1,302 ps
   fit_cycles (workload)              156,182
   Stage balance spread               26.4 ps
   Idle against full-load power       10.2% (2.035 / 20.035 mW, TT)
   SLVT share                         28.5% of 73,740 cells
   Read-to-accumulate latency         17 cycles
   Scan shift                         16 chains, 491 and 604 to 605 flops
   Utilization                        55.0%, cell area 40,949 um2
   =================================  ======================

drc failed on the same 116 M4.S.2 markers inside the RAMs as r04, because
this GDS still carried their pin shapes. The run ended::

   SIGNOFF FAIL douz_gme (not signed off): 25 passed; failed: rtl, ir, drc,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks ran with make on the layout of commit ee99d4f, and all passed.
Not finished when this record was written: drc on the outline-only GDS (lvs
passed on it). The faults of the own checks were committed after the run
began, so they have not yet been judged by a sign-off run.
