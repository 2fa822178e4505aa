..
   ===========================================================================
   spec.rst: Douz-GME specification, floorplan and clocking
   ===========================================================================

=========================
Douz-GME specification
=========================

.. sectnum::
   :suffix: .

Design
======

Douz-GME estimates the global motion of a 3840 x 2160 field from the block
motion vectors of the encoder's motion search. It fits an eight-parameter
projective model to the 8,160 vectors of the 120 x 68 grid of 32 x 32 blocks by
iteratively reweighted least squares, and sends the model and an 8-bit weight
per block to the warp engine. The block is one flat ASAP7 macro, ``douz_gme``,
with a 1.125 GHz core clock, about 64,000 cells at 8 lanes (50,000 planned) and
nine SRAM macros.

A field arrives on the vector stream as one beat per block in raster order and
is stored in a free half of a ping-pong field buffer. The beat's position in the
field gives the block's column and row, so no coordinate is carried. When the
field is complete, a fit of one to six passes runs over it. Each pass reads the
field once, projects every block centre through the current model with one
reciprocal per vector, weights the residual by the Tukey biweight against the
pass's threshold and accumulates the weight times 23 monomials into 48-bit
sums. After the pass the solver forms the 8 x 8 normal equations from the sums
and solves them by Gaussian elimination. The solution is the model of the next
pass. The final pass also writes the weights into the weight RAM, and one result
frame then carries the model and the weight map out on the result stream.
Configuration and status use an AXI4-Lite slave on a second clock at half the
core frequency. Ports, registers and frames are specified in the Douz-GME
interface specification.

The block is built from the units in the following table. Each unit is one
SystemVerilog module in a file of its name.

===============  ==========================================================================
Unit             Function
===============  ==========================================================================
gme_vec_in       Vector stream slave, input register, framing and field writer
gme_field_buf    Eight field RAMs, half states, read address, field read register (p00)
gme_project      Block coordinates, targets, numerators and denominator
gme_recip        Unrolled restoring reciprocal of the denominator
gme_resid        Projection, residual, squared norm, Tukey weight, rejection, inlier count
gme_monomial     The 23 monomials, aligned with the weight
gme_lane         Weight times monomial and K accumulators of 48 bits (LANES instances)
gme_solver       Reciprocal of the threshold, identity load, Gaussian elimination
gme_seq          Fit and pass sequencer, root clock-gate enables
gme_weight_map   Packs 32 map bytes per word and writes the weight RAM
gme_res_out      Result stream master
gme_cfg_regs     AXI4-Lite slave, register file, crossings from the core
gme_field_ram    Wrapper of fakeram7_2048x39 and its clock gate
gme_weight_ram   Wrapper of fakeram7_256x256 and its clock gate
gme_clock_gate   Wrapper of the integrated clock-gating cell
gme_reset_sync   Two-flop reset synchroniser with test bypass
===============  ==========================================================================

The lane count ``LANES`` sets the size of the block. The 23 sums need 23 of the
``LANES`` x K accumulator slots, where K is the issue interval in cycles, so
K = 2 at 12 lanes and K = 3 at 8 lanes. Between 9 and 11 lanes K would still be
3, and the extra multipliers would do no work, so ``LANES`` takes only the values
8 and 12. The rule was to synthesize at both values and keep the one nearer
50,000 placed cells. The synthesis results are given in the following table
(run r01).

=============================  ==========  ==========
Figure                         LANES = 12  LANES = 8
=============================  ==========  ==========
Cells after synthesis          68,467      63,992
Six-pass fit, workload         107,222     156,182
Pass, workload                 17,698      25,858
=============================  ==========  ==========

``LANES`` is therefore 8 and K is 3, which is the default of the top level.
Both counts are well above the planned 50,000 cells, so the planned size is
corrected to about 64,000 synthesized cells at ``LANES`` = 8, the smallest lane
count that the accumulator slots accept. The solver's 8 x 9 matrix
of 48-bit words is 3,456 flops, each with an enable multiplexer, which comes to
about 21,500 cells, and the datapath takes about 34,000 cells at 8 lanes. The
outline is sized from the synthesized area (section 9.1), and the fit still
meets its latency limit at 8 lanes (section 5.2).

Arithmetic
==========

The arithmetic is bit exact. The reference model and the RTL compute the same
value in every register that reaches an output.

Conventions
-----------

Every narrowing rounds to nearest with ties toward plus infinity and then
saturates. This is the arithmetic rounding of the thesis *Fixed-point arithmetic
unit*, section 2.5. Every division is a restoring division of the magnitudes with
the sign applied afterwards, as in section 2.4.1 of the same thesis, so the
quotient is truncated toward zero. The following notation is used below.

::

   rnd(v, n)  = floor((v + 2^(n-1)) / 2^n)       rnd(v, 0) = v
   sat(v, W)  = v clamped to [-2^(W-1), 2^(W-1) - 1]
   usat(v, W) = v clamped to [0, 2^W - 1]
   div(n, d)  = sign(n) sign(d) floor(abs(n) / abs(d))

Number formats
--------------

The formats of the values in the vector pipeline and the solver are listed in
the following table. Signed formats are named Qm.f with f fraction bits, and
the Bits column gives the width, which fixes the range.

========================  =============  ======  ===============================  ======================================
Quantity                  Symbol         Bits    Format                           Range or note
========================  =============  ======  ===============================  ======================================
Block column, row         col, row       7, 7    unsigned                         0 to 119, 0 to 67
Block centre              x_i, y_i       8, 9    signed, units 2^-7 and 2^-8      -119 to 119, -133 to 135
Stored motion             mvx, mvy       15, 14  signed quarter pel               saturated from 16 bits
Measured target           u_i, v_i       16, 15  signed, u = u_i / 2^13           -24,000 to 23,999, -12,448 to 12,511
Model parameters          a to h         24      Q3.20
Numerators, denominator   nx, ny, dn     exact   units 2^-28                      before narrowing
Narrowed                  nxq, nyq, dq   26      Q5.20
Reciprocal                r              23      unsigned, 20 fraction bits       at most 2^22
Projection                px, py         24      Q3.20
Residual                  ex, ey         25      signed, units 2^-20              exact
Squared norm              s              32      unsigned Q0.32
Threshold                 THR            16      unsigned, T2 = 256 THR in Q0.32  1 to 65,535
Threshold reciprocal      R              33      unsigned, floor(2^32 / THR)      65,537 to 2^32
Weight                    w              16      unsigned Q0.16                   0 to 65,535
Map byte                  mb             8       unsigned Q0.8                    0 to 255
Monomial                  m              30      Q5.24
Lane product              t              36      signed, units 2^-30
Moment sum                S              48      Q17.30                           magnitude below 82,824
========================  =============  ======  ===============================  ======================================

Per-vector computation
----------------------

Vector n (0 to 8,159) of a field has the column col = n mod 120 and the row
row = n div 120. With the stored motion mvx and mvy, the block centre and the
measured target are exact integers.

::

   x_i = 2 col - 119                 y_i = 4 row - 133
   u_i = 64 x_i + mvx                v_i = 32 y_i + mvy

The coordinates are normalised to the frame centre by 2,048 pixels, so one
pixel is 2^-11. The centre of block (col, row) lies at pixel (32 col + 16,
32 row + 16) of the 3840 x 2160 frame, whose centre is (1920, 1080), so
x = x_i / 2^7 = (32 col + 16 - 1920) / 2048 and y = y_i / 2^8 =
(32 row + 16 - 1080) / 2048. y needs the one more fraction bit because the
frame's 2,160 lines are not a whole number of block rows. The model (a, b, c,
d, e, f, g, h) maps (x, y) to ((a x + b y + c) / D, (d x + e y + f) / D) with
D = g x + h y + 1. The numerators and the denominator are first formed exactly
in units of 2^-28 and then narrowed to units of 2^-20.

::

   nx  = 2 a x_i + b y_i + 256 c        nxq = sat(rnd(nx, 8), 26)
   ny  = 2 d x_i + e y_i + 256 f        nyq = sat(rnd(ny, 8), 26)
   dn  = 2 g x_i + h y_i + 2^28         dq  = sat(rnd(dn, 8), 26)

A vector with dq below the denominator floor is rejected (section 2.6). For the
others, the reciprocal, the projection, the residual and its squared norm are
computed as follows.

::

   r   = floor(2^40 / dq)                          (23 bits, at most 2^22)
   px  = sat(rnd(nxq r, 20), 24)        py = sat(rnd(nyq r, 20), 24)
   ex  = 128 u_i - px                   ey = 128 v_i - py
   s   = usat(rnd(ex^2 + ey^2, 8), 32)

