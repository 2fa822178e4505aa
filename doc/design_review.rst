..
   ===========================================================================
   design_review.rst: review findings on the Douz-GME plan
   ===========================================================================

===========================
Douz-GME design review
===========================

.. sectnum::
   :suffix: .

Review of the plan
==================

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. The outline and utilisation, the macro row, the
pin counts per edge, the field read stage, the port budgets, the clock-gate
enable path, the cycle budget of a fit, the headroom of the 48-bit sums and the
pipeline depth were found sound. They are derived in the Douz-GME specification.
The faults that were shown with a failing case are listed in the following
table. Every one was fixed in the plan before design work started. The covering
runs are named after the testbench's ``+test`` plusarg, or after the run table.

===  ==============================  ========  ==============================  ========================
#    Failing case                    Severity  Fix                             Covered by
===  ==============================  ========  ==============================  ========================
R1   A core reset in idle after      high      While the internal reset is     resets: core reset in
     3,000 beats of a field. The               asserted every root gate is     idle after a partial
     writer's clock gate is closed,            forced open. The minimum reset  field, resets from a
     so its beat counter keeps                 length covers the               random start
     3,000 and the next field is               synchroniser, the enable
     stored 3,000 places off. From             register, the gate and one
     a random start, res_tvalid can            gated edge.
     leave reset high.

R2   A core reset at beat 3,000, or  high      A field ends on vec_tlast. An   framing: vec_tlast
     one beat lost upstream.                   early or missing vec_tlast      early, late and missing,
     Framing by count never                    drops the field with a status   reset mid-field, each
     recovers, and every later                 bit, and beats are discarded    followed by a good field
     field mixes two frames.                   up to the next vec_tlast.

R3   Fields back to back at one      high      A half is freed only after the  framing: three fields
     beat per cycle. A third field             final pass has read its last    back to back with no
     is written into the half that             vector, at an early stop or     gaps
     the first fit still reads in              when its field is dropped.
     its later passes.                         vec_tready is low while no
                                               half is free.

R4   The kit's SRAM models OR each   high      The project's own model of      workload: three fields
     write into the old word. A                each macro overwrites on a      and two frames, so that
     half or the weight RAM written            write and is used in every RTL  each half and the weight
     a second time reads back the              and netlist simulation.         RAM are written twice
     OR of two fields.

R5   vec_tready is high in idle and  high      The handshake and the input     framing: beats with
     beat 0 completes one edge                 register run on the ungated     random gaps long enough
     before the writer's gated                 clock, and the writer's gate    for every gate to close
     clock starts, so the beat is              is enabled by the input
     lost.                                     register's valid bit.

R6   Every block rejected (a dark    medium    The solver checks the inlier    solver_cfg: a field with
     frame, or all intra or skip).             count and every pivot against   every block rejected and
     The sums are zero, a division             their floors before it          one with three inliers
     by a zero pivot gives all                 divides. A failing fit stops
     ones, and the parameters                  and sends the model that
     saturate.                                 entered the failing pass, with
                                               its status in the header,
                                               STATUS and the interrupt.

R7   Register writes straddle the    medium    Shadow registers take effect    solver_cfg: COMMIT in
     last vector of a field, and               as one set through COMMIT. A    the cycle of the fit
     the fit samples half old, half            zero threshold or a pass count  start and one cycle
     new thresholds.                           outside 1 to 6 is refused.      either side, a refused
                                                                               COMMIT

R8   rst_core_n falls with a beat    medium    Every handshake output is       resets: each reset in
     on the vector stream. The                 masked by a register copy of    mid-transfer on each
     encoder counts the beat as                its domain's internal reset,    port, and an access in
     accepted at the next edge, at             placed beside the port          the first cycle after
     which the block resets and                registers.                      release
     loses it.

R9   Ten lanes at K = 3 give 30      medium    LANES takes only 8 or 12,       first synthesis at both
     slots for 23 sums and the pass            whichever comes nearer 50,000   lane counts, in the run
     time of 8 lanes, so the extra             placed cells.                   table
     multipliers do no work.
===  ==============================  ========  ==============================  ========================

Second review of the plan
=========================

A second review of the plan worked six further cases through it. Each held for
the plan, and each is settled in the design as given in the following table.

===  ==============================  ========  ==============================  ========================
#    Failing case                    Severity  Design                          Covered by
===  ==============================  ========  ==============================  ========================
S1   Firmware commits a valid set    high      An accepted COMMIT copies the   solver_cfg: writes after
     and starts writing the next               shadow set to the committed     an accepted COMMIT, a
     one before the fit starts. The            set on one clk_cfg edge, and a  refused COMMIT while an
     fit copies the shadow                     fit samples only the committed  accepted one waits
     registers as they stand, a mix            set.
     of two sets that may hold a
     zero threshold.

S2   A fit stops early in pass 1     high      The half is also freed when     solver_cfg: three early
     and its half is never freed.              the fit stops early.            stops in a row, each
     After a second such fit both                                              followed by a good field
     halves are taken, no fit runs
     and vec_tready stays low.

S3   A fit stops in pass 2 of 6 and  high      Every frame waits until the     solver_cfg and
     its frame carries the previous            previous frame's last beat is   backpressure: an early
     fit's weight map. Held by                 accepted. A fit that stops      stop while the previous
     res_tready, the previous frame            before its final pass sends an  frame is held
     is still leaving when the new             all-zero map with MAP_VALID =
     frame is ready.                           0.

S4   rst_cfg_n falls just before a   medium    The reset pin is synchronised   resets: resets in each
     clk_cfg edge. The asynchronous            on assertion and on release by  cycle of a crossing
     assertion reaches the                     two flops, which drive the      transfer, handshake
     configuration registers at                logic, the port masks and the   outputs checked to
     different times, and a fit                gate enables. The minimum       change only at clock
     starting on the next clk_core             reset length is 8 cycles.       edges
     edge samples a mixture. The
     port masks change mid-cycle.

S5   After rst_core_n alone the      medium    The committed set stays in the  resets: a fit after each
     registers read the committed              clk_cfg domain with valid       reset alone, compared
     values while the core runs                defaults and is sampled at      with the model
     with its reset values, and                every fit start. A core reset
     after rst_cfg_n alone the                 keeps it and a configuration
     reverse.                                  reset restores the defaults.

S6   The model of pass 1 is not      medium    Pass 1 of every fit starts      workload: every frame
     defined. From the identity a              from the identity model. The    compared with the model,
     large pan fails, and from the             first threshold must cover the  which starts each fit
     previous model a stopped pan              largest global motion           from the identity
     fails on every later field.               expected.
===  ==============================  ========  ==============================  ========================
