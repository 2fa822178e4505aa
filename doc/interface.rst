..
   ===========================================================================
   interface.rst: Douz-GME ports, frames, registers and resets
   ===========================================================================

==================================
Douz-GME interface specification
==================================

.. sectnum::
   :suffix: .

Ports
=====

Douz-GME receives block motion vectors on an AXI4-Stream slave, sends one
result frame per fit on an AXI4-Stream master, and is configured through an
AXI4-Lite slave with an interrupt. The streams run on clk_core and the
configuration interface on clk_cfg. The ports are listed in the following
table. A port with a clock is sampled and driven on the rising edge of that
clock.

============  ====  =====  =========  ======  ========================================
Port          Dir   Bits   Clock      Edge    Function
============  ====  =====  =========  ======  ========================================
clk_core      in    1                 south   core clock, 0.889 ns
clk_cfg       in    1                 south   configuration clock, 1.778 ns
rst_core_n    in    1      none       south   core domain reset, active low
rst_cfg_n     in    1      none       south   configuration domain reset, active low
test_mode     in    1      static     south   test mode, low in func
scan_en       in    1                 south   scan shift enable, low in func
scan_in       in    16                south   scan chain inputs
scan_out      out   16                south   scan chain outputs
vec_tvalid    in    1      clk_core   west    vector beat valid
vec_tready    out   1      clk_core   west    vector beat ready
vec_tdata     in    64     clk_core   west    vector beat (section 2.1)
vec_tlast     in    1      clk_core   west    last beat of a field
res_tvalid    out   1      clk_core   east    result beat valid
res_tready    in    1      clk_core   east    result beat ready
res_tdata     out   64     clk_core   east    result beat (section 3.1)
res_tlast     out   1      clk_core   east    last beat of a frame
cfg_awvalid   in    1      clk_cfg    west    write address valid
cfg_awready   out   1      clk_cfg    west    write address ready
cfg_awaddr    in    12     clk_cfg    west    write byte address
cfg_wvalid    in    1      clk_cfg    west    write data valid
cfg_wready    out   1      clk_cfg    west    write data ready
cfg_wdata     in    32     clk_cfg    west    write data
cfg_wstrb     in    4      clk_cfg    west    write byte strobes
cfg_bvalid    out   1      clk_cfg    west    write response valid
cfg_bready    in    1      clk_cfg    west    write response ready
cfg_bresp     out   2      clk_cfg    west    write response
cfg_arvalid   in    1      clk_cfg    west    read address valid
cfg_arready   out   1      clk_cfg    west    read address ready
cfg_araddr    in    12     clk_cfg    west    read byte address
cfg_rvalid    out   1      clk_cfg    west    read data valid
cfg_rready    in    1      clk_cfg    west    read data ready
cfg_rdata     out   32     clk_cfg    west    read data
cfg_rresp     out   2      clk_cfg    west    read response
cfg_irq       out   1      clk_cfg    west    interrupt, active high, level
============  ====  =====  =========  ======  ========================================

clk_cfg has twice the period of clk_core and rises with every second rising
edge of clk_core. The two clocks are phase aligned. In the functional mode
test_mode and scan_en are low. The top parameter ``LANES`` (8 or 12, default
8) sets the issue interval K of the vector pipeline (3 at 8 lanes, 2 at 12) and
changes only the timing of a fit, never its results. The block is built at 8
lanes.

Both streams follow AXI4-Stream. Once res_tvalid is asserted it stays asserted,
with res_tdata and res_tlast unchanged, until the beat is accepted. The only
exception is a core reset (section 6). The data outputs of every interface are
not specified while their valid output is low.

Vector stream
=============

Beat
----

Each beat carries the vector of one block, with the fields given in the
following table.

======  ========  ============================================================
Bits    Field     Meaning
======  ========  ============================================================
15:0    mv_x      horizontal motion, signed, quarter pel
31:16   mv_y      vertical motion, signed, quarter pel
39:32   texture   texture measure, unsigned
41:40   type      0 inter, 1 intra, 2 skip, 3 reserved (rejected like intra)
63:42             ignored
======  ========  ============================================================

Fields and framing
------------------

A field is 8,160 beats in raster order of the 120 x 68 block grid, so beat n
(0 to 8,159) is the block in column n mod 120 and row n div 120. vec_tlast marks
the last beat, and framing follows it alone.