For a rejected vector r may take any value, because the weight is zero
whatever it is.

Weight and rejection
--------------------

Pass p (1 to 6) uses the threshold THR = THRESH[p-1] of the committed set. THR
is a squared residual in units of 2^-24, so a threshold of t pixels is
THR = 4 t^2 (4 for one pixel, 4,096 for 32 pixels). The solver computes the
per-pass reciprocal R = floor(2^32 / THR) once at the start of the pass. A vector
is rejected (w = 0) if its type is not inter (0), if its texture is below
TEX_MIN, if dq is below the denominator floor, or if s is at least
T2 = 256 THR. Otherwise the Tukey biweight (1 - s / T2)^2 is formed in Q0.16.

::

   ratio = min(rnd(s R, 24), 65536)
   om    = 65536 - ratio
   w     = min(rnd(om^2, 16), 65535)
   mb    = min(rnd(w, 8), 255)

A vector with w other than zero is an inlier, and a pass counts its inliers
(0 to 8,160). The map byte mb is zero for a rejected vector.

Monomials and sums
------------------

Each of the 23 monomials is computed exactly from x_i, y_i, u_i, v_i and
Q = u_i^2 + v_i^2, and rounded once to Q5.24 as m = sat(rnd(raw, shift), 30).
The slot order, which is also the order of the sums, is given in the following
table.

====  ========  ==================  ===================  =====
Slot  Monomial  Value               Raw before rounding  Shift
====  ========  ==================  ===================  =====
0     1         1                   2^24                 0
1     x         x_i / 2^7           x_i 2^17             0
2     y         y_i / 2^8           y_i 2^16             0
3     x2        x_i^2 / 2^14        x_i^2 2^10           0
4     xy        x_i y_i / 2^15      x_i y_i 2^9          0
5     y2        y_i^2 / 2^16        y_i^2 2^8            0
6     u         u_i / 2^13          u_i 2^11             0
7     xu        x_i u_i / 2^20      x_i u_i 2^4          0
8     yu        y_i u_i / 2^21      y_i u_i 2^3          0
9     x2u       x_i^2 u_i / 2^27    x_i^2 u_i            3
10    xyu       x_i y_i u_i / 2^28  x_i y_i u_i          4
11    y2u       y_i^2 u_i / 2^29    y_i^2 u_i            5
12    v         v_i / 2^13          v_i 2^11             0
13    xv        x_i v_i / 2^20      x_i v_i 2^4          0
14    yv        y_i v_i / 2^21      y_i v_i 2^3          0
15    x2v       x_i^2 v_i / 2^27    x_i^2 v_i            3
16    xyv       x_i y_i v_i / 2^28  x_i y_i v_i          4
17    y2v       y_i^2 v_i / 2^29    y_i^2 v_i            5
18    xq        x_i Q / 2^33        x_i Q                9
19    yq        y_i Q / 2^34        y_i Q                10
20    x2q       x_i^2 Q / 2^40      x_i^2 Q              16
21    xyq       x_i y_i Q / 2^41    x_i y_i Q            17
22    y2q       y_i^2 Q / 2^42      y_i^2 Q              18
====  ========  ==================  ===================  =====

Slot 23 is unused and never accumulates. Each lane product is
t = rnd(w m, 10) in units of 2^-30, and each sum S[k] is the plain two's
complement sum of t over the vectors of the pass, cleared at the start of the
pass.

The binary point of the sums is fixed at 30 fraction bits, which leaves 17
integer bits and the sign (Q17.30). The largest monomial is xq, whose
magnitude is at most (119 / 128) x 10.92 = 10.15 at a corner block with both
motion components saturated (Q = u^2 + v^2 is at most 10.92 there), and no
monomial reaches 16. A weight is below one, so the magnitude of a sum is below
8,160 x 10.15 = 82,824 in practice and below 8,160 x 16 = 130,560 < 2^17 in
any case. The 48-bit sum cannot overflow, so it needs no saturation. Each
monomial is rounded once to 2^-24 and each product once to 2^-30, so a sum
differs from the exact weighted moment by at most 8,160 x (2^-25 + 2^-31),
about 2^-12. The arithmetic stays bit exact.

Floors
------

Three floors keep the arithmetic away from division by zero or by a value so
small that the result saturates.

- The denominator floor is 2^18 in units of 2^-20 (0.25). A vector whose model
  denominator is below it lies near or beyond the model's horizon and is
  rejected. The floor also bounds the reciprocal to 2^22 (23 bits).
- The minimum inlier count is 4. Each vector gives two equations, and eight
  parameters need at least four vectors in general position.
- The pivot floor is 2^14 in units of 2^-30 (2^-16). A pivot below it means
  that the normal equations are singular or nearly so.

A fit that fails the inlier or pivot check stops (section 4).

Vector pipeline
===============

The pipeline reads one vector every K cycles from the field buffer and never
stalls. Lane l owns the slots l K + j (j = 0 to K - 1). In phase j of a vector
it multiplies the weight by that slot's monomial and adds the product into its
accumulator j, so every 48-bit accumulate is a single-cycle add. The valid bit of
a vector travels with its data. A pass ends when its last vector has been
accumulated.

Latency
-------

The latency ``LAT_ACC`` is the number of clk_core cycles from the cycle in
which the field RAM is addressed to the cycle in which the vector's phase-0
product is added into its accumulator. It is fixed, and the accumulate of the
last phase follows K - 1 cycles later. The specification's requirements bound
the field read to the accumulator update to 40 cycles, so
``LAT_ACC`` + K - 1 is at most 40, which gives at most 39 cycles at 12 lanes
and 38 at 8 lanes.

As built, ``LAT_ACC`` is 17 cycles. With the address in cycle A, the RAM
output is captured in the field read register at the end of cycle A + 1, so
rd_valid_p00 is high in cycle A + 2 and stage pNN holds the vector in cycle
A + 2 + NN. The phase-0 accumulate is in cycle A + 17 and the phase K - 1
accumulate in cycle A + 16 + K (A + 19 at 8 lanes), 21 cycles under the bound.
An assertion inside the design checks that every phase-0 accumulate of lane 0
happens exactly ``LAT_ACC`` cycles after its vector's address cycle.

Stage plan
----------

Every pipeline register carries its stage in its name, with the suffix ``_p``
and two digits. Stage p00 is the field read register. The division into stages
as built is given in the following table. Each unit names its stages in
localparams, so that the table can be checked against the RTL.

========  ==============  ==========================================================================================
Stage     Unit            Work
========  ==============  ==========================================================================================
address   gme_field_buf   address of vector n in its bank, one vector every K cycles
(A + 1)   gme_field_buf   RAM read, bank select registered with the column and row
p00       gme_field_buf   field read register with the stored word, column and row
p01       gme_project     x_i and y_i, targets u_i and v_i, type and texture rejection, denominator dn narrowed to dq
p02       gme_recip       denominator floor flag, quotient bits 22 to 20 of r
p03-p08   gme_recip       three restoring quotient bits per stage, bits 19 to 2
p09       gme_recip       quotient bits 1 and 0, with the numerators nxq and nyq formed in gme_project
p10       gme_resid       projection products nxq r and nyq r, each split at bit 12 of r
p11       gme_resid       sum of the partial products, rounding and saturation to px and py, residual magnitudes
p12       gme_resid       squared norm before its rounding
p13       gme_resid       threshold test and ratio, with the squares x_i^2, x_i y_i, y_i^2 and Q in gme_monomial
p14       gme_resid       Tukey weight and rejection, with the remaining monomial products and rounding in gme_monomial
p15       gme_lane        phase multiplexer and low part of w m, with the map byte and inlier count in gme_resid
p16       gme_lane        high part of w m and 48-bit accumulate
========  ==============  ==========================================================================================

The reciprocal starts its division with the remainder 2^17, because bits 40 to
23 of 2^40 / dq are zero for every denominator at or above the floor. The lane
product is split so that the single-cycle 48-bit accumulate adds the high part
of w m and the rounded low part exactly. Every stage between p00 and the
accumulators holds close to a full period of logic, and the worst paths of all
stages must lie within 130 ps of each other at the slow corner. A value that
only waits for alignment rides in a stage beside real logic.

The parameter registers (``param_a`` to ``param_h``) fan out to every
projection multiplier, the threshold reciprocal to the ratio, and the weight
and its phase bits to every lane. They are written once in the RTL. A script on the placed database copies them
and other high-fanout registers from placed timing. A register keeps its
copies only where they gain slack on the QN side and cost the D side no slack
below 30 ps, and every register tried is listed with both slacks before and
after.

