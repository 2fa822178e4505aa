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

Each RAM is clocked through a clock gate of its own, which passes only the
edges that access the RAM (section RAM clock gates of the Douz-GME
specification). The ports, outline, pins, macro placement, supplies and
constraints are those of release 1.1. The measured figures in these notes are
those of the final layout of release 1.5 (run r42) and of the hand-off
sessions of its views, at the slow (SS, 0.63 V, 100 C), typical (TT,
0.70 V, 25 C) and fast (FF, 0.77 V, 0 C) corners.

Views
=====

``make final`` builds the routed layout in build/pnr/, and ``make handoff``
then writes the hand-off views from it into build/handoff/. The hand-off never
starts the layout flow itself and stops while the final layout is missing. The
views are listed in the following table.

=============================  ================================================================
File                           Content
=============================  ================================================================
douz_gme.gds                   layout, a copy of the final GDS
douz_gme.lef                   abstract, pins on their layers, every used layer obstructed
douz_gme.v                     final netlist, cell instances without supply pins
douz_gme_ss.lib                timing model at the slow corner (library douz_gme_ss)
douz_gme_tt.lib                timing model at the typical corner (library douz_gme_tt)
douz_gme_ff.lib                timing model at the fast corner (library douz_gme_ff)
douz_gme_ss.spef               extracted parasitics, one file per corner
douz_gme_tt.spef
douz_gme_ff.spef
sdc/func_ss.sdc                functional mode at SS as signed off, written by the timer
sdc/func_tt.sdc                functional mode at TT
sdc/func_ff.sdc                functional mode at FF
sdc/shift_ss.sdc               scan shift mode at SS
sdc/shift_tt.sdc               scan shift mode at TT
sdc/shift_ff.sdc               scan shift mode at FF
douz_gme_power_full_load.rpt   power of the workload at full load
douz_gme_power_idle.rpt        power of the workload in idle
=============================  ================================================================

The constraints are described in section 8 and the power reports in section 9.
The folders logs/ and work/ beside the views hold the sessions' logs and
working files and are not handed over.

Each timing model is written in a session that loads only its own corner,
because with several corners loaded every model takes the slow corner's
clock-to-output. The models are written from the func mode without its
``set_driving_cell`` lines, because the model would otherwise count the clock
port's driver into every arc. They keep the block's own on-chip variation (5%
on cells and wires, 10% on the RAMs). test_mode and scan_en are held low in
them, so scan_in has no check and scan_en and test_mode have no arc. The shift
mode is timed flat, from the netlist, the SPEF and the shift file of the
corner. ASAP7 has one set of extraction rules, so the three SPEF files carry
the same parasitics within rounding.

``make handoff`` fails unless every view has content and reads back. The GDS
must hold the top cell douz_gme at the layout's outline. The LEF, the three
models, the netlist and the three SPEF files are read into an OpenROAD
session, and the netlist into Yosys. The abstract must have every signal pin
of the layout and VDD and VSS on M9, and each model the block's 279 signal
pins. Each SDC is read in a session of its own (section 8), and both power
reports are read for their sections and figures (section 9). The read-back
is itself held to broken views. An SDC that names a port the block lacks,
one with a command that the reader lacks, a power report without its RAM
section, one with a figure that is not a number and a missing report must
each be refused (``make handoff_broken``, which ``make handoff`` runs).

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
insertion delays of the final layout of release 1.5 (run r42) are given in
the following table, from the clock pin to the registers' clock pins, early
and late derates included, with release 1.4's means (run r38, the layout of
run r36) beside them.
The mean is that of the sign-off timing sessions, with the clock pins driven
as in section 7, and the least and greatest arrivals are from the project's
clock report. The earliest clk_core sinks are the enable registers of the
root clock gates. The port budgets count from the mean, so a top level that
was balanced to release 1.4's block must be balanced again: clk_core now
arrives 10.2 ps later at SS, 8.1 ps later at TT and 7.0 ps later at FF, and
clk_cfg 16.6, 12.6 and 10.1 ps later.

======  ========  =====================  ===================  ===============
Corner  Clock     Mean at registers      Least to greatest    Release 1.4
======  ========  =====================  ===================  ===============
SS      clk_core  239.3 ps               97.4 to 294.3 ps     229.1 ps
SS      clk_cfg   257.4 ps               232.4 to 277.0 ps    240.8 ps
TT      clk_core  184.1 ps               75.1 to 224.9 ps     176.0 ps
TT      clk_cfg   191.4 ps               174.2 to 206.3 ps    178.8 ps
FF      clk_core  155.1 ps               63.2 to 187.5 ps     148.1 ps
FF      clk_cfg   154.1 ps               141.3 to 167.8 ps    144.0 ps
======  ========  =====================  ===================  ===============

The clock gates of the final layout of release 1.5 (run r42) are the cells in
the following table, as the tree builder sized them. The repairs after the
tree stage leave every tree cell as it was built.