- A field whose vec_tlast comes with beat 8,159 is complete and will be fitted.
- A field whose vec_tlast comes on an earlier beat is dropped and STATUS.FIELD_SHORT
  is set.
- A field whose beat 8,159 comes without vec_tlast is dropped and STATUS.FIELD_LONG
  is set. Every following beat is accepted and discarded, up to and including the
  next beat with vec_tlast, and the beat after it starts a new field.

A dropped field frees its half at once. Framing therefore recovers by itself
after a lost beat or a reset of either side.

Each beat is stored in the field buffer as one 39-bit word, with the motion
saturated as given in the following table. The stored word fixes what the fit
sees.

======  ========  ==================================================
Bits    Field     Content
======  ========  ==================================================
14:0    mvx       mv_x saturated to -16,384 to 16,383
28:15   mvy       mv_y saturated to -8,192 to 8,191
36:29   texture   texture
38:37   type      type
======  ========  ==================================================

Acceptance
----------

The field buffer has two halves. A half is free when it is neither being
written, nor holding a complete field that waits for its fit, nor being fitted.
Outside reset, vec_tready is high while a field is being written or discarded,
and otherwise while a half is free for a new field. While the beat that
completes a field waits to be written, the next beat is taken only if the other
half is free, and after the beat that ends a discard, only if a half is free.
After a core reset the writer takes half 0 first. Later it takes the free half,
and if both are free, the one that it did not write last.

Fields are fitted in their order of arrival. The half of a fitted field is freed
before the fit's frame starts, so the stream can carry a new field while a fit
runs, and vec_tready stays low only while both halves are taken. After the final
pass, vec_tready can rise for the freed half after the clk_core edge that comes
1,361 - (1,335 - S) edges before the first edge that samples res_tvalid high for
the fit's frame (1,360 - (1,335 - S) at 12 lanes). S is the count of the final
SOLVE as seen from the sequencer, given in the Douz-GME specification,
section 4.3 (Cycle counts), and 1,335 when it succeeds. After a stop before the
final pass, vec_tready can rise after the edge that follows the stop, which is
four edges before the first edge that samples res_tvalid high for the fit's
frame when that frame does not wait (C13).

Result stream
=============

Frame
-----

Each fit sends one frame of 1,025 beats, with the content given in the
following table. res_tlast is high on beat 1,024 alone. Each parameter is a
24-bit Q3.20 value sign-extended to 32 bits.

======  ======================================  ======================================
Beat    Bits 63:32                              Bits 31:0
======  ======================================  ======================================
0       header                                  header
1       b                                       a
2       d                                       c
3       f                                       e
4       h                                       g
5 + k   map bytes of blocks 8k + 4 to 8k + 7    map bytes of blocks 8k to 8k + 3
======  ======================================  ======================================

The header fields are given in the following table. All other bits are 0.

======  ==========  ==================================================================
Bits    Field       Content
======  ==========  ==================================================================
15:0    sequence    fit sequence number, 0 for the first fit after a core reset, wraps
18:16   passes      passes run, 1 to 6, a failing pass included
19                  0
21:20   status      0 success, 1 too few inliers, 2 pivot below floor
23:22               0
24      MAP_VALID   1 if the map holds the fit's weights, 0 for an all-zero map
31:25               0
44:32   inliers     inlier count of the last pass that ran, 0 to 8,160
63:45               0
======  ==========  ==================================================================

Beat 5 + k holds the map bytes of blocks 8k to 8k + 7, block 8k + j in bits
8j + 7 to 8j, for k = 0 to 1,019. A map byte is the block's weight in the fit's
final pass, rounded to 8 bits, and 0 for a rejected block.

Content and order
-----------------

The parameters are the model that the fit produced, in coordinates normalised to
the frame centre by 2,048 pixels. The point (px, py) of the 3840 x 2160 frame,
in pixels from its top-left corner, lies at x = (px - 1920) / 2048 and
y = (py - 1080) / 2048, so block (col, row) is centred at px = 32 col + 16 and
py = 32 row + 16. The model maps (x, y) to ((a x + b y + c) / D,
(d x + e y + f) / D) with D = g x + h y + 1 (the Douz-GME specification, section
Per-vector computation). A fit that stops at the inlier or pivot check sends the
model that entered its failing pass and the status of the stop. If it stopped
before its final pass, the map is all zero with MAP_VALID = 0. If it stopped in
the solve of its final pass, the map holds that pass's weights with
MAP_VALID = 1. Frames leave in the order of their fits, and a frame starts only
after the previous frame's last beat has been accepted.