Solver
======

The solver (``gme_solver``) runs three operations on the gated clk_core. RECIP
computes R = floor(2^32 / THR) by restoring division. IDENTITY loads the model
a = e = 2^20 with all other parameters zero. SOLVE forms and solves the normal
equations from the 23 sums and the inlier count.

Algorithm
---------

SOLVE stops with status 1 if the inlier count is below 4, and leaves the model
unchanged. Otherwise it builds the 8 x 8 matrix A and the right side b from the
sums, in the unknown order (a, b, c, d, e, f, g, h), with neg(v) = sat(-v, 48).

::

   a: Sxx     Sxy     Sx     0       0       0      -Sx2u   -Sxyu  | Sxu
   b: Sxy     Syy     Sy     0       0       0      -Sxyu   -Sy2u  | Syu
   c: Sx      Sy      S1     0       0       0      -Sxu    -Syu   | Su
   d: 0       0       0      Sxx     Sxy     Sx     -Sx2v   -Sxyv  | Sxv
   e: 0       0       0      Sxy     Syy     Sy     -Sxyv   -Sy2v  | Syv
   f: 0       0       0      Sx      Sy      S1     -Sxv    -Syv   | Sv
   g: -Sx2u   -Sxyu   -Sxu   -Sx2v   -Sxyv   -Sxv   Sx2q    Sxyq   | -Sxq
   h: -Sxyu   -Sy2u   -Syu   -Sxyv   -Sy2v   -Syv   Sxyq    Sy2q   | -Syq

A minus sign stands for neg(). The sums are named after their monomials
(section 2.5), so Sxx is slot 3 and Sxu is slot 7. All entries are 48-bit Q17.30.

Forward elimination with partial pivoting runs for k = 0 to 7. The pivot row is
the first row from k to 7 with the largest magnitude in column k, taken as a
48-bit unsigned value. If that magnitude is below the pivot floor the solve stops
with status 2 and the model is unchanged. Otherwise the pivot row is swapped with
row k, right side included, and every row i below it is updated in ascending
order.

::

   f       = div(A[i][k] 2^30, A[k][k])                       (32-bit signed)
   A[i][j] = sat(A[i][j] - rnd(f A[k][j], 30), 48)    for j = k+1 .. 7
   b[i]    = sat(b[i]    - rnd(f b[k],    30), 48)

Back substitution runs for i = 7 down to 0, with the inner loop over j from 7
down to i + 1. The magnitude of each quotient is clamped to 2^47 - 1 before its
sign is applied.

::

   acc  = b[i]
   acc  = sat(acc - rnd(A[i][j] x[j], 30), 48)        for j = 7 .. i+1
   x[i] = sat(div(acc 2^30, A[i][i]), 48)

The new model is param[i] = sat(rnd(x[i], 10), 24), with status 0.

Implementation
--------------

The solver is sequential and data independent. The matrix and the right side
are a register file of 8 x 9 words of 48 bits (``gme_solver_matrix``) with one
read port and one write port, and rows are exchanged through a table of row
indices, never moved. Every division (R, the elimination factors and the back
substitution quotients) runs on one shared restoring divider
(``gme_solver_divider``) that forms two quotient bits a cycle. Every product
runs on one 48 x 17 digit-serial multiplier (``gme_solver_multiplier``) that
takes the operand 16 bits a cycle, so an elimination product (a 32-bit factor)
takes 2 cycles and a back substitution product (a 48-bit operand) takes 3. The
rounding constant enters with the first digit. The matrix load reads each sum
slot for two cycles through sum_sel and writes the sum to its plain entries in
the first and negated in the second. Slot 23 supplies the zero entries.

Cycle counts
------------

The cycle count of every operation, and of each point at which SOLVE can stop,
is fixed, so that the firmware's pass schedule is cycle exact. The counts as
built are given in the following table. They run from the cycle in which
op_start is high (cycle 0) to the cycle in which op_done is high, and the
solver's unit testbench checks each of them. The sequencer adds one cycle of
hand-over to each operation, because it registers op_start.

==================================  ===============  =================
Operation                           Solver cycles    Seen from gme_seq
==================================  ===============  =================
RECIP                               21               22
IDENTITY                            2                3
SOLVE, success                      1,334            1,335
SOLVE, stop at the inlier check     2                3
SOLVE, stop at pivot k = 0          61               62
SOLVE, stop at pivot k = 1          313              314
SOLVE, stop at pivot k = 2          518              519
SOLVE, stop at pivot k = 3          680              681
SOLVE, stop at pivot k = 4          803              804
SOLVE, stop at pivot k = 5          891              892
SOLVE, stop at pivot k = 6          948              949
SOLVE, stop at pivot k = 7          978              979
==================================  ===============  =================

The matrix load ends in cycle 50. Elimination step j (0 to 6) then takes
L_j = (11 - j) + (7 - j)(18 + 2(8 - j)) + 4 cycles for its pivot search, its
rows and the drain of its last writes, and step 7 takes 4. A stop at pivot k
therefore comes in cycle 50 + (L_0 + ... + L_(k-1)) + 11 - k. The back
substitution of row i takes 34 + 3(7 - i) cycles, 356 in all after the
elimination ends in cycle 978.

RECIP and SOLVE together take 1,357 cycles as seen from the sequencer, well
within the budget of 2,500 cycles at 12 lanes and 3,400 at 8 lanes. The counts
do not depend on ``LANES``.

Fits
====

Sequencing
----------

A fit starts when a half holds a complete field and the sequencer is idle.
Fields are fitted in their order of arrival. At the start the sequencer samples
the committed set (PASSES, TEX_MIN and THRESH[0] to THRESH[5]) and issues
IDENTITY, so pass 1 of every fit starts from a = e = 1. The first threshold must
therefore cover the largest global motion expected. Both happen on the second
clk_core edge after the edge that accepts the field's last beat, when no fit is
running. The commit run of the testbench measures this edge.

Pass p of P runs RECIP of THRESH[p-1], reads the field's 8,160 vectors in order
one every K cycles, waits for the last accumulate and runs SOLVE. The final pass
writes the weight RAM that the previous result frame reads, so its vector read
waits for that frame (the Douz-GME interface specification, section 7, case
C12). The half is freed when the final pass has read its last vector, or when
the fit stops early. After the last solve, or after an early stop, the fit waits
until the previous frame has left, and then starts its own frame. Only then is
the sequencer idle again, so the next fit can start. A fit that stops before its
final pass sends an all-zero map.

Throughput and latency
----------------------

A six-pass fit must finish within 150 us of its field's last vector, which is
168,729 cycles of 0.889 ns. The bound holds for a field whose last vector
arrives after the previous fit has finished, which at one field per 8.33 ms
frame is always so. A field that arrives sooner waits, and its latency counts
from the start of its fit. A pass takes 8,160 K + 1,378 cycles, and the cycle
count of a six-pass fit is derived in the following table. The totals and the
pass lengths are those that the testbench's workload measures, from the
acceptance of a six-pass fit's last vector to the acceptance of its result
frame's last beat, with res_tready held high.

==========================================  ==============  ==============
Step                                        12 lanes, K=2   8 lanes, K=3
==========================================  ==============  ==============
RECIP, seen from the sequencer              22              22
Field read, 8,160 K                         16,320          24,480
Read start and pipeline drain               21              21
SOLVE, seen from the sequencer              1,335           1,335
One pass                                    17,698          25,858
Six passes                                  106,188         155,148
Fit start, IDENTITY and frame start         9               9
Result frame, 1,025 beats                   1,025           1,025
Six-pass fit                                107,222         156,182
Margin to 168,729                           61,507 (36.5%)  12,547 (7.4%)
==========================================  ==============  ==============

The design runs at 8 lanes (section 1). The 12-lane column is the alternative
that the top-level parameter still builds. The drain is ``LAT_ACC`` + K + 2
cycles after the last address, which with the two cycles of read start comes
to 21 cycles beyond 8,160 K at either lane count.

Memories
========

The field buffer is eight fakeram7_2048x39 macros. Half 0 is banks 0 to 3 and
half 1 is banks 4 to 7. Vector n of a field is stored in bank n[12:11] of its
half at address n[10:0], so a pass reads one bank at a time and the other banks
hold ce_in low. A bank that holds ce_in low receives no clock edge
(section 7.3). The weight map is one fakeram7_256x256. Word k (0 to 254) holds
the map bytes of blocks 32k to 32k + 31, byte j in bits 8j + 7 to 8j. Both RAMs
have a one-cycle read and no write mask, and a write replaces the whole word.

