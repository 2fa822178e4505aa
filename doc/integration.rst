..
   ===========================================================================
   integration.rst: Douz-GME hand-off views and integration notes
   ===========================================================================

==============================
Douz-GME integration notes
==============================

.. sectnum::
   :suffix: .

Block
=====

Douz-GME is one flat hard block in ASAP7 that estimates the global motion of a
field of block motion vectors. It receives the vectors on an AXI4-Stream slave,
sends one result frame per fit on an AXI4-Stream master, and is configured
through an AXI4-Lite slave with an interrupt. Its function, registers and
ports are specified in the Douz-GME interface specification, and its
arithmetic, clocking and floorplan in the Douz-GME specification. These notes
give what the top level needs to place, feed, clock and time the block.

The figures in these notes are read from the final layout and from the
hand-off sessions of the views below, at the slow (SS, 0.63 V, 100 C), typical
(TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C) corners.

Views
=====

``make final`` builds the routed layout in build/pnr/, and ``make handoff``
then writes the hand-off views from it into build/handoff/. The hand-off never
starts the layout flow itself and stops while the final layout is missing. The
views are listed in the following table.

=========================  ================================================================
File                       Content
=========================  ================================================================
douz_gme.gds               layout, a copy of the final GDS
douz_gme.lef               abstract, pins on their layers, every used layer obstructed
douz_gme.v                 final netlist, cell instances without supply pins
douz_gme_ss.lib            timing model at the slow corner (library douz_gme_ss)
douz_gme_tt.lib            timing model at the typical corner (library douz_gme_tt)
douz_gme_ff.lib            timing model at the fast corner (library douz_gme_ff)
douz_gme_ss.spef           extracted parasitics, one file per corner
douz_gme_tt.spef
douz_gme_ff.spef
sdc/func.sdc               functional mode as signed off
sdc/shift.sdc              scan shift mode as signed off
sdc/common.sdc             margins, derates, driver and load, sourced by both modes
sdc/interfaces.sdc         port budgets, sourced by both modes
sdc/sdc.tcl                copy of the sign-off helper that interfaces.sdc sources
=========================  ================================================================

interfaces.sdc sources the helper from its installed place,
/opt/signoff/sdc.tcl. The helper places each budget at the mean clock arrival
at the registers (section 7), so the constraints must be read after the
parasitics and with propagated clocks.

Each timing model is written in a session that loads only its own corner,
because with several corners loaded every model takes the slow corner's
clock-to-output. The models are written from the func mode without its
``set_driving_cell`` lines, because the model would otherwise count the clock
port's driver into every arc. They keep the block's own on-chip variation (5%
on cells and wires, 10% on the RAMs). test_mode and scan_en are held low in
them, so scan_in has no check and scan_en and test_mode have no arc. The shift
mode is timed flat, from the netlist, the SPEF and sdc/shift.sdc. ASAP7 has one
set of extraction rules, so the three SPEF files carry the same parasitics
within rounding.

``make handoff`` fails unless every view has content and reads back. The GDS
must hold the top cell douz_gme at the layout's outline. The LEF, the three
models, the netlist, the three SPEF files and both modes are read into an
OpenROAD session, and the netlist into Yosys. The abstract
must have every signal pin of the layout and VDD and VSS on M9, and each
model the block's 279 signal pins.

Outline and pins
================

The block is a rectangle of 315.792 x 244.890 um with its origin at the lower
left corner. The signal pins are placed on three edges, as given in the
following table. Each west and east pin is a 0.084 x 0.024 um shape on M4 and
each south pin a 0.024 x 0.084 um shape on M5, touching the edge.

=====  =====  =====  ===================================  ==========================
Edge   Pins   Layer  Interfaces                           Span along the edge
=====  =====  =====  ===================================  ==========================
west   174    M4     vector stream, AXI4-Lite, interrupt  y = 5.1 to 239.7 um
east   67     M4     result stream                        y = 121.4 to 155.7 um
south  38     M5     clocks, resets, test_mode, scan      x = 51.7 to 301.7 um
north  0
=====  =====  =====  ===================================  ==========================

The region of each interface along its edge, with the split of the west edge
between the vector stream and AXI4-Lite, is given in section Floorplan, Pins
of the Douz-GME specification.

Supplies
========

The block has one supply, VDD, and its ground, VSS, with no power gating. Both
are pins on M9, each made of the vertical straps of the block's M8 and M9
mesh. The straps are given in the following table.

=====  ====  =====  ========  ==============================  =========================
Net    Pins  Layer  Width     Strap centres                   Length
=====  ====  =====  ========  ==============================  =========================
VDD    12    M9     1.6 um    x = 16.66 um, every 25 um       y = 2.151 to 242.739 um
VSS    13    M9     1.6 um    x = 4.16 um, every 25 um        y = 2.151 to 242.739 um
=====  ====  =====  ========  ==============================  =========================

The block was signed off with the supply fed through bumps at a pitch of 50 um
per rail. Each rail's bumps stand on the crossings of every second M9 strap
and every second M8 strap of that rail, VDD at x = 41.66 to 291.66 um and
y = 16.66 to 216.66 um, VSS at x = 4.16 to 304.16 um and y = 29.16 to
229.16 um, every 50 um. That is 30 VDD and 35 VSS feed points on this outline.
signoff/douz_gme.bumps.toml lists them. The static IR drop
inside the block must be at most 3% of the supply per rail, and the drop of the
top level adds to it. The grid below M8 is described in section Floorplan,
Power grid of the Douz-GME specification.

