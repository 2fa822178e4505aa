=========================================================
r04 First complete sign-off run
=========================================================

The first run of every sign-off check took the routed 8-lane layout of r03
(netlist and layout of commit 707c9ab) in both modes, in 55 minutes on six
cores.

.. table:: Verdicts of r04

   ==========================================================  =========
   Checks                                                      Verdict
   ==========================================================  =========
   lock, design, bench, coverage, mutants, size, placement,     pass
   grid, macros, routing, lvs, corners, slack, clocks,
   electrical, sdc, constrained, exceptions, goals
   rtl, equiv, structure, crossings, power, ir, gatesim         error
   parasitics                                                   fail
   drc                                                          fail
   record                                                       error
   ==========================================================  =========

Seven checks could not read the final netlist::

   ERROR: Cannot add cell `\clkbuf_ram_0' because a signal with the same
   name was already created

The clock-tree stage named each RAM's clock buffer and its output net alike,
and the scan-enable tree and the gate-enable buffers did the same (433 cells
in all). The same names left 441 nets without parasitics. The nets now carry
their own names, and the final stage stops on any cell that shares a net's
name (commits f8ef0f7 and 0591bb2).

DRC failed on one rule that stock blocks do not break::

   fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm'
   at (187.27, 95.72) ... stock blocks have none

Every marker lay at a RAM's left edge. The kit's RAM LEF draws each signal pin
from x = 0 to 0.024 um and the supply pins on M4 from x = 0.048 um, 24 nm
apart, and the GDS stream copied those pin shapes into the RAM cells. The
RAMs are now streamed as their outline alone (commit a9d27be), as black boxes
whose pins come from the LEF, which is how the stock flow leaves them.

The timing checks passed: setup slack +29.8 ps and hold slack +10.8 ps over
both modes and all corners. The record check has no row yet, because
runs/signoff.csv is written only by a run with --record.