The kit's simulation models OR each write into the old word, and the 256 x 256
has no usable SystemVerilog model. The project supplies its own model of each
macro, which overwrites on a write and drives rd_out unknown while ce_in is
low. It is named as the macro's model in every RTL and netlist simulation. The
only Liberty view of each macro is typical, so timing and power figures that rest
on it are estimates.

Clocks and resets
=================

Clocks
------

The block has two clocks, listed in the following table. They come from one
generator in the SoC and are phase aligned, so every path between them is timed
as synchronous and no crossing needs a synchroniser.

========  ========  ==========  ==============================================
Clock     Period    Frequency   Loads
========  ========  ==========  ==============================================
clk_core  0.889 ns  1.125 GHz   streams, field buffer, pipeline, lanes, solver,
                                weight RAM, sequencer
clk_cfg   1.778 ns  562.5 MHz   AXI4-Lite slave and register file
========  ========  ==========  ==============================================

clk_cfg rises with every second rising edge of clk_core. The two trees are
built to similar mean arrivals, and the paths between them are timed with the
arrivals of both (section Clock tree).

Root clock gates
----------------

Four integrated clock gates (``gme_clock_gate``) stand at the root of the
clk_core tree. They stop the clock of every large register group when it has no
work, as given in the following table.

=============  ===============================================  =====================
Gate           Registers behind it                              Enabled while
=============  ===============================================  =====================
pipeline       field read register, projection, reciprocal,     a pass reads or its
               residual, monomials, lanes and accumulators,     last vector is in
               weight map                                       flight
solver         solver                                           an operation runs
writer         field writer                                     the input register
                                                                holds a beat
result         result stream                                    a frame is queued or
                                                                leaving
=============  ===============================================  =====================

The vector handshake and its input register, the sequencer, the half states,
the gate enables and the reset synchronisers run on the ungated clk_core. The
writer's gate is enabled by the valid bit of the input register, so a beat
accepted while the writer's clock is stopped is held until the writer's first
gated edge. The test enable of every gate is tied to test_mode or scan_en, so
scan shift reaches every register.

The gates are near the root, so they receive the clock before the registers
behind them. Their enable registers are clocked from the gates' own clock nets
and placed beside the gates (section Clock tree gives the writer's gate, which
is the exception). The logic that feeds an enable register is launched from
registers at the leaves of the tree, so it has the period less the difference
of the two clock arrivals. With the leaves at up to 277 ps late at SS, the
pipeline's enable register at 83 ps, 27 ps of uncertainty and about 135 ps of
clock-to-output and setup, about 520 ps remain for that logic. The
pipeline's enable logic takes about 390 ps (run r22).

RAM clock gates
---------------

Every RAM has a clock gate of its own, a ``gme_clock_gate`` named
``u_ram_gate`` inside its wrapper (``gme_field_ram``, ``gme_weight_ram``). The
gate's enable is the RAM's chip enable (the wrapper's ce, which drives the
macro's ce_in), so a RAM receives a rising edge of clk_core exactly at the
edges that access it, and no other. Its test enable is test_mode or scan_en,
as at the root gates. The nine gates are given in the following table.

=============  ==============================  =============================================
Gate           RAM                             Enable (ce_in)
=============  ==============================  =============================================
field bank b   ``u_field_buf.g_bank[b]``,      the writer writes bank b (input register
               b = 0 to 7                      valid, writer's half equal to b[2], beat index
                                               bits 12:11 equal to b[1:0]), or the read
                                               address generator issues a read of bank b
                                               (fitting half equal to b[2], read index bits
                                               12:11 equal to b[1:0])
weight         ``u_weight_ram``                the weight map writes a word (map_we), or the
                                               result stream reads one (res_ram_ce)
=============  ==============================  =============================================

The gate cell latches its enable while clk_core is low. An enable that rises
in cycle n, ahead of the edge that ends cycle n, passes that edge, and an
enable that is low in cycle n stops it. For each RAM the enable therefore
rises in the cycle of the first access of a run of accesses, before the edge
that performs it, and falls in the cycle after the last access, so the gate is
closed in every cycle without an access. A field write of 8,160 beats opens
each of the four banks of its half for 2,048 edges (2,016 for the last bank of
the half, bank 3 or 7), one edge per accepted beat. A pass opens each bank of
the fitting half for its 2,048 (or 2,016) reads, one edge every K = 3 cycles at
8 lanes. The weight
RAM passes 255 edges for the map writes of a final pass and 1,020 for a result
frame with MAP_VALID = 1, one read for each of its map beats.

The enables are the chip enables themselves, so the gates move no access and
add no cycle. The fit latency (section 5.2) and the field read to accumulator
latency (section 3.1) do not depend on them. At an edge without an access an
ungated RAM would only leave its read data undefined. With the gate the read
data hold the last word read until the next access. The design reads a RAM's
data only in the cycle after the read edge, so the held word is never used.

The cases in which the gates interact with the rest of the design are given in
the following table.

========================================  ===========================================================
Case                                      Behaviour of the RAM gates
========================================  ===========================================================
first write after idle                    A beat taken into the input register at one edge is
                                          written at the next. The register's valid bit raises the
                                          bank's enable in the cycle between, and the gate passes
                                          the writing edge.
half switch                               The writer and the reader select banks by their own half,
                                          and the half states never give both the same half, so
                                          every bank's gate follows its own accesses and no gate
                                          acts on the switch.
field during a fit                        A bank of the filling half and a bank of the fitting half
                                          are open in the same cycles where a write and a read meet.
                                          Each gate stays closed between its own accesses.
last weight read and a new fit            The reads of the result stream open the weight gate one
                                          edge per map beat. The next fit's final pass reads its
                                          first vector only after that frame has left (section 5.1),
                                          so its writes never share a cycle with a read, and the
                                          gate opens for each.
core reset in mid-access                  The enable falls once the registers that drive it are
                                          reset: the writer's input register at edge 3 of the
                                          reset sequence, the read issue, weight map and result
                                          stream registers at edge 4, which the root gates pass
                                          because the reset holds them open (section Resets). An
                                          access in those cycles is made, because its enable opens
                                          the gate. After the reset the RAM gates stay closed until
                                          the first access.
clk_cfg reset                             No RAM is read or written from clk_cfg, so the gates are
                                          not affected. The core samples the committed set only at
                                          a fit start, so a fit and its frame in progress go on.
test mode and scan shift                  The gate's test enable is test_mode or scan_en, so every
                                          RAM receives every clk_core edge, and ce_in alone decides
                                          whether the edge accesses the RAM.
========================================  ===========================================================

The enable is due at the gate's latch, which closes at the rising edge of the
gate's clock pin. That edge comes the gate's delay ahead of the edge at the
RAM's clock pin, and the gate's setup time (up to 69 ps for ICGx8DC at SS) is
longer than the RAM's 50 ps, so ce_in must reach the gate earlier than the
RAM by the gate's delay and the difference of the two setup times, about
45 ps at SS.

Clock tree
----------

The clock trees are built after the register copies and before global
routing. Their structure follows from the sinks of each clock, and each class
of hold check is met by that structure where it can be, so that hold repair
pads only what the structure leaves. The classes and their causes were
measured on the release 1.1 layout (run r21).

The clk_core tree has five parts, listed in the following table with the
cells of the release 1.2 layout (run r23) and the launch levels of release
1.3.

==================  ============================================  ==================================
Part                Cells                                         Placement
==================  ============================================  ==================================
root                a BUFx12f SLVT buffer on the clock pin        beside the pin on the south edge
root gates          ICGx5 SLVT to start with, sized by the tree   on the trunk nets, two or three
                    builder (ICGx5 to ICGx8DC SLVT)               levels below the root
register tree       BUFx4, BUFx8 and BUFx12f SLVT buffers, leaf   built by the tree builder, at most
                    clusters of up to 64 sinks, buffers at most   55 ps of slew at the registers and
                    100 um apart                                  a skew goal of 42 ps
RAM branch          a BUFx12f SLVT buffer on the clock pin        a tree of its own from the clock
                    beside the root, BUFx8 and BUFx12f SLVT       pin to the nine gates, each gate
                    buffers, the nine RAM gates (ICGx8DC SLVT)    beside its RAM's clock pin
launch levels       a BUFx4 SLVT buffer above the leaves, or the  at the centroid of the pins that
                    clock pins, of the registers that launch      it drives
                    into a RAM pin short of hold, up to four
                    steps
==================  ============================================  ==================================

The enable register of each root gate is clocked from the gate's own clock
net through one buffer and stands beside the gate. The writer's gate clocks
only 16 registers, so the tree builder hangs it at a deep level, and its
enable register, which samples vec_tvalid and is therefore a port register,
arrives within the 44.45 ps that port registers may stray from the mean
(5% of the period), 2.8 ps early at SS (run r23). The other three enable
registers are clocked 86 to 131 ps ahead of the registers' mean at SS, the
pipeline's earliest (run r23). The RAM gates are taken off the register tree before it is
built. All nine hang on the RAM branch, which starts at the clock pin and not
behind any root gate, because a RAM is accessed while any root gate may be
closed.

The tree cells are SLVT. Once the trees are built, every one of their cells
(root buffers, root and RAM gates, tree and launch level buffers, and the
clk_cfg delay cells) is held from the repairs, the VT recovery and the power
recovery of the later stages, so it keeps the size and the flavour that the
trees were balanced with. In release 1.3 the timing repair of the tree stage
had resized the pipeline's root gate to an LVT cell (ICGx6p67DC LVT, run
r28) after the tree was balanced with its SLVT cell. On
the release 1.1 layout the same tree of LVT buffers reached the registers
44 ps later at SS (run r21). Leaf clusters of 64 sinks, against about 29 with
the builder's own choice, and buffers at most 100 um apart cut the clock
network's power at full load by about 0.5 mW on the estimate of the tree
stage (run r22).