Clocks
======

The block has two clocks, clk_core at 0.889 ns (1.125 GHz) and clk_cfg at
1.778 ns (562.5 MHz). They must come from one source, phase aligned, with
clk_cfg rising on every second rising edge of clk_core, because every path
between them is timed as synchronous and no crossing has a synchroniser. The
insertion delays of the final layout are given in the following table, from
the clock pin to the registers' clock pins, early and late derates included.
The earliest clk_core sinks are the enable registers of the root clock gates
and the latest is the weight RAM. The port budgets count from the mean.

======  ========  =====================  ===================
Corner  Clock     Mean at registers      Least to greatest
======  ========  =====================  ===================
SS      clk_core  253.3 ps               74.5 to 322.1 ps
SS      clk_cfg   281.5 ps               255.7 to 304.4 ps
TT      clk_core  191.1 ps               58.2 to 241.8 ps
TT      clk_cfg   204.3 ps               186.3 to 220.0 ps
FF      clk_core  156.0 ps               48.5 to 197.0 ps
FF      clk_cfg   160.0 ps               146.5 to 172.4 ps
======  ========  =====================  ===================

The timing models carry the same trees as the min and max clock tree paths of
clk_core and clk_cfg. The block was timed with both clocks reaching its two
clock pins at the same time, so any skew between those pins at the top level
is taken from the paths between the domains and must be timed there.

Resets
======

Each domain has an asynchronous, active-low reset pin, rst_core_n for clk_core
and rst_cfg_n for clk_cfg. Each pin is sampled as data by two flops of its own
clock, so the pins need no timing relation to the clocks. The pin's wire inside
the block is bounded to one period of its clock in func mode and to 2.5 ns in
shift mode. The minimum reset lengths are given in the following table.

==========  ========  ==============  ==========
Reset       Clock     Minimum length  In ns
==========  ========  ==============  ==========
rst_core_n  clk_core  8 cycles        7.112
rst_cfg_n   clk_cfg   8 cycles        14.224
==========  ========  ==============  ==========

Both clocks must run during a reset. The assertion and release edges and the
effect of each reset alone are specified in section Resets of the Douz-GME
interface specification.

Port timing
===========

The external delays given in the following table are the budgets of the top
level. Each counts from the mean clock arrival at the block's registers
(section 5), not from the clock pin. An input may arrive up to the budget
after the mean arrival of its launching edge, and an output must be given at
least the budget ahead of the mean arrival of its capturing edge. The minimum
external delay is 0 for every port, so every port path must meet hold.

=========  =================  ========  ================  ==================
Interface  Ports              Clock     Input, output     Minimum, in and out
=========  =================  ========  ================  ==================
vector     ``vec_*``          clk_core  356 ps            0 ps
result     ``res_*``          clk_core  444 ps            0 ps
register   ``cfg_*``          clk_cfg   800 ps            0 ps
scan       scan_in, scan_out  clk_core  300 ps            0 ps
=========  =================  ========  ================  ==================

The block was signed off with every input driven by a BUFx4_ASAP7_75t_L and
every output loaded with 4 fF. The top must not drive a port more weakly or
load it more heavily. test_mode is static in each mode and scan_en is held for
the whole of a mode, so neither has a budget in func or shift.

Test
====

The block is full scan with 16 chains, stitched by location. Chain 0 holds the
clk_cfg flops and chains 1 to 15 the clk_core flops. scan_in[n] and scan_out[n]
start and end chain n. The chain lengths are given in section Test of the
Douz-GME specification.

The shift mode runs both clocks at 5.0 ns (200 MHz), rising together, with
test_mode and scan_en held high by the tester for the whole shift. In
test_mode each reset pin reaches every register of its domain directly. The
test ports are specified in section Test ports of the Douz-GME interface
specification.

Routing over the block
======================

The block routes its signals on M2 to M7. M8 and M9 carry only its supply
mesh. The top must route nothing over the block on M1 to M7, and the abstract
obstructs every layer from M1 to M9 over the whole outline, so the top's router
keeps out. The supply reaches the block from above, at the M9 pins.

Estimates and open items
========================

The RAM macros (fakeram7_2048x39 and fakeram7_256x256) have a typical timing
view only, which serves every corner with a 10% derate. Every figure that rests
on a path through a RAM is therefore an estimate. This includes the latest
clk_core insertion delay (the weight RAM's clock pin) and the timing models'
arcs through the RAMs. The RAMs' own insides are not traced by LVS.

The following items are open on the layout from which the views were written.

- Sign-off has not passed on this layout. The last full run read an earlier
  layout and failed in the logic, power and parasitics checks.
- The final netlist gives 433 instances the name of a net, 429 scan-enable
  buffers (``scan_en_l*``) and the four gate-enable clock buffers
  (``clkbuf_u_seq_*_gate_en``, ``clkbuf_u_vec_in_writer_gate_en``). Yosys
  refuses such a netlist, and the open timing tools cannot resolve the SPEF
  nodes of those nets, so their coupling capacitance is lost on reading.
  ``make handoff`` fails on both until the layout names them apart.
- The timing models cover the func mode only (section 2).