=====================  ===========================  ==========================
Gate                   Cell                         Clocks
=====================  ===========================  ==========================
u_gate_pipe.u_icg      ICGx2_ASAP7_75t_SL           pipeline, lanes, weight map
u_gate_solver.u_icg    ICGx3_ASAP7_75t_SL           solver
u_gate_writer.u_icg    ICGx8DC_ASAP7_75t_L          field writer
u_gate_result.u_icg    ICGx3_ASAP7_75t_SL           result stream
nine u_ram_gate.u_icg  ICGx8DC_ASAP7_75t_SL         one RAM each
=====================  ===========================  ==========================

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

Constraints
===========

The constraints of both modes are handed over as the timer writes them, one
file per mode and corner. Each file is written by ``write_sdc`` in a session
that reads the mode's constraints as sign-off does, on the final layout with
the corner's parasitics and both clocks propagated through the routed tree.
The files hold only SDC commands, with numbers and the names of the block's
ports, the hand-off netlist's pins and the kit's cells, so they are read
without any other file. Times are in ps and loads in fF, the units of the
kit's Liberty. The project's own constraints in constraints/ source a helper
of the sign-off command, which is not part of the hand-off.

The budgets of section 7 count from the mean clock arrival at the registers.
The timer writes that reference as a register. Every set_input_delay and
set_output_delay of a budget names, with ``-reference_pin``, the clock pin of
the register whose arrival lies nearest the mean of its clock at that corner,
and the budget counts from that pin's arrival. A maximum input delay and a
minimum output delay count from its late arrival, a minimum input delay and a
maximum output delay from its early one. For an output the timer also removes
the pessimism of the clock path that the reference shares with the launching
register. The nearest register differs between corners, so a file is
written for each mode and corner, and each file gives the same port timing
as the project's constraints at its corner. A file must be read with the parasitics of its corner, from
which the reference gets its arrival. The files propagate the clocks
themselves.

The references of the release 1.5 layout (run r42) are given in the following
table, as each file's header lists them. The func and shift files of a corner
have the same references. The register names change with the layout.

======  ========  ========  ========================================================  ========  ========
Corner  Clock     Mean      Reference register                                        Early     Late
======  ========  ========  ========================================================  ========  ========
SS      clk_core  238.5 ps  u_solver.u_matrix.entry[31][46]$_DFFE_PP_                 219.1 ps  257.9 ps
SS      clk_cfg   257.0 ps  u_cfg_regs.c_thresh[3]$_DFFE_PP_                          238.5 ps  275.6 ps
TT      clk_core  183.2 ps  u_solver.u_divider.tail[4]$_DFFE_PP_                      169.5 ps  197.0 ps
TT      clk_cfg   191.0 ps  u_cfg_regs.c_thresh[14]$_DFFE_PP_                         177.6 ps  204.4 ps
FF      clk_core  154.1 ps  u_solver.u_matrix.entry[15][13]$_DFFE_PP_                 142.4 ps  165.9 ps
FF      clk_cfg   153.6 ps  u_cfg_regs.thresh[5]$_DFFE_PP_                            143.2 ps  164.0 ps
======  ========  ========  ========================================================  ========  ========

These means differ from those of section 5 by less than 2 ps, since the
hand-off session and the sign-off sessions compute them apart. Against the
clock edge at the block's clk_core pin, a vector stream input at SS may
therefore arrive up to 356 + 257.9 = 613.9 ps late.

``make handoff`` reads every file back in a fresh OpenROAD session that holds
only the hand-off netlist, the kit's LEF and the Liberty of the file's corner.
It fails on an error or on any message while the file is read, such as a port
or pin that matches nothing or a command that the reader lacks. In runs r13
(release 1.0), r15 (release 1.1), r23 (release 1.2), r28 (release 1.3), r36
(release 1.4) and r42 (release 1.5) all six files read cleanly. In a development run on the earlier layout of r09,
func_ss.sdc read with the SS parasitics gave the same worst setup and hold
slack as constraints/func.sdc (17.52 ps and 25.04 ps), and the same setup and
hold slack at vec_tvalid, cfg_awvalid, res_tready, vec_tready, res_tvalid and
cfg_rdata[3]. That comparison was not repeated on the release layout.

Power
=====

``make handoff`` writes two power reports, douz_gme_power_full_load.rpt and
douz_gme_power_idle.rpt. Both are computed at TT (0.70 V, 25 C) in the func
mode, on the final layout with the TT parasitics and propagated clocks, from
the switching activity of the testbench's workload run (``+test=workload``)
on the final netlist. The full-load window is the first pass of the first
six-pass fit. In the idle window the clocks run with no fit, no vector traffic
and no result frame. The testbench prints both windows. The activity is the
SAIF of each window that the own power check records (``make own_power``,
in the power folder of OWN_DIR). ``make signoff`` runs that check before the
hand-off, so the workload is simulated once. Run alone, ``make handoff``
starts the check where no run of the final netlist is found, and stops with a
message where a run left no activity.

