=========================================================
r01 First synthesis at 12 and 8 lanes
=========================================================

The lane count was chosen as the plan's sizing rule asks: one synthesis at each
allowed value, and the one nearer 50,000 placed cells is kept.

Both netlists come from the full RTL at the slow corner, registers kept, with
the flow's synthesis settings (commit a34ee65 for the RTL and script).

.. table:: Synthesis at both lane counts

   ================  ==========  ==========
   Figure            LANES = 12  LANES = 8
   ================  ==========  ==========
   Cells             68,467      63,992
   Registers         9,704       9,562
   Cell area (um2)   9,517       8,910
   SLVT share        29.6%       26.6%
   Estimated miss    17 ps       19 ps
   ================  ==========  ==========

Both counts lie well above the planned 50,000. The solver alone is about
21,500 cells, because its 8 x 9 matrix of 48-bit words is 3,456 flops, each
with an enable multiplexer, and the datapath about 38,000 cells at 12 lanes when synthesized alone.
Eight lanes comes nearer, so LANES is 8 from commit d79b51a on. The six-pass
fit then takes 156,182 cycles in the workload run against the limit of
168,729, where 12 lanes took 107,222.

Not done: no layout was made at 8 lanes before the choice, so the placed
counts are those of the 12-lane layout (r02).