The tree builder keeps about 35 ps of its skew goal back for what
legalization and routing add. With a goal of 25 ps it therefore balanced
every leaf to the latest, and on release 1.3's placement it delayed the early
branches until clk_core's registers lay 282.3 to 291.2 ps from the pin on
its estimate, and the sign-off mean at SS came to 260.8 ps (run r26). The
goal is 42 ps, the figure that the builder names for this tree. With it the
same placement gave 248.4 to 262.3 ps on the estimate, as many levels (nine)
but 246 leaf buffers for 266 and 14,920 um of clock wire for 15,400 um (run
r28). The skew between leaves counts in every setup and hold check, which
sign-off passes with it. A port register may stray 44.45 ps from the mean,
and that bound includes its own 5% derate (11 to 13 ps at SS), so a leaf may lie
at most about 32 ps from the mean. The goal alone does not hold that, and
the sign-off command's port skew check at every corner does.

The insertion delays of release 1.5 are given in the following table, as
mean arrivals at the registers in the functional mode (run r42). The estimate
of the tree stage puts clk_core's mean at SS about 17 to 29 ps above the
sign-off figure (runs r23, r26, r28 and r42, where it was 266.4 ps against
239.3 ps), since it prices clock wires higher than extraction does.

======  ==================  ==================  ==============================
Corner  clk_core            clk_cfg             clk_cfg minus clk_core
======  ==================  ==================  ==============================
SS      239.3 ps            257.4 ps            +18.1 ps
TT      184.1 ps            191.4 ps            +7.3 ps
FF      155.1 ps            154.1 ps            -1.0 ps
======  ==================  ==================  ==============================

clk_cfg has 495 registers and the smaller tree. BUFx2 LVT cells after its
clock pin delay it until its mean arrival at SS is within 9 ps of clk_core's
on the estimate of the tree stage. The delay cells scale with the corner more
than clk_core's longer wires do, so clk_cfg arrives after clk_core at SS and
before it at FF. Paths between the clocks are timed both ways at every
corner with these arrivals. The port budgets of each interface count from its
own clock's mean at each corner, so an integrator must balance the block's
clock pins to these figures and not to those of an earlier release (section
Clocks of the Douz-GME integration notes).

The RAM branch clocks each RAM at the earliest that its length from the south
edge allows. Delay cells at the branch's start would bring the RAMs back to
60 ps (RAM_CLOCK_LEAD) ahead of the registers' mean at SS where the branch
came earlier than that, and on the layouts of releases 1.2 and 1.3 none were
needed. The setup paths into the RAMs pay for the lead and kept 116 ps or
more on the first layout of release 1.2 (run r22).

The hold check at a RAM input pin needs the data path, counted from the
launching register's clock pin, to take at least the RAM's late clock arrival
plus its 50 ps hold time and the 8 ps of uncertainty, less the launching
register's early clock arrival, since the RAM branch and the register tree
share no clock path that would earn reconvergence credit. The field banks'
pins are driven through logic and keep 20 ps or more of hold at FF. The
weight RAM's data, address and enable pins are driven by the weight map's
registers through one inverter, 56 ps or more at FF on the release 1.3
layout. On the release 1.2 layout the weight RAM's clock pin came at 116.6
ps early and 135.5 ps late at FF, and those registers at 137.5 to 141.5 ps
early, so the need was 52.1 to 56.0 ps, every data pin fell under the tree
stage's hold margin, and the 243 data pins took 489 hold buffers (run r25).

From release 1.3 the tree stage plans each RAM against its launching
registers, after the RAM branch is built. Where a RAM input pin has less
than 25 ps of hold slack at the fast corner on the tree stage's estimate
(RAM_LAUNCH_HOLD), its launching registers are delayed by a BUFx4 SLVT
buffer, and the step repeats until no pin is short, up to four times. A leaf
that clocks launching registers alone is delayed whole, by a buffer at its
leaf buffer's input that serves every such leaf on the same tree net. On a
leaf shared with other registers only the launching registers' clock pins
move, under a buffer of their own, so that the others keep their hold. A
port register is never delayed, because it must stay within 5% of the
period of the registers' mean, and the tree stage warns where a pin is still
short after four steps or where no register may move. Hold repair pads what
is left. Each step adds about 15 ps at FF and 25 ps at SS to the registers
that it moves. It also loads the tree net that it hangs from, which moves
the other leaves there by a few ps. The setup paths into the RAM's write
pins and the delayed registers' own hold (their data and scan inputs, where
the launching register is not delayed with them) pay for it.

On release 1.2's netlist and placement (run r25) three steps added eight
buffers, which delayed the launching registers by one to three buffers, and
the tree stage's estimate left every weight RAM pin with 17.3 ps or more. Through the whole flow no hold buffer went to a RAM pin, and the
hold buffers of every stage fell from 709 to 241. On the release 1.3 layout
(run r28) two steps added seven buffers: six pure leaves of the weight map's
registers got one buffer above them, and the launching registers of three
shared leaves one or two buffers of their own. No hold buffer went to a RAM
pin there either. The target lies 15 ps over the global route stage's hold
margin of 10 ps. With a target of 15 ps the first release 1.5 layout (run
r40) left the weight RAM's worst pin at 15.1 ps by the tree stage's estimate,
global route found 178 RAM pins under its margin, and 195 of the weight RAM's
data pins took 205 hold buffers. With 25 ps two steps added nine buffers above
136 clock pins of the weight map's registers, and global route found no RAM
pin under its margin (run r42).

Hold checks fall into six classes, listed in the following table with the
structure that meets each.

==================  ================================================  ==========================================
Class               Cause on the release 1.1 layout (run r21)         Structure from release 1.2
==================  ================================================  ==========================================
RAM inputs          each RAM pin was clocked up to 100 ps at FF       the RAM branch clocks every RAM ahead of
                    after its launching registers by a copy of a      the registers' mean; the launch levels
                    register leaf 50 to 100 um away, against a 50 ps  delay the leaves of registers that still
                    hold time; the weight RAM's 255 data pins took    leave a RAM pin short of hold (release
                    1,992 buffers                                     1.3); what remains is padded
scan inputs         derate on the part of the tree that launch and    chains are ordered by clock leaf after
                    capture flop did not share, 27 to 31 ps at FF,    the tree: each chain keeps its flops and
                    with a nominal skew near 0                        ports, and its flops follow their leaf
                                                                      nets, so a shift path changes leaf only
                                                                      where one leaf's flops end
input ports         the capturing register later than the mean        padded; the budgets are those of the
                    arrival that the budgets count from               specification
output ports        none padded; a launching register earlier than    padded where needed
                    the mean loses hold at the port
register to         paths between branches of different depth         the tree builder's balance
register
clock-gate          the RAM gates' enables, clocked at the gate       timed against the gate's clock pin
enables             ahead of the RAM
==================  ================================================  ==========================================

Four kinds of shift path still change leaf. A chain passes from one root
gate's branch to another's where its flops do, and on the release 1.2 layout
the branches' mean arrivals at FF lie within 2 ps of each other (run r22). The
enable registers of the root gates are clocked 53 to 85 ps ahead of the
registers' mean at FF, and their shift paths are padded. The launch levels
come before the scan order, which follows the leaves, so a chain enters or
leaves a delayed group only where one leaf's flops end. A shift path into the
group meets a capture as many buffers later as the group is deep and is
padded where it falls under the margin. The register copies are scan flops whose
scan input is fed from their original's scan input, and they are in no chain.

