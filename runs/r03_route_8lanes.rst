=========================================================
r03 Clock trees, register copies and routing at 8 lanes
=========================================================

The first layout at LANES = 8 went from the synthesized netlist (63,992 cells,
9,562 registers) through the floorplan, scan, placement, register copies,
clock trees, global and detailed routing to GDS, at commit 79441af. The whole
flow took 2 min 37 s on six threads. The earlier 12-lane trials of the same
stages decided the settings listed at the end.

.. table:: Stages of r03 (setup at SS, hold at FF, in ps)

   ================  =======  ==========================  =====================  ===========================
   Stage             Cells    Setup WNS / TNS             Hold WNS / TNS         Notes
   ================  =======  ==========================  =====================  ===========================
   placed            68,192   -50.2 / -6,703              (ideal clocks)         no repair
   register copies   69,189   -72.2 / -12,369             (ideal clocks)         706 copies
   tree, unrepaired  73,271   -96.4 / -32,298             -84.5 / -22,153
   tree, repaired    73,271   0 / 0                       0 / 0                  3,050 hold buffers
   global route      73,740   0 / 0                       0 / 0                  overflow 0
   detailed route    73,740                                                      0 router markers
   final, extracted           0 / 0                       0 / 0                  area 40,949 um2
   ================  =======  ==========================  =====================  ===========================

The clock trees came out as follows.

.. table:: Clock trees of r03

   ========  =====  =======  ===============  =======  ===============
   Clock     Sinks  Buffers  Insertion (ps)   Skew     Slew at a sink
   ========  =====  =======  ===============  =======  ===============
   clk_core  9,769  492      307.8 to 317.2   9.5 ps   33.8 ps
   clk_cfg   495    72       162.5 to 164.6   2.0 ps
   ========  =====  =======  ===============  =======  ===============

The timing part of sign-off passed on this layout
(``--only slack,clocks,electrical``)::

   PASS  electrical   13 of 13 items passed, 331 s
   PASS  slack        36 of 36 items passed, 332 s
   PASS  clocks       16 of 16 items passed, 1066 s
   figures: period_ns=0.889 setup_slack_ns=0.029844 hold_slack_ns=0.010756

Decisions taken in the trials before this run:

- The first register copies took placed WNS from -59 to -119 ps, because the
  copies were unsized and their load groups unbuffered. Registers with short
  input paths are now skipped, each load group is capped, and copies are sized
  by load. A design-wide fanout limit in the copy repair added 2,669 buffers and
  took WNS to -219 ps, so it was dropped.
- In the first tree the RAMs landed on a clock gate's early net (606 ps of
  latency, -238 ps of hold at the weight RAM), and clk_cfg arrived 142 ps early.
  The RAMs now hang on ungated register leaves only, and clk_cfg gets a delay
  chain to within 5 ps of clk_core's mean arrival.
- The first route left three M4 spacing markers between abutted RAMs, so the
  RAMs of neighbouring pairs now stand 0.216 um apart.
- Sign-off's electrical check failed on 60 ports without a buffer, mended by
  buffering every port. The clocks check failed on the writer's gate-enable
  register at 44.6 ps against 44.45 ps of port skew, mended by clocking every
  gate-enable register through one buffer from its gate's clock net.
- Global routing overflowed by 6 tracks, then 1, just below the south ends of
  the RAM channels. A half-density zone there during global placement and a
  placement density of 0.55 brought the overflow to 0.

Not done in this run: the equivalence job of the project could not prove the
register copies (inconclusive, exit 2, also with a ten-cycle reset), so the
equivalence of the copied layout rests on sign-off's equiv and rtl checks.
The netlist before the copies was proved equal to the RTL.