Fits
====

A fit samples the committed set (section 5.4) at its start and runs PASSES
passes. A fit starts on the second clk_core edge after the edge that accepts its
field's last beat, when no fit is running. Otherwise it starts when the running
fit has finished, three clk_core edges before the first edge that samples
res_tvalid high for that fit's frame. Pass 1 starts from the identity model
(a = e = 1, all others 0), and each later pass starts from the model that the
previous pass solved. Pass p uses the threshold THRESH[p-1]. A residual
threshold of t pixels is THR = 4 t^2. The first threshold must cover the
largest global motion expected, because a block whose residual against the
identity reaches it gets no weight in pass 1.

A pass stops the fit early when it counts fewer than 4 inliers (status 1) or
when the solver meets a pivot below its floor (status 2). The arithmetic, the
floors and the solver are specified bit for bit in the Douz-GME specification,
section 2 (Arithmetic) and section 4 (Solver).

A six-pass fit finishes within 168,729 clk_core cycles (150 us), counted from
the acceptance of its field's last beat to the acceptance of its frame's last
beat, when the previous fit has finished and res_tready is held high. At 8 lanes
a pass takes L = 25,858 cycles and a six-pass fit 156,182 cycles (L = 17,698 and
107,222 at 12 lanes). The number of cycles of each pass and solve does not
depend on the data.

Registers
=========

AXI4-Lite transfers
-------------------