Every port budget also carries the derate of the reference register's own
clock path, which gets no reconvergence credit: 5% either way of the mean,
about 15 ps at FF for hold and 23 ps at SS for setup.

Hold repair pads an endpoint only where its slack is under the margin of its
stage, and keeps nothing in hand at endpoints that meet that margin. The
margin is on top of the 8 ps of hold uncertainty (27 ps of setup uncertainty)
that every stage applies as the sign-off timing does. Each margin is the worst
amount by which that stage's estimate was more optimistic than the sign-off
timing, over the endpoints that the stage repairs, on the release 1.1 layout
(run r21) and on the first layout of release 1.2 (run r22), whichever is
larger. The margins are given in the following table.

==============================  ========  ========  ======
Stage and check                 r21       r22       Margin
==============================  ========  ========  ======
hold, tree stage                4.8 ps    (1)       5 ps
hold, global route              7.7 ps    9.2 ps    10 ps
hold, routed repair             6.7 ps    4.2 ps    7 ps
setup, tree and global route    0.0 ps    4.0 ps    4 ps
setup, routed repair            -3.6 ps   0.3 ps    1 ps
==============================  ========  ========  ======

(1) The tree stage of r22 was compared on its saved database, whose endpoints
later stages changed, so only r21's comparison on untouched endpoints counts.

Resets
------

Each domain has an active-low reset pin, rst_core_n and rst_cfg_n. The pin goes
through ``gme_reset_sync``, two flops with no asynchronous reset that sample the
pin as data, so the internal reset both asserts and releases on clock edges and
live logic never sees an unclocked change. The internal reset (rst_core,
rst_cfg, active high) is a synchronous reset of every register of its domain.
It also forces every root gate's enable register to 1, so that the registers
behind a closed gate see their reset. A second synchroniser instance gives the
copy that masks the handshake outputs. The two first flops can take a pin
change one edge apart, so each handshake output is masked while either copy
holds the reset. A port therefore closes on the earlier assertion edge and
opens on the later release edge. At every port the logic acts only on the
port's own handshake, formed from the masked outputs (vec_tvalid and
vec_tready, res_tvalid and res_tready, and the AXI4-Lite valids and readies),
so it never takes a transfer that the port did not make, and no port accepts a
transfer while the logic behind it is in reset. Each first flop feeds one
flop only, because a first flop that fed two could leave them resolving a
change differently. In test_mode the synchroniser's output follows the pin
through a multiplexer, so the tester controls the reset directly. The
synchroniser flops are the only registers without scan.

The sequence that follows the falling edge of a reset pin is given in the
following table, counted in edges of the domain's clock from the first edge at
which the logic's synchroniser samples the pin low. A pin that changes inside a
flop's setup and hold window can move that first edge by one cycle. The masks
can fall one edge before edge 2, where the port's copy takes the pin first, and
rise one edge after the release, where it takes the pin last.

====  =================================================================
Edge  Event
====  =================================================================
1     first synchroniser flop samples the pin low
2     internal reset asserted, handshake outputs masked low
3     every ungated register of the domain is reset, every gate enable
      register is set to 1
4     first gated edge, every register behind a root gate is reset
====  =================================================================

After the pin rises, the internal reset releases on the second edge that samples
it high. The first transfer at each port after the release is given in the
Douz-GME interface specification, section 6 (Resets). The minimum reset length
is 8 cycles of the domain's clock, 7.112 ns for rst_core_n and 14.224 ns for
rst_cfg_n. It is derived from the following items.

=================================================  ======
Item                                               Edges
=================================================  ======
pin change inside the first flop's window          1
two synchroniser flops                             2
gate enable register                               1
gate latch and one gated edge                      1
margin                                             3
total                                              8
=================================================  ======

The effect of each reset on the ports and registers, and of both together, is
specified in the Douz-GME interface specification.

Crossings
---------

Every crossing between the domains is timed as synchronous. Signals that the
core sends to the register file are of two kinds. Events (fit done, fit
failed, field short, field long) are pulses held for two clk_core cycles, one
full clk_cfg cycle, so that the register file samples each exactly once. The
fit results (model, last cause, fit count) and the live status bits are levels,
held stable by the core from one fit end to the next, and the register file
copies the results on the fit-done event. Signals that the register file sends
to the core are the committed set, which changes only on a COMMIT and is
sampled by the core at a fit start.

Modes
-----

Two modes are signed off. In ``func`` clk_core runs at 0.889 ns and clk_cfg at
1.778 ns with test_mode and scan_en low. In ``shift`` both clocks run at 5.0 ns
(200 MHz) with test_mode and scan_en high.

Power
=====

The block has one supply and no power gating. A fit fills less than a
fiftieth of each frame, so the idle standard-cell power must be at most 15% of
the full-load power. Idle means both clocks running with no fit, no vector
traffic and no result frame. Full load means a fit in progress with the vector
stream writing the other half.

In idle the four root gates are closed, and every RAM holds ce_in low, so its
gate is closed too. What remains is the clock root up to the gates, the
registers on the ungated clocks and the leakage of every cell. The RAMs' views
charge every clock edge the same energy, whether it accesses the RAM or not,
so ungated RAM clocks would cost as much in idle as at full load (28.4 mW for
the nine, an estimate, in release 1.0, run r13). With the gates closed the
RAMs draw only their leakage of 9 x 0.129 mW (1.16 mW, estimate). The clock
branches that feed the nine gates, and the gates' own latches, still run in
idle and count among the standard cells. The requirement is the standard-cell
ratio of at most 15%. The whole block, RAMs included, is bounded as well: at
most 4.0 mW in idle, with no RAM clock edge in the idle window, and at most
24.93 mW at full load, the figure of release 1.1 (run r19). All power figures
are taken at TT, the sign-off command's power corner, where leakage is about a
seventh of that at SS. The ungated registers are the register file on clk_cfg
(491 scan flops and 4 synchroniser flops) and the vector input
register, sequencer, half states and crossing registers on clk_core
(about 450, an estimate), against about 8,600 of the 9,063 clk_core scan flops
behind the gates. SLVT cells, which leak most, are limited to 32% of all
cells, and LVT is unrestricted. The ratio is measured on the final netlist from
the idle and full-load windows of the workload.

Setup repair swaps cells to SLVT, and the global route stage gives back what
the slack allows. An SLVT cell whose every path keeps 100 ps goes to its RVT
twin, and then, while the share is over 28%, the SLVT cells with the most
slack, at least 40 ps, go to their LVT twins. A swapped cell whose paths then
fall under 50 ps (RVT) or 20 ps (LVT) is swapped back. The tree's cells keep
their flavour.

The full-load bound rests on synthesis as much as on the layout. With the RAM
gates in its text, release 1.2's synthesis built its operators anew, and its
layout drew 25.04 mW at full load, 0.11 mW over the bound, although its clock
network drew 0.41 mW less than release 1.1's (run r25). From release 1.3
synthesis builds every operator that is unchanged since release 1.1 as
release 1.1's synthesis built it, from that run's record of its operator
choices. In release 1.5, whose coordinate formats changed the projection's and
the monomials' operators, 76 of its 96 operators follow that record.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.3 times as wide as it is tall, sized for 52%
utilisation (cells and macros over the core) by the synthesized 8-lane netlist
at RTL freeze. The core width is the square root of 1.3 times the core area,
rounded up to whole 0.054 um sites, and the row count was then raised to the
first one that puts the tops of the field RAMs, flush with the north core edge,
on M4 tracks (0.048 um pitch). The core is surrounded by a 2.16 um margin. The
planned figures and those of the frozen netlist are derived in the following
table.

=============================  ======================  ======================
Item                           Plan                    As built (run r03)
=============================  ======================  ======================
standard cells                 50,000, 8,000 um2       63,992, 8,910 um2
eight fakeram7_2048x39         27,096 um2              27,096 um2
one fakeram7_256x256           2,793 um2               2,793 um2
cells and macros               37,889 um2              38,799 um2
core area                      72,863 um2              74,931 um2
core                           308 x 237 um            311.472 x 240.570 um
die                            core and margin         315.792 x 244.890 um
utilisation at the floorplan   51.9%                   51.8%
=============================  ======================  ======================

The outline was frozen with the RTL at 5,768 sites by 891 rows (311.472 x
240.570 um of core, a die of 315.792 x 244.890 um or 77,334 um2), which the
flow's settings give as numbers. A later netlist keeps this outline, so the
macro row and the pins stay where they are, and the floorplan stops with an
error when the netlist fills more than 52% of the core. The sign-off limits
hold the die to at most 77,400 um2.