Each report states at its top the corner, the mode, the layout, the activity
file, the run (testbench, options, netlist, seed and log) and the window in
ns. It then gives the standard cells by clock network, registers and
combinational logic, the root-gated share, the RAMs, the block and the idle
figures against full load. The root-gated share is the power behind the four
root clock gates u_gate_pipe.u_icg, u_gate_solver.u_icg, u_gate_writer.u_icg
and u_gate_result.u_icg. It holds each gate's gated clock net (the gate's
switching power), the clock tree below the gate and the registers that it
clocks. The tree is traced from each gate's output through every cell whose
outputs are all clocks. No RAM is clocked behind a root gate. Each RAM has a
gate of its own, and the RAM power is reported apart.

The figures of the release 1.5 layout (run r42) are given in the following
table in mW, with those of release 1.4 (run r38, the layout of run r36)
beside them. The own power check of the same run gave the same figures
(``power: PASS idle 1.805 mW is 9.4% of full load 19.130 mW``, ``power: PASS
block load 24.339 mW``).

==========================  =========  =======  ==========  ==================
Part                        Full load  Idle     Idle share  Release 1.4
==========================  =========  =======  ==========  ==================
Clock network                   3.169    0.789              3.383, 0.817
Registers                       7.420    0.715              7.471, 0.716
Combinational logic             8.542    0.301              8.209, 0.261
Standard cells                 19.131    1.805  9.4%        19.062, 1.794
Root-gated share                9.113    0.074  0.8%        9.343, 0.077
RAMs (estimate)                 5.209    1.160  22.3%       5.209, 1.160
Block (estimate)               24.339    2.965  12.2%       24.271, 2.954
==========================  =========  =======  ==========  ==================

Idle standard-cell power is 9.4% of full load, against the specification's
limit of 15%, and the whole block draws 2.965 mW in idle, against the block's
idle bound of 4.0 mW. At full load the block draws 24.339 mW, under its
bound of 24.93 mW (release 1.1's figure) and 0.068 mW over release 1.4.
Behind the four root gates sit 8,991 registers and 268 tree cells, 47.6% of
the standard-cell power at full load. Their power falls to 0.074 mW in idle,
and what remains is the ungated part of the clock tree with its registers,
the RAM branch, and leakage.

The RAM figures are estimates, because they rest on the RAMs' typical-only
Liberty views. Both views give every RAM the same energy for each clock edge
and the same leakage (0.129 mW). A RAM is clocked only at its accesses, and
in the layout of release 1.5 the nine RAMs received 10,871 edges in the
full-load window and none in idle, where they draw their leakage alone.
Without the gates (release 1.0) the RAMs drew 28.4 mW in both windows
(estimate). The clock branches that feed the nine
gates, and the gates' latches, still run in idle and count among the standard
cells.

``make handoff`` reads both reports back and fails on a missing report, a
missing header line or section, or a figure that is not a number.

Test
====

The block is full scan with 16 chains, stitched by location. Chain 0 holds the
clk_cfg flops and chains 1 to 15 the clk_core flops. scan_in[n] and scan_out[n]
start and end chain n. The chain lengths are given in section Test of the
Douz-GME specification.

The shift mode runs both clocks at 5.0 ns (200 MHz), rising together, with
test_mode and scan_en held high by the tester for the whole shift. In
test_mode each reset pin reaches every register of its domain directly.
While test_mode or scan_en is high, every root and RAM clock gate is open, so
the RAMs receive every clk_core edge. The test ports are specified in section
Test ports of the Douz-GME interface specification.

Spare cells
===========

The layout holds 74 clusters of spare cells for later changes in the metal
layers (section Spare cells of the Douz-GME specification). Each cluster has
25 LVT gates, two SDFHx1 flops and three tie cells, and the 2,220 spares take
264.3 um2, 2.6% of the standard-cell area without them. Every spare input,
the flops' clock pins included, is tied low through a TIELOx1, and every
output is open, so the spares draw only leakage. The spare flops are not on
the clock tree or the scan chains. The spares' places, cells and nets are
listed in douz_gme_spares.txt, the layout's inventory, which ``make
handoff`` copies. For each spare flop it also gives the nearest leaf net of
clk_core and of clk_cfg, with the distance and the root gates behind it. In
release 1.5 (run r42), 98 of the 148 spare flops lie within 30 um of a
clk_core leaf and 22 within 30 um of a clk_cfg leaf. The farthest, in the
rows that hold no logic, lie up to 152 um from a clk_core leaf and 181 um from
a clk_cfg leaf.

The cell counts of the design with and without the spares are given in the
following table (run r42). No size figure of the design counts the spares
as function.

=======================================  ==============  ==============
Count                                    Without spares  With spares
=======================================  ==============  ==============
synthesized cells                        62,697          62,697 (none)
placed cells, fill and taps aside        71,149          73,369
standard-cell area                       10,328.5 um2    10,592.9 um2
=======================================  ==============  ==============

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
on a path through a RAM is therefore an estimate. This includes the RAM clock
pins' insertion delays, the timing models' arcs through
the RAMs and the RAM power of section 9. The RAMs' own insides are not traced
by LVS.

The following items are open on the layout from which the views were written,
which is that of release 1.5 (run r42).

- The DRC deck of the sign-off command ran on 160 of the die's 800 windows.
  The rest of the die is not checked by it.
- The timing models cover the func mode only (section 2).
