=========================================================
r02 First placement at 12 lanes
=========================================================

The first layout of the full RTL (68,128 cells at 12 lanes) went through the
floorplan, the supply mesh, the scan swap, global placement, stitching into 16
chains and detailed placement. Timing was read at SS in the functional mode
with ideal clocks, scan flops, clock gates, 5% derates and 27 ps of
uncertainty.

Two layout settings were decided by measurement in this run.

- Soft placement blockages over the mouths of the RAM channels pushed the
  RAMs' address and write-data drivers away from their pins. Dropping them
  took TNS from -67 ns to -1.0 ns, so only the macro halos remain as keep-outs.
- Without a wire-length cap, the write data reached the far banks through one
  buffer with a 1.2 ns slew. A cap of 150 um in the placement repair took WNS
  from -125 ps to -38 ps. 80 um was worse (-119 ps), and 120 and 200 um gave
  the same result as 150.

.. table:: Placed timing by path group

   ============================  ===========  =========
   Group                         Worst slack  Endpoints
   ============================  ===========  =========
   u_resid.weight_p14 (p13-p14)  -37.5 ps     12
   lanes                         -22.7 ps
   u_monomial.target_qq_p13      -14.5 ps
   u_solver.sum_q                -14.2 ps
   u_recip.rem_p07               -14.0 ps
   vec_tready                    -12.5 ps
   ============================  ===========  =========

WNS was -37.5 ps and TNS -0.47 ns, inside the 5% of the period (44 ps) that
the placed netlist was held to. Hold before the clock tree was -9.1 ps. The
die is 318.168 x 247.050 um and placed utilization 53.7%.

Not checked in this run: clock tree, routing, parasitics.