Each field RAM is 20.33 x 166.6 um and the weight RAM 33.25 x 84.0 um. After
the clock tree, the register copies and timing repair, the layout of release
1.0 (run r13) holds 40,835 um2 of cells and macros, 54% of the core.

Placement
---------

Logic flows from west to east. The macros and the main groups of cells are
placed as given in the following table.

======================  ============================================================
Object                  Placement
======================  ============================================================
field RAMs              one row flush with the north core edge in four pairs, bank k
                        of half 0 at MY and bank k of half 1 at R0, pins facing a
                        channel of 12.0 um, 0.24 um between pairs

field read registers    in the channels, at the height of the read-data pins (the
                        lowest 68 um of each macro)

weight RAM              flush with the north-east corner, R0, pins facing west,
                        20 um east of the field RAM row

vector input            west end, beside its pins

register file           west end, beside its pins

pipeline                band south of the RAM row, west to east

lanes and solver        east end, south of the weight RAM

result stream           east end, beside its pins on the east edge
======================  ============================================================

The macros are placed by the floorplan script at the positions given in the
following table (lower-left corner in um from the die origin, run r03). The
field RAM row spans x = 49.0 um to 260.5 um (211.4 um).

=======================  ===========  ========  ========
RAM                      Orientation  x         y
=======================  ===========  ========  ========
bank 0, half 0           MY           49.032    76.128
bank 0, half 1           R0           81.378    76.128
bank 1, half 0           MY           101.952   76.128
bank 1, half 1           R0           134.298   76.128
bank 2, half 0           MY           154.872   76.128
bank 2, half 1           R0           187.218   76.128
bank 3, half 0           MY           207.792   76.128
bank 3, half 1           R0           240.138   76.128
weight RAM               R0           280.368   158.688
=======================  ===========  ========  ========

The RAMs are 166.6 um tall and their read data leaves from the lowest 68 um, so
the field read registers stand in the channels beside those pins. The read
stage has the period less the RAM's 218 ps clock-to-output with 10% derate
(240 ps), 27 ps of uncertainty and about 70 ps of setup and skew, which leaves
about 0.55 ns for the bank select and the wire to the read register. This
figure rests on the RAM's typical-only view and is an estimate.

Pins
----

Each interface has its own edge, and the pins are placed as given in the
following table. Signals use M2 to M7.

======  =====  =====  ==================================================  ==============================
Edge    Pins   Layer  Interfaces                                          Region (run r03)
======  =====  =====  ==================================================  ==============================
west    174    M4     vector stream (67)                                  upper 45% of the core height
west           M4     AXI4-Lite and interrupt (107)                       lower 55% of the core height
east    67     M4     result stream                                       south of the weight RAM
south   38     M5     clocks (2), resets (2), test_mode, scan (33)        whole core width
======  =====  =====  ==================================================  ==============================

In run r03 the vector stream pins lie between y = 134.5 and 239.7 um, the
AXI4-Lite pins between y = 5.1 and 134.2 um, and the result stream pins between
y = 121.4 and 155.7 um.

The pins are frozen with the outline. flow/pins.tcl, which
scripts/layout/frozen_pins.py writes from the final layout of release 1.1,
holds the layer and shape of every signal pin. The floorplan places exactly
those pins and stops with an error on a port that has none. The scan ports
therefore stay where they are when the chains are stitched again.

Power grid
----------

M8 and M9 carry only the power mesh, and the supply pins of the block are on
M9. The grid is built from the straps in the following table.

=====  ===========  ========  =================================================
Layer  Width        Pitch     Use
=====  ===========  ========  =================================================
M1     0.018 um     row       cell rails
M2     0.018 um     row       rails over M1
M5     0.12 um      5.4 um    core straps, and straps over each RAM that pick up
                              the RAM's M4 supply bars
M6     0.288 um     5.4 um    core straps
M7     0.544 um     10.8 um   straps to the upper mesh
M8     1.6 um       25 um     horizontal mesh, VDD and VSS 12.5 um apart
M9     1.6 um       25 um     vertical mesh and supply pins, VDD and VSS 12.5 um
                              apart
=====  ===========  ========  =================================================

The pitch is per rail. The SoC feeds the block through bumps at a pitch of
50 um per rail, modelled as feed points on M9. A rail's bumps stand where
every second M9 strap of the rail crosses every second M8 strap of the same
rail, so every bump lands on the mesh's via stack and the next bump is 50 um
away along both straps. Of the two possible phases in each direction, the one
whose outermost bumps lie nearest the core edges is used. This gives 30 VDD
and 35 VSS bumps on the outline of run r03. The static
IR drop must be at most 3% of the supply on each rail (21 mV at the 0.70 V of
the typical corner at which it is analysed), at the workload's power with 5 mW
added for each field RAM and 8 mW for the weight RAM (48 mW for the nine).

Spare cells
-----------

The block holds a reserve of spare cells, so that a logic change found after
the base layers are fixed can be made in the metal layers alone. The reserve
is sized for a change of some tens of gates and a few registers anywhere in
the logic. Spare cells are not part of the function, so every size figure of
the design gives them apart, and the SLVT share is counted without them. The
synthesized netlist has none.

The spares stand in clusters. Each cluster holds the cells in the following
table, all LVT, with the total area of each row.

=============  =====  ==========  ================================================
Cell           Count  Area (um2)  Use in a change
=============  =====  ==========  ================================================
SDFHx1         2      0.729       register, with scan
INVx2          4      0.233       inversion, hold delay in pairs
INVx4          1      0.087       inversion with drive
NAND2x1        3      0.262       AND and OR functions, muxing with the others
NAND2x2        1      0.146       the same, driving a long leg
NOR2x1         3      0.262       AND and OR functions, a reset term on D
NOR2x2         1      0.146       the same, driving a long leg
AOI21x1        2      0.233       and-or terms, a mux with an inverter
OAI21x1        2      0.233       or-and terms
AOI22x1        1      0.146       a two-input mux with an inverter
OAI22x1        1      0.146       or-and terms of four inputs
XOR2x2         2      0.321       compare, parity, a sum bit
XNOR2x2        1      0.160       compare
MAJx2          1      0.131       a carry bit, with the two XOR2x2 a full adder
BUFx4          2      0.204       drive across the cluster pitch, hold delay
TIELOx1        2      0.087       tie the cluster's spare inputs low
TIEHIx1        1      0.044       a constant 1 for the change
=============  =====  ==========  ================================================

A cluster holds 25 logic gates and two flops in 3.57 um2. Each TIELOx1 ties
at most 32 inputs (60 in a cluster). A change of 30 gates and two registers
takes the nearest cluster, which is within 30 um of any point, and the rest
from the next, which lies within about 52 um.

The clusters stand on a checkerboard lattice of 26 um pitch over the core
(311.5 x 240.6 um), so that every point lies within 26 um (Manhattan) of a
lattice point. A lattice point on a macro moves to the nearest row, and a
point of the rows left farther than 26 um from every cluster gets a cluster
of its own. Legalization moves the cells by up to about 1 um, and the 4 um
between the lattice's 26 um and the 30 um limit cover it. Release 1.5 (run
r42) holds 74 clusters, 71 of them on the lattice, with 2,220 cells and
264.3 um2, 2.56% of the standard-cell area without the spares, and its
farthest row site lies 26.7 um from a free spare flop.

The 30 um limit sets what a change can reach. At SS, with the flow's wire
estimate (32.3 ohm and 0.173 fF per um), a 30 um leg adds 5.2 fF and 2.5 ps
of wire delay. A NAND2x1 LVT output slows by 3.4 to 5.1 ps per fF, so a leg
costs 18 to 27 ps at its driver, and its output slew grows from about 20 ps
to 54 to 87 ps, which slows the next gate by about 10 to 15 ps. A spare gate
inserted in a path adds a leg to it, its own delay of 13 to 21 ps and a leg
back, about 70 to 100 ps at 30 um and 110 to 150 ps at 52 um. A change can
therefore be made on
paths with that much setup slack, which excludes the accumulators, the
projections and the other stages that the layout closes within a few tens of
ps. A change there must first find its slack in the same metal change, for
example by moving a load to a BUFx4 of the cluster. Halving the reach would
take four times the clusters, about 10% of the standard-cell area, beyond
the 3% limit.

The spares are LVT. LVT is the flavour of most of the block's faster logic,
and a spare cannot change flavour in metal. At TT the reserve leaks about
2.2 uW in LVT (0.2 uW in RVT, 22 uW in SLVT), and at SS about 21 uW, both
below 0.1% of the block's idle power. The SLVT share is counted over the
functional cells only, so the reserve does not move it.