The slave has a 12-bit byte address and 32-bit data, and serves one write and
one read at a time. cfg_awready and cfg_wready come from one register and are
asserted together for one cycle, in the cycle after an edge that samples
cfg_awvalid and cfg_wvalid both high while no write response is pending. The
register is written on the edge at which both handshakes complete, and
cfg_bvalid is asserted on that same edge and stays high until cfg_bready takes
it. A write therefore takes at least 3 clk_cfg cycles from the valids to the
response. Reads work alike. cfg_arready is asserted for one cycle, in the cycle
after an edge that samples cfg_arvalid high while no read response is pending.
The data is the register's value before the accepting edge, and cfg_rvalid is
asserted on that edge and stays high until cfg_rready takes it. A response
counts as pending up to and including the edge at which cfg_bready (cfg_rready)
takes it. An address whose bits 1:0 are not 0 is unmapped. The effect and
response of each access are given in the following table (OKAY is 2'b00, SLVERR
is 2'b10).

=======  ==================  ==============================================  ========
Access   Target              Effect                                          Response
=======  ==================  ==============================================  ========
write    RW register         bytes with their strobe set are written         OKAY

write    CTRL                bit 0 set with cfg_wstrb[0] set requests a      OKAY
                             COMMIT

write    STATUS              with cfg_wstrb[0] set, each sticky bit written  OKAY
                             with 1 is cleared

write    other RO register   ignored                                         OKAY

write    unmapped address    ignored                                         SLVERR

read     mapped register     value, unused bits 0, CTRL reads 0              OKAY

read     unmapped address    data 0                                          SLVERR
=======  ==================  ==============================================  ========

Register map
------------

The registers are listed in the following table. The shadow set is written by
software and takes effect only through a COMMIT. Bits that a register does not
define read as 0 and are not stored.

========  ============  ==========  ============  ============================================
Address   Name          Access      Reset         Content
========  ============  ==========  ============  ============================================
0x000     ID            RO          0x474D_0100   block identity and version
0x004     CTRL          WO                        bit 0 COMMIT, reads as 0
0x008     STATUS        RO, W1C     0             events and live state (section 5.3)
0x00C     IRQ_ENABLE    RW          0             [4:0] enable of each sticky STATUS bit
0x010     PASSES        RW shadow   4             [2:0] pass count, 1 to 6 valid
0x014     TEX_MIN       RW shadow   16            [7:0] lowest texture accepted
0x020     THRESH[0]     RW shadow   4096          [15:0] threshold THR of pass 1, 0 invalid
0x024     THRESH[1]     RW shadow   2048          [15:0] threshold of pass 2
0x028     THRESH[2]     RW shadow   1024          [15:0] threshold of pass 3
0x02C     THRESH[3]     RW shadow   512           [15:0] threshold of pass 4
0x030     THRESH[4]     RW shadow   256           [15:0] threshold of pass 5
0x034     THRESH[5]     RW shadow   256           [15:0] threshold of pass 6
0x040     LAST_CAUSE    RO          0             outcome of the last fit (section 5.5)
0x044     FIT_COUNT     RO          0             [15:0] fits finished since the core reset
0x050     C_PASSES      RO          4             committed PASSES
0x054     C_TEX_MIN     RO          16            committed TEX_MIN
0x060     C_THRESH[0]   RO          4096          committed THRESH[0]
0x064     C_THRESH[1]   RO          2048          committed THRESH[1]
0x068     C_THRESH[2]   RO          1024          committed THRESH[2]
0x06C     C_THRESH[3]   RO          512           committed THRESH[3]
0x070     C_THRESH[4]   RO          256           committed THRESH[4]
0x074     C_THRESH[5]   RO          256           committed THRESH[5]
0x080     MODEL[0]      RO          0             parameter a of the last fit, sign-extended
0x084     MODEL[1]      RO          0             parameter b
0x088     MODEL[2]      RO          0             parameter c
0x08C     MODEL[3]      RO          0             parameter d
0x090     MODEL[4]      RO          0             parameter e
0x094     MODEL[5]      RO          0             parameter f
0x098     MODEL[6]      RO          0             parameter g
0x09C     MODEL[7]      RO          0             parameter h
========  ============  ==========  ============  ============================================

Status
------

STATUS holds the sticky event bits and the live state, given in the following
table. A sticky bit stays set until it is written with 1. A live bit follows the
core and ignores writes.

====  ============  =======  ============================================================
Bit   Name          Kind     Set when
====  ============  =======  ============================================================
0     FIT_DONE      sticky   a fit ends, with or without error, and its frame starts

1     FIT_FAIL      sticky   a fit stops at the inlier or pivot check (cause in
                             LAST_CAUSE)

2     FIELD_SHORT   sticky   vec_tlast comes before beat 8,159 and the field is dropped

3     FIELD_LONG    sticky   beat 8,159 comes without vec_tlast and the field is dropped

4     COMMIT_ERR    sticky   a COMMIT is refused

8     FIT_BUSY      live     a fit is running

9     HALF0_USED    live     half 0 is being written, holds a field waiting for its fit,
                             or is being fitted

10    HALF1_USED    live     half 1 likewise
====  ============  =======  ============================================================

Each event is recorded once. FIELD_SHORT and FIELD_LONG are set on the first
clk_cfg edge that comes two or more clk_core edges after the edge that accepts
the beat that drops the field. FIT_DONE and FIT_FAIL are set, and MODEL,
LAST_CAUSE and FIT_COUNT are copied, on the last clk_cfg edge before the first
clk_core edge that samples res_tvalid high for the fit's frame. That frame
comes late when res_tready holds the previous frame back (C13).

A read returns the live bits as they stand after the clk_core edge before the
edge that accepts the read. FIT_BUSY is set on the fit's start edge (section 4) and cleared
on the fourth clk_core edge before the first edge that samples res_tvalid high
for the fit's frame. HALFx_USED is set on the edge after the one that accepts a
field's first beat, and never for a field that ends on its first beat. It is
cleared on the edge after the one that accepts the beat that drops a field, or
on the edge after which vec_tready can rise for the freed half (section 2.3).

Shadow and committed sets
-------------------------

The configuration of a fit is PASSES, TEX_MIN and THRESH[0] to THRESH[5]. The
shadow registers hold what software writes. The committed set (C_PASSES,
C_TEX_MIN, C_THRESH) is what the next fit samples at its start. A write of 1 to
CTRL.COMMIT checks the shadow set on the same edge.

- The COMMIT is refused if PASSES is not in 1 to 6, or if THRESH[p] is 0 for any
  p below PASSES. STATUS.COMMIT_ERR is set and the committed set is unchanged.
- Otherwise the whole shadow set is copied to the committed set on that edge.

The shadow registers keep their values in both cases. The committed set is used
by every fit that starts on a clk_core edge after the COMMIT's clk_cfg edge.
Writes made after an accepted COMMIT therefore never reach a fit without a
COMMIT of their own.

Fit results
-----------

MODEL, LAST_CAUSE and FIT_COUNT are copied from the core on the clk_cfg edge
at which STATUS.FIT_DONE is set (section 5.3), so a read that sees FIT_DONE sees
that fit's results. MODEL holds the parameters sent in the fit's frame.
FIT_COUNT counts the fits that have ended since the core reset, modulo 2^16, so
after the fit with sequence number s it reads s + 1. The fields of LAST_CAUSE
are given in the following table.

======  ========  ==================================================
Bits    Field     Content
======  ========  ==================================================
1:0     status    0 success, 1 too few inliers, 2 pivot below floor
4:2     passes    passes run, as in the header
28:16   inliers   inlier count of the last pass that ran
======  ========  ==================================================

Interrupt
---------

cfg_irq is a register that is set when any sticky STATUS bit is 1 together with
its IRQ_ENABLE bit. It follows STATUS and IRQ_ENABLE one clk_cfg cycle later, so
it falls one cycle after the last enabled bit is cleared.

Resets
======

Timing
------

Each reset pin is sampled as data by two flops of its own clock, so the internal
reset asserts and releases on clock edges. The timing and the minimum length of
each reset are given in the following table. Edges are counted from the first
rising edge at which the logic's synchroniser samples the pin at its new level.
A pin that changes within a flop's setup and hold window can move that edge by
one cycle. The copy that masks the ports is sampled by a second synchroniser,
which can take the change one edge apart from the logic's.

==========  ========  ===================  ==============================  ==========================
Reset       Clock     Minimum length       Asserted (masks low)            Released
==========  ========  ===================  ==============================  ==========================
rst_core_n  clk_core  8 cycles, 7.112 ns   2nd edge sampling the pin low   2nd edge sampling it high
rst_cfg_n   clk_cfg   8 cycles, 14.224 ns  2nd edge sampling the pin low   2nd edge sampling it high
==========  ========  ===================  ==============================  ==========================

The handshake outputs of the domain (vec_tready and res_tvalid, or cfg_awready,
cfg_wready, cfg_bvalid, cfg_arready and cfg_rvalid) are low while either copy
holds the reset: from the assertion edge, or one edge before it where the
port's copy takes the pin first, until the release edge, or one edge after it
where the port's copy takes the pin last. The logic acts only on transfers that
complete at the ports, so no port accepts a transfer while the logic behind it
is in reset. The outputs change only at clock edges. On the third edge every
register of the domain is reset, and on the fourth edge every register behind
a root clock gate. The first vector beat after a core reset can complete on
the edge after the release edge, or on the second edge after it where the
port's copy releases last, and the first AXI4-Lite transfer on the second
clk_cfg edge after the release edge. A reset shorter than its minimum length
leaves the state of the domain unspecified. In test_mode the internal reset
and the masks follow the pin directly.

Reset of one domain
-------------------

A reset of one domain leaves the other domain running. Its effect on each item
that is seen at the ports is given in the following table.

============================  ========================================  ========================================
Item                          rst_core_n alone                          rst_cfg_n alone
============================  ========================================  ========================================
vector stream                 vec_tready low, a partial field is        not affected
                              dropped without a status bit, both
                              halves are emptied

running fit                   aborted, no result frame and no FIT_DONE  continues with the set it sampled at its
                                                                        start

result stream                 res_tvalid low, a frame in progress is    not affected
                              cut without res_tlast and is not resent

sequence number               restarts at 0 with the next fit           not affected

AXI4-Lite                     not affected                              ready and valid outputs low, a response
                                                                        not yet accepted is lost

shadow set                    kept                                      defaults

committed set                 kept, used by the next fit                defaults, used by every fit that starts
                                                                        after the third edge of the reset. A fit
                                                                        that starts up to and including that
                                                                        edge takes the set committed before it,
                                                                        including a COMMIT accepted on the
                                                                        assertion edge (C17)

IRQ_ENABLE                    kept                                      0

STATUS sticky bits            kept                                      0, events during the reset are lost

STATUS live bits              0 (no fit, both halves free)              follow the core

MODEL, LAST_CAUSE, FIT_COUNT  kept until the next fit ends              0 until the next fit ends, a fit that
                                                                        ends during the reset is not recorded

cfg_irq                       follows STATUS and IRQ_ENABLE             low
============================  ========================================  ========================================

After a reset of the configuration domain alone, FIT_COUNT reads 0 until the
next fit ends. It then shows the core's count, which runs from the last core
reset.

Concurrent requests
===================

Where requests meet on one address or resource, the outcome is given in the
following table. All other requests are independent.

====  ====================================  ============================================================
Case  Requests that meet                    Outcome
====  ====================================  ============================================================
C1    AXI4-Lite read and write of one       The read returns the value before the write. Read and write
      register complete on the same         channels are otherwise independent, and their order is free.
      clk_cfg edge

C2    Write address and write data arrive   Neither is accepted until both are valid. cfg_awready and
      in different cycles                   cfg_wready are asserted together.

C3    A new write or read while its         The new request waits until cfg_bready or cfg_rready has
      response is not yet accepted          taken the pending response.

C4    A STATUS event and a W1C of the same  The set wins and the bit stays 1. Other bits written with 1
      bit on one clk_cfg edge               are cleared.

C5    A STATUS read on the edge at which    The read returns the value before that edge.
      an event or a W1C takes effect

C6    Two events on one edge                Both bits are set.

C7    COMMIT on the clk_cfg edge of a fit   The fit uses the previous committed set, and the new set
      start                                 applies to the next fit. A fit that starts on the following
                                            clk_core edge or later uses the new set.

C8    Shadow writes after an accepted       They do not reach that fit. The fit uses the set checked by
      COMMIT, before the fit starts         the COMMIT.

C9    A refused COMMIT while an accepted    The committed set from the accepted COMMIT stays, and
      one waits for its fit                 COMMIT_ERR is set.

C10   COMMIT or shadow writes during a      The running fit is not affected.
      running fit

C11   A field arrives while a fit runs or   It is written into the free half if there is one, otherwise
      a frame is pending                    vec_tready stays low until a half is freed. Its fit starts
                                            when the running fit has finished (section 4), in arrival
                                            order.

C12   A fit reaches its final pass while    The final pass's RECIP runs at once. Its first vector read
      the previous frame is leaving         waits until the previous frame's last beat is accepted, and
                                            its frame's res_tvalid is first sampled high L - 16
                                            clk_core edges after that edge (L is the pass length of
                                            section 4), or 1,335 - S edges sooner when the final SOLVE
                                            stops (S as in section 2.3).

C13   A fit stops early while the previous  Its frame follows after the previous frame's last beat, and
      frame is leaving                      its FIT_DONE and register copies with it. res_tvalid is
                                            first sampled high on the fifth clk_core edge after the
                                            edge that accepts the previous frame's last beat. Frames
                                            never interleave.

C14   A fit ends during rst_cfg_n           The frame is sent. FIT_DONE, FIT_FAIL and the copies to
                                            MODEL, LAST_CAUSE and FIT_COUNT are lost.

C15   rst_core_n during a vector transfer   A beat accepted up to the edge at which the reset asserts
                                            belongs to the partial field, which is dropped. After
                                            release the stream restarts at beat 0, so the remainder of
                                            an interrupted field, if the source goes on sending it, ends
                                            early and is dropped with FIELD_SHORT.

C16   rst_core_n during a result frame      res_tvalid falls after the assertion edge. The frame is cut
                                            and is not resent.

C17   rst_cfg_n during an AXI4-Lite         The ready and valid outputs fall after the assertion edge. A
      transfer                              write accepted before the registers are reset is then
                                            overwritten by the defaults, and a pending response is lost.

C18   rst_core_n while an event pulse       An event that has reached a clk_cfg edge is recorded once.
      crosses to clk_cfg                    An event cut by the reset before that is lost. No event is
                                            recorded twice.

C19   COMMIT or any AXI4-Lite access        Served normally, because the configuration domain is not in
      during rst_core_n                     reset.

C20   Both resets together                  Each domain follows its own rules, and the order of
                                            assertion and release is free. After both, the block is in
                                            its reset state with the default set committed.
====  ====================================  ============================================================

Test ports
==========

The scan ports serve the 16 scan chains (chain i from scan_in[i] to
scan_out[i]). In the RTL scan_out is tied low and scan_in is unused until the
chains are stitched. In the shift mode both clocks run at 5.0 ns, test_mode and
scan_en are high, every root and RAM clock gate is open and both resets follow
their pins. Each chain inverts the data at each flop. test_mode is static and
must be low, with scan_en, in functional operation.