Every spare input, a flop's clock included, is tied to a TIELOx1 of its cluster,
and every output is left open. No input is tied to a rail directly, because a
change must be able to cut a tie in metal without touching the cell. With all
inputs low, every spare gate's output is constant, and no spare gate
switches. Neither the kit's Liberty nor the constraints limit fanout, and a
tie output has no capacitance limit.

The spare flops' clock pins are tied low like their other inputs, so the
flops are not on the clock tree and draw no clock power. A change connects a
flop's clock pin in metal to the nearest leaf net of the clock that it needs.
The inventory gives, for every spare flop, the nearest leaf net of a
functional register of clk_core and of clk_cfg, its distance and the root
gates behind it. The flop then joins that leaf's branch with one more pin on
the leaf buffer (about 0.5 fF and the wire to it), so it is clocked within a
few ps of the leaf's other sinks, and the change is timed again at both
corners. In the first layout of release 1.4 the spare flops were clocked
from the nearest register's net before the tree was built (run r34). The
tree then reached out to every cluster, the empty rows and the RAM channels
included: clk_core's tree grew from 14,920 to 16,772 um of wire and from 312
to 322 buffers, and the clock network drew 3.706 mW at full load, over its
3.5 mW target (3.226 mW in release 1.3).

SDFHx1 has no reset. A register that needs one takes the domain's
synchronised reset through a NOR2 or AOI21 of the cluster in front of D, as
the functional registers do. The clk_cfg leaves lie at the west end, beside
the register file, so a change in the clk_cfg domain takes a flop of a
cluster there. The own check requires at least four free spare flops within
30 um of a clk_cfg leaf.

The spare flops are not on the scan chains, and the scan checks leave them
out by name. An unused spare has a tied D and tests nothing, so on a chain it
would only lengthen one of the 16 chains and tie the chain order to the
lattice. A change that puts a flop to use cuts the nearest chain link between
two flops of the flop's clock (one QN to SI wire), inserts the flop there and
connects SE to the nearest scan_en buffer, all in metal. The chain then
carries one more inversion, and the chain list and the scan shift check are
updated with it. The new link and every new path are timed for hold at FF in
both modes, and a link short of hold takes a BUFx4 or a pair of INVx2 of the
cluster (about 17 ps and 10 ps at FF).

Every spare and its tie nets are held from repair as they are created, ahead
of detailed placement. Legalization and routing take them in like any other
cell, while no repair, resizing, flavour recovery or power recovery reaches
them, and the tree builder does not see the tied flops. The tree stage holds
the cells of the built clock trees in the same way before its timing repair
(section Clock tree).

The final stage writes an inventory of every spare (reports/spare_inventory.txt
of the layout, handed over as douz_gme_spares.txt): its name, cell, origin and
orientation in um as in the DEF, cluster and net (a tie cell's output), and
for a flop the nearest clk_core and clk_cfg leaf nets with their distances
and gates. A change in the metal layers is planned from this list. The own
check make own_spare_reserve reads the final DEF and the inventory and fails
when the spares' area lies outside 1% to 3% of the standard-cell area
without them (fill, decap and taps aside), a cluster's cells differ from the
table, a spare input (a flop's clock included) is not tied to a tie cell,
the inventory differs from the DEF, fewer than four free spare flops lie
within 30 um of a clk_cfg leaf, or a row site lies more than 30 um
(Manhattan, from the site's centre to the flop's) from the nearest free
spare flop. A free flop drives nothing and has every input tied.

Port timing
===========

The external delays of each interface are the specification's requirements and
are given in the following table, with the part of the period that is left
inside the block after uncertainty. Every port has its register beside the pin,
and a handshake output passes only its reset mask after that register.

===========  ========  ========  ==============  ================
Interface    Clock     Period    Delay in, out   Left in block
===========  ========  ========  ==============  ================
``vec_``     clk_core  889 ps    356 ps          506 ps
``res_``     clk_core  889 ps    444 ps          418 ps
``cfg_``     clk_cfg   1,778 ps  800 ps          951 ps
===========  ========  ========  ==============  ================

The minimum external delay is 0 in every case, so every port path must meet
hold with the 8 ps hold uncertainty. The delays count from the mean clock
arrival at the port registers. Every input is driven by a BUFx4_ASAP7_75t_L,
and every output drives 4 fF. In the layout every switching port meets a buffer
of its own, and the net between a port and its buffer is held from the
repairs, which would otherwise remove the buffer. The ports without a budget from the
specification's requirements are constrained as given in the following table.

=====================  ==========================  ==========================  ============
Port                   func                        shift                       Hold check
=====================  ==========================  ==========================  ============
scan_in, scan_out      300 ps to clk_core          300 ps to clk_core          yes
rst_core_n             max delay 889 ps            max delay 2,500 ps          removed
rst_cfg_n              max delay 1,778 ps          max delay 2,500 ps          removed
test_mode, scan_en     held at 0                   held at 1                   none
=====================  ==========================  ==========================  ============

The reset pins are sampled as data by the synchronisers in the functional mode
and reach every register directly in test mode. They change with no relation
to the clocks, so only the length of their wire is bounded and the hold check
is removed. The scan chains are timed against clk_core, which also covers the
clk_cfg chain because clk_cfg rises with a clk_core edge in both modes.

Test
====

The design is full scan with 16 chains, stitched by location after global
placement. Chains do not cross clock domains. Chain 0 holds the clk_cfg flops
and chains 1 to 15 the clk_core flops, gated clocks included, with lengths
balanced within each domain. ASAP7's scan flop has only an inverted output, so
a chain inverts at each flop. The chain lengths are given in the following
table.

=====================  ========  ===============  ===============
Chains                 Clock     8 lanes (r03)    12 lanes (r02)
=====================  ========  ===============  ===============
0                      clk_cfg   491              491
1 to 15                clk_core  604 to 605       613 to 614
=====================  ========  ===============  ===============

The eight reset synchroniser flops, two in each ``gme_reset_sync`` and two
instances per domain (one for the logic and one beside the ports), are the only
unscanned registers. scan_en reaches the scan flops through a buffer tree that
the layout builds. The scan ports stand in the RTL with scan_out tied low until
stitching. Every root and RAM clock gate is open while test_mode or scan_en is
high, so every scan flop and every RAM is clocked at every shift edge.

Sign-off
========

The block signs off at the slow corner (SS, 0.63 V, 100 C) for setup and at
the slow and fast corners for hold, in both modes, with 5% on-chip variation
(10% on the RAMs, which have only a typical view). The sign-off command also
checks the testbench on the RTL and the netlists, coverage, mutants,
equivalence, clock-domain crossings, electrical rules, placement, routing, DRC
and LVS. The targets are listed in the following table with the check that
measures each.

====================================  ========================  ======================
Target                                Limit                     Measured by
====================================  ========================  ======================
clk_core and clk_cfg periods in func  0.889 ns, 1.778 ns        sign-off timing
clock uncertainty                     27 ps setup, 8 ps hold    sign-off timing
port budgets                          section 10                sign-off timing
static IR drop per rail               3%                        sign-off power grid
fit latency, six passes               168,729 cycles            workload figure
field read to accumulator             40 cycles                 project script
stage balance, p00 to accumulators    130 ps                    project script
parameter clones                      listed with slack         project script
idle over full-load power             15%                       project script
block power in idle, TT               4.0 mW, no RAM edge       project script
block power at full load, TT          24.93 mW                  project script
RAM clocks in test mode               every clk_core edge       gate bench
SLVT share of cells                   32%                       project script
utilisation, pins, macros, chains     sections 9 and 11         layout checker
scan shift through every chain        16 chains                 project simulation
RAM clocks in scan shift              every shift edge          project simulation
RAM, gate and register clocks,        every edge                project simulation
test_mode or scan_en alone
control outputs after reset           never unknown             four-state simulation
hold buffers, every repair stage      400, 100 on the weight    project clock report
                                      RAM's pins (release 1.3)
mean clk_core insertion at SS         260 ps (release 1.2)      sign-off timing
clock network power at full load, TT  3.5 mW (release 1.2)      hand-off power report
standard-cell area                    10,415 um2, release       sign-off figures
                                      1.2's (release 1.3)       less the spares
spare cells' area share               1% to 3% (release 1.4)    project script
row site to a free spare flop         30 um (release 1.4)       project script
layout timer against sign-off, 100    10 ps (release 1.4)       project script
worst setup endpoints at SS
====================================  ========================  ======================
