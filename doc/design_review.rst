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
table. Every one was fixed in the plan before design work started. The last
column names the testbench's runs by their ``+test`` plusarg, as listed in the
verification plan, the project's four-state reset simulation, or a run record
in runs/.

===  ==============================  ========  ==============================  ================================
#    Failing case                    Severity  Fix                             Test or run
===  ==============================  ========  ==============================  ================================
R1   A core reset in idle after      high      While the internal reset is     reset_core: core reset in idle
     3,000 beats of a field. The               asserted every root gate is     after 3,000 beats, once the
     writer's clock gate is closed,            forced open. The minimum reset  writer's gate has closed, then a
     so its beat counter keeps                 length covers the               field that must match the model.
     3,000 and the next field is               synchroniser, the enable        Four-state reset simulation:
     stored 3,000 places off. From             register, the gate and one      every control output known after
     a random start, res_tvalid can            gated edge.                     reset from an all-unknown start.
     leave reset high.                                                         Gate bench: every root gate
                                                                               passes each edge that follows
                                                                               one seeing the internal reset

R2   A core reset at beat 3,000, or  high      A field ends on vec_tlast. An   framing: vec_tlast early, late
     one beat lost upstream.                   early or missing vec_tlast      and missing, each followed by a
     Framing by count never                    drops the field with a status   good field. reset_core: core
     recovers, and every later                 bit, and beats are discarded    reset in mid-field, then a good
     field mixes two frames.                   up to the next vec_tlast.       field

R3   Fields back to back at one      high      A half is freed only after the  back_to_back: three fields with
     beat per cycle. A third field             final pass has read its last    no gaps, the third held until
     is written into the half that             vector, at an early stop or     the first fit frees its half
     the first fit still reads in              when its field is dropped.
     its later passes.                         vec_tready is low while no
                                               half is free.

R4   The kit's SRAM models OR each   high      The project's own model of      workload: four fields and four
     write into the old word. A                each macro overwrites on a      frames, so that each half and
     half or the weight RAM written            write and is used in every RTL  the weight RAM are written twice
     a second time reads back the              and netlist simulation.         with different data.
     OR of two fields.                                                         backpressure: three fields back
                                                                               to back under random res_tready

R5   vec_tready is high in idle and  high      The handshake and the input     back_to_back: beats with gaps
     beat 0 completes one edge                 register run on the ungated     long enough for every root gate
     before the writer's gated                 clock, and the writer's gate    to close, and random short gaps.
     clock starts, so the beat is              is enabled by the input         Gate bench: the writer's gate
     lost.                                     register's valid bit.           passes exactly the edge after
                                                                               each accepted beat

R6   Every block rejected (a dark    medium    The solver checks the inlier    solver: a field with every block
     frame, or all intra or skip).             count and every pivot against   rejected, one with three inliers
     The sums are zero, a division             their floors before it          and a singular one in a row, and
     by a zero pivot gives all                 divides. A failing fit stops    a fit with four inliers
     ones, and the parameters                  and sends the model that
     saturate.                                 entered the failing pass, with
                                               its status in the header,
                                               STATUS and the interrupt.

R7   Register writes straddle the    medium    Shadow registers take effect    commit: a sweep of the COMMIT
     last vector of a field, and               as one set through COMMIT. A    edge across the fit start, the
     the fit samples half old, half            zero threshold or a pass count  fit start edge and one edge
     new thresholds.                           outside 1 to 6 is refused.      either side, and refused COMMITs
                                                                               (zero threshold, PASSES 7)

R8   rst_core_n falls with a beat    medium    Every handshake output is       reset_core, reset_cfg and
     on the vector stream. The                 masked by a copy of its         reset_both: each reset in mid-
     encoder counts the beat as                domain's internal reset from    transfer on each port, and the
     accepted at the next edge, at             a synchroniser beside the port  first transfer on every port in
     which the block resets and                registers, and by the logic's   the first cycle after release.
     loses it.                                 reset, since the two can take   Reset bench: each first flop
                                               a pin change one edge apart.    taking its pin one edge early or
                                                                               late, at assertion and release

R9   Ten lanes at K = 3 give 30      medium    LANES takes only 8 or 12,       run r01 (runs/r01_sizing.rst):
     slots for 23 sums and the pass            whichever comes nearer 50,000   synthesis at 12 and 8 lanes
     time of 8 lanes, so the extra             placed cells.
     multipliers do no work.
===  ==============================  ========  ==============================  ================================

Second review of the plan
=========================

A second review of the plan worked six further cases through it. Each held for
the plan, and each is settled in the design as given in the following table.

===  ==============================  ========  ==============================  ================================
#    Failing case                    Severity  Design                          Test or run
===  ==============================  ========  ==============================  ================================
S1   Firmware commits a valid set    high      An accepted COMMIT copies the   commit: shadow writes after an
     and starts writing the next               shadow set to the committed     accepted COMMIT stay out of the
     one before the fit starts. The            set on one clk_cfg edge, and a  pending fit, and a refused
     fit copies the shadow                     fit samples only the committed  COMMIT keeps the committed set
     registers as they stand, a mix            set.                            for the next fit
     of two sets that may hold a
     zero threshold.

S2   A fit stops early in pass 1     high      The half is also freed when     solver: three early stops in a
     and its half is never freed.              the fit stops early.            row, then further fields that
     After a second such fit both                                              are fitted
     halves are taken, no fit runs
     and vec_tready stays low.

S3   A fit stops in pass 2 of 6 and  high      Every frame waits until the     solver: an early stop queued
     its frame carries the previous            previous frame's last beat is   behind a held frame sends an
     fit's weight map. Held by                 accepted. A fit that stops      all-zero map. backpressure: a
     res_tready, the previous frame            before its final pass sends an  frame held for 60,000 cycles
     is still leaving when the new             all-zero map with MAP_VALID =   keeps the next fit's final pass
     frame is ready.                           0.                              off the weight RAM

S4   rst_cfg_n falls just before a   medium    The reset pin is synchronised   reset_core and reset_cfg: a
     clk_cfg edge. The asynchronous            on assertion and on release by  reset on each of six edges
     assertion reaches the                     two flops, which drive the      around a COMMIT and around the
     configuration registers at                logic, the port masks and the   fit-done event. Every run:
     different times, and a fit                gate enables. The minimum       handshake outputs checked to
     starting on the next clk_core             reset length is 8 cycles.       change only at clock edges
     edge samples a mixture. The
     port masks change mid-cycle.

S5   After rst_core_n alone the      medium    The committed set stays in the  reset_core: a fit after a core
     registers read the committed              clk_cfg domain with valid       reset uses the kept committed
     values while the core runs                defaults and is sampled at      set. reset_cfg: a fit after a
     with its reset values, and                every fit start. A core reset   cfg reset uses the defaults.
     after rst_cfg_n alone the                 keeps it and a configuration    Both compared with the model
     reverse.                                  reset restores the defaults.

S6   The model of pass 1 is not      medium    Pass 1 of every fit starts      workload: every frame compared
     defined. From the identity a              from the identity model. The    with the model, which starts
     large pan fails, and from the             first threshold must cover the  each fit from the identity
     previous model a stopped pan              largest global motion
     fails on every later field.               expected.
===  ==============================  ========  ==============================  ================================

Review of the RAM clock gates
=============================

Release 1.1 adds a clock gate in front of every RAM (section 7.3 of the
Douz-GME specification). That section and the changed power section were
reviewed in the same way, against the requirements alone, before any script of
the change was written. The reviewer worked the first write after idle, the
half switch, a field that starts during a fit, the last weight read while a new
fit starts, the reset of each domain in mid-access, and scan shift and capture
through the section. The half switch, a field during a fit, the enable's hold
side, glitches on the enable and scan shift were found sound. The faults that
were shown are listed in the following table, with the fix made to the section
and the test or run that covers each. Run r15 is the ECO's layout and its
checks, r16 the first release run and r19 the release run (runs/).

===  ==============================  ========  ==============================  ================================
#    Failing case                    Severity  Fix                             Test or run
===  ==============================  ========  ==============================  ================================
G1   A core reset in the middle of   medium    None needed in the design. The  reset_core and reset_both on the
     a result frame. The section               root gates are held open while  patched RTL. Gate bench
     says the registers behind the             the internal reset is asserted  reset_core: every root gate open
     root gates are reset at edge              (section 7.4), so edge 4 is     in reset, and every RAM edge
     4, but not that the root gates            passed. Section 7.3 now says    with an access. Four-state reset
     pass that edge. If they did               so.                             check on the ECO netlist (r16)
     not, res_ram_ce would stay
     high and the weight RAM would
     be clocked through the reset.

G2   The idle bounds of the whole    medium    The requirement stays the       Power check on the ECO layout:
     block (4.0 mW) and of full                standard-cell ratio of at most  the ratio, both block bounds and
     load (48.28 mW) are not the               15%, which is still checked.    the RAM clock edges of each
     requirement's ratio. A block              The block bounds are added,     window (r16). SS not measured
     that meets 4.0 mW can miss                and section 8 states that all
     the ratio, and the corner is              power figures are taken at TT,
     not stated.                               the sign-off command's power
                                               corner.

G3   With the clock gated, a RAM's   medium    Section 7.3 states that the     Release 1.0 bench runs on the
     read data holds its word                  read data are used only in the  release 1.0 RTL with the X model
     where release 1.0's model                 cycle after the read edge. The  (unchanged logic). The rtl and
     drove it unknown, so a read               ECO changes no read logic, and  equiv checks of the ECO (r19).
     register that loaded one                  the models, which are locked,   Not covered: a later change of
     cycle late would no longer                stay as they are.               the read logic would not show
     show an X in simulation.                                                  as X in functional mode

G4   The setup budget of the gate    medium    Measured on the ECO layout.     ECO stage report (r15); sign-off
     enable is stated but not                  The enable paths keep 39 ps     slack of douz_gme_ram_gates,
     derived: the enable is due                (weight RAM) to 255 ps at SS    gating checks included (r16)
     one cell ahead of the RAM's               with extracted wires, and the
     own ce_in check.                          RAM clocks arrive 7 to 12 ps
                                               after their release 1.0 times.

G5   The idle list leaves out the    low       Section 8 now lists the clock   Power check, idle window (r16)
     clock branches that feed the              branches and the gates'
     RAM gates and the gates' own              latches among the idle
     latches, which still run in               standard cells.
     idle.

G6   The field bank enable compares  low       The enable now names the        Gate bench: every RAM edge
     index bits 12:11 with b, which            writer's and the fitting half   matches an access of that RAM,
     never matches banks 4 to 7,               and bits 12:11 equal to b[1:0]  in workload and back_to_back
     and does not name the half                for each bank. The counts name  (a field's last beat followed
     signal.                                   the last bank of each half.     by the next field's first)

G7   The weight RAM's order of       low       Section 7.3 refers to the       backpressure: a frame held for
     writes and reads between a                sequencing rule of section      60,000 cycles with the gate
     held frame and the next final             5.1, by which the final pass    bench, bit-exact frames
     pass has no stated mechanism.             starts only after the previous
                                               frame has left.

G8   The clk_cfg reset claim rests   low       Section 7.3 states that the     reset_cfg on the patched RTL
     on an unstated rule: a fit                core samples the committed set
     goes on only if the                       only at a fit start.
     configuration is not copied
     continuously.
===  ==============================  ========  ==============================  ================================

Review of the clock tree and hold plan
======================================

Release 1.2 builds the clock trees and the hold repair anew (section Clock
tree of the Douz-GME specification). The sections Clocks, Root clock gates,
RAM clock gates, Clock tree and Resets were reviewed against the requirements
alone, with the sign-off limits and the port budgets, and the numbers were
checked on the first layout of release 1.2 (run r22). The reviewer worked hold
at FF into a field RAM and into the weight RAM, a scan chain that passes from
one root gate's branch to another's in shift at FF, a root gate's enable path
at SS, the port budgets when the mean arrival moves, and the paths between
clk_cfg and clk_core after the balance. Hold into both RAMs, the shift path
across root gates (+4.8 ps), the pipeline gate's enable path (+166 ps at SS),
the port budgets inside the block and the paths between the clocks both ways
held. The faults that were shown are listed in the following table. Run r23
is release 1.2's sign-off run (runs/).

===  ==============================  ========  ==============================  ================================
#    Failing case                    Severity  Fix                             Test or run
===  ==============================  ========  ==============================  ================================
C1   The writer gate's enable        high      Section Clock tree states the   Sign-off clocks check, port skew
     register, as the sections                 exception: the writer's gate    at SS, TT and FF (r23: 2.8 ps
     put it, is either a cycle                 clocks 16 registers and hangs   early at SS). Bench runs
     late (if it samples the input             deep in the tree, and its       back_to_back and workload.
     register) or, sampling                    enable register, a port         Not covered: no own check fixes
     vec_tvalid at the root, a                 register, arrives near the      the gate's level, which the
     port register 142 ps from the             mean. Root clock gates now      tree builder chooses
     mean at SS, over the 44.45 ps             names that section.
     bar.

C2   The clk_cfg offset was given    medium    Section Clock tree gives both   Sign-off slack at every corner,
     for SS only; on the layout                means and their difference at   paths between the clocks both
     clk_cfg leads at FF, so the               SS, TT and FF. The delay cells  ways (r23). Not done: SLVT
     hold-critical direction there             stay BUFx2 LVT.                 delay cells that track the tree
     is clk_cfg to clk_core.

C3   The mean arrival moved about    medium    The integration notes give      Sign-off port budgets against
     90 ps at SS from release 1.1,             each clock's mean at SS, TT     the mean at every corner (r23).
     and an integrator balanced to             and FF beside release 1.1's,    Not covered: a check at the
     1.1 would lose about 90 ps of             and section Clock tree says     chip top with the new views
     input setup.                              that the clock pins must be
                                               balanced to them.

C4   The classes left out output     medium    Output ports added as a class,  Sign-off output hold at FF (r23)
     ports: a launching register               and the derate of the
     44.45 ps before the mean                  reference register's clock
     gives about -12 ps of output              path (5% of the mean) is
     hold at FF.                               stated.

C5   The RAM clock target was        low       Section Clock tree states the   Sign-off hold and setup on the
     stated at SS against the                  requirement at FF against the   RAM pins at SS and FF (r23)
     mean, while hold is checked               earliest launching register
     at FF against the launching               and the cost to the setup
     registers, and the lead                   paths into the RAMs.
     shrinks from SS to FF.

C6   The cell table did not match    medium    The table gives the cells and   r23 layout: cell list in the
     the layout: the tree builder              levels that the flow builds.    record. Not covered: no own
     and repair resize the gates                                               check of gate cells and levels
     (ICGx3 to ICGx8DC) and one
     gate was LVT.

C7   The enable budget of 470 ps     low       Rederived with the new          Sign-off setup of the enable
     used a 300 ps insertion and               arrivals: about 520 ps, of      registers at SS (r23)
     90 ps of clock-to-output and              which the pipeline's enable
     setup.                                    logic takes about 390 ps.

C8   The margins came from release   medium    Margins measured again on the   compare_slacks of r22 against
     1.1's tree, and the clk_cfg               first release 1.2 layout        its sign-off timing; r23 sign-off
     shift alone can make the tree             (r22); the larger of the two    slack (record r23)
     stage's setup estimate                    measures sets each margin
     optimistic.                               (global route hold 10 ps,
                                               setup 4 ps, routed setup 1
                                               ps).

C9   The scan class left out the     low       Section Clock tree lists them.  Sign-off shift hold at FF (r23).
     enable registers (up to 91 ps             The copies stay out of the      Not covered: the register copies
     of skew), the register copies             chains, as in releases 1.0 and  are not observable by scan
     on other leaves, and the                  1.1.
     paths between root gate
     branches.

C10  The RAM gate's enable was       low       Section RAM clock gates gives   Sign-off gating checks at SS
     said to need the gate's                   the gate's delay plus the       (r23)
     delay of lead; the gate's                 difference of setup times.
     setup of 68.8 ps against the
     RAM's 50 ps adds about 19 ps.

C11  Wording: "balanced" against a   low       Reworded.                       none
     stated offset, an estimate
     that did not match the
     figures, and mixed section
     references.
===  ==============================  ========  ==============================  ================================

Review of the RAM hold plan
===========================

Release 1.3 plans the RAM branch against the registers that launch into each
RAM, with launch levels at the tree stage (section Clock tree of the Douz-GME
specification). The changed Clock tree section, the tree stage's script for
the launch levels and the weight RAM's arrivals and slacks on the release 1.2
layout were reviewed against the requirements alone. The reviewer worked hold
at FF into the weight RAM's data, address and enables, setup at SS from its
read data to the capturing registers and into its write pins, the RAM gate's
enable, and shift paths at FF onto and off the RAM branch and a launch level.
Hold at SS (worst 106.2 ps on release 1.2), setup into the write pins (150 ps
or more at SS, 45 ps left even with four levels), setup from the read data
(60 to 130 ps at SS, with the RAM clock unmoved), setup into the delayed
registers (improved by the later capture), shift paths out of a delayed group
(hold improved) and onto the RAM branch (none, since the branch clocks no
scan flop) held. The faults that were shown are listed in the following
table. Run r25 holds the trial of the launch levels on release 1.2's netlist,
and run r28 is release 1.3's sign-off run (runs/).

===  ==============================  ========  ==============================  ================================
#    Failing case                    Severity  Fix                             Test or run
===  ==============================  ========  ==============================  ================================
H1   A port register on a delayed    high      A port register is never        Trial r25: the weight map's leaf
     leaf: two levels move it                  delayed, and on a leaf shared   90 clocks port registers; only
     about 50 ps at SS, over the               with other registers only the   its 24 launching registers
     44.45 ps that a port register             launching registers' clock      moved. Sign-off clocks check
     may stray from the mean.                  pins move.                      (port skew) on the trial and on
                                                                               r28.
H2   A level delays every register   medium    Shared leaves keep their other  Trial r25 through the whole
     on the leaf, so their data                registers in place (H1). The    flow: 241 hold buffers in all
     and scan inputs lose hold:                delayed registers' own inputs   against 709, none at a RAM pin;
     with two levels 7 data pins               are left to hold repair, and    sign-off hold at FF on the
     fall under the 10 ps margin               the buffer count is given net   trial.
     of global routing and 246                 over every stage.
     scan inputs at 20 to 30 ps
     go negative where the chain
     enters the group.
H3   The 15 ps target and the        medium    The section marks the figures   Sign-off hold at FF on the
     claim of no RAM hold buffer               as the tree stage's estimate    trial's RAM pins against the
     rest on the tree stage's                  and gives the whole flow's      tree stage (r25); the margins
     estimate: with a bare path of             count. The target is 25 ps,     stay those of the stages.
     35 ps and need 52 to 56 ps,               15 ps over the 10 ps margin of  Global route's RAM pins and
     two levels leave 7.5 ps.                  global route, since 15 ps left  the hold buffers by class on
                                               195 weight RAM pins to hold     release 1.5 (r40, r42).
                                               repair in r40.
H4   The text called three           low       Reworded: steps of up to four,  Tree stage log of the trial
     iterations three levels of one            a delay of one to three         (r25); warning lines in the
     buffer each, said a level                 buffers, the load on the tree   script.
     moves nothing else, and said              net that a step hangs from, a
     a chain meets a capture one               shift path as many buffers
     buffer later. The loop also               later as the group is deep.
     stopped silently at its cap.              The loop now warns at its cap
                                               and where no register may
                                               move.
H5   The section gave one arrival    low       The section gives the early     r25 weight RAM hold reports at
     of about 137 ps for both the              and late arrivals and the       FF and SS.
     RAM and its launching                     need, and the 56 ps data path
     registers, and the script and             of the release 1.3 layout.
     section disagreed on the data
     path (35 and 40 ps).
===  ==============================  ========  ==============================  ================================

Two cases were left to runs. Setup at SS from the delayed registers into
their other fan-out, where a level costs about 25 ps, and the gating check of
the weight RAM's gate, whose enable comes from the register that also
launches ce_in and may be delayed with it, are covered by the sign-off setup
and gating checks on the trial (r25).

Review of the tree's skew goal
==============================

Release 1.3's first sign-off run missed the mean clk_core insertion at SS by
0.8 ps (run r26), and the tree builder's skew goal went from 25 to 42 ps
(section Clock tree). The changed section and the tree stage's logs with
either goal were reviewed against the requirements alone. Setup at SS
(+22.6 ps against +19.3 ps), hold at FF between leaves and on shift paths
(+5.4 ps against +4.0 ps), hold into the RAM pins with the launch levels
(none padded, weight RAM 16.4 ps on the estimate) and the port registers on
the tree stage's estimate (23.2 ps with their derate) held. The faults that
were shown are listed in the following table.

===  ==============================  ========  ==============================  ================================
#    Failing case                    Severity  Fix                             Test or run
===  ==============================  ========  ==============================  ================================
K1   A port register on a leaf 42    medium    The goal stays 42 ps, since a   Sign-off clocks check, port skew
     ps from the mean, which the               lower one brings back the       at SS, TT and FF (r28). Not
     goal allows, strays 53.3 ps               balancing to the latest. The    done: no tree-stage bound on
     at SS with its 5% derate,                 section states the bound with   port registers' leaves.
     over the 44.45 ps bound.                  the derate and that the port
                                               skew check, not the goal,
                                               holds it.
K2   The section blamed two more     low       Reworded from the logs: the     Tree stage logs of r26 and r28.
     levels for the late tree, but             same nine levels, 246 leaf
     with 42 ps the tree has as                buffers for 266, 14,920 um of
     many levels and arrives                   wire for 15,400 um, 34.6 ps
     34.6 ps earlier.                          earlier.
K3   The section said that the       low       The section gives r28's two     Tree stage log of r28.
     release 1.3 layout needed no              steps and seven buffers.
     launch level, which r26 held
     but r28 does not.
===  ==============================  ========  ==============================  ================================

Review of the spare cells
=========================

The spare reserve of release 1.4 changes the floorplan, and its first plan
(section Spare cells as it stood for run r30) was reviewed against the
requirements alone, on three cases: a change of 30 gates and two registers in
a lane accumulator at the densest point of the logic, a change that needs a
register in the clk_cfg domain, and the reserve's leakage and SLVT share in
idle and at full load. The cluster's area, the reserve's size and leakage and
the leg delay of the plan were found right. The faults that were shown are
listed in the following table. The plan of run r31 carries the fixes, and
the release's (run r35) ties the spare flops' clocks too, after run r34
showed their clock power.

===  ==============================  ========  ==============================  ================================
#    Failing case                    Severity  Fix                             Test or run
===  ==============================  ========  ==============================  ================================
S1   A 30-gate, two-register         high      A cluster holds 25 gates and    Own spare check: reach and
     change at the densest point               two flops (19 before), so such  cluster cells (r31). Not done:
     finds 19 gates and two flops              a change takes the nearest      no trial change was made, and
     within 30 um, and the rest                cluster and one more within     paths that close within a few
     52 to 78 um away, at 114 to               52 um. The section gives the    tens of ps stay outside what a
     150 ps a gate, beyond the                 delay of a spare at 30 and      spare can reach.
     accumulators' slack.                      52 um and states that such
                                               paths are out of reach.
S2   The section's remedy, sizing    high      The remedy is gone. The spares  Own spare check: cluster cells
     a neighbour, changes a base               are LVT, with x2 NAND2 and      and flavour (r31).
     layer, and the reserve had                NOR2, an INVx4 and two BUFx4
     only x1 gates and RVT cells.              in each cluster.
S3   No spare flop was sure to be    high      The inventory gives each spare  Own spare check: at least four
     on clk_cfg beside the                     flop's nearest clk_cfg and      free flops within 30 um of a
     register file, and a new bit              clk_core leaf, and the check    clk_cfg leaf (r35). That item
     had no reset.                             requires four free flops near   was seen to fail with a minimum
                                               a clk_cfg leaf. The section     of 100 (r31).
                                               gives the reset through a NOR2
                                               or AOI21 on D.
S4   Counting the RVT spares in      high      The SLVT share is counted over  Own SLVT check and the CI
     the SLVT share lowers it by               the functional cells, the       flavour report (r34, r35).
     0.8 points at 32%, which                  spares left out by name.
     relaxes the limit.
S5   One TIELO drove 47 inputs,      medium    One TIELO for each 32 inputs,   Sign-off electrical check (r30,
     which any fanout limit under              two in a cluster. Neither the   r35).
     47 would fail on nets that                kit's Liberty nor the
     repair may not mend.                      constraints limit fanout.
S6   The spare flops were not held   medium    Every spare is held from its    Own spare check (r31, r35);
     before the clock tree, and the            creation, and the flops' clock  fault spare_cluster_removed
     check could not see a swapped             pins are tied, so the tree      (r35).
     or missing spare.                         builder never connects them.
                                               The check compares each
                                               cluster with the planned
                                               cells.
S7   The check took any flop that    medium    A free flop drives nothing and  Own spare check (r31, r35);
     drives nothing as free, even              has every input, its clock      fault spare_cluster_removed
     with an open clock or untied              included, tied. Not done: the   (r35).
     D, and was not seen to fail.              check does not place a 30-gate
                                               change.
S8   The spare flops' clock power    low       Measured (r34): with the        Own power check and hand-off
     was not stated. Spares on                 flops clocked, the clock        power report (r34, r35).
     ungated clocks draw it in                 network drew 3.706 mW at full
     idle too.                                 load, over its 3.5 mW target.
                                               The flops' clock pins are now
                                               tied, and a change connects
                                               one to a leaf.
S9   A used spare's scan link and    low       The section gives the hold      Not done: no trial change puts
     new paths had no hold rule,               rule, the delay cells (BUFx4    a spare on a chain.
     and the unchained flops were              and INVx2 pairs) and the chain
     not named as exempt.                      insertion, and the scan checks
                                               leave the spares out by name.
S10  The derivation took 30 um as    low       The derivation now starts from  Section Spare cells; own spare
     given, left out the output                the 30 um limit, counts the     check (r31).
     slew, miscounted a smaller                slew, gives the core size, the
     reach's cost and the table's              cost of half the reach and the
     area column.                              column as a row total.
===  ==============================  ========  ==============================  ================================

Review of the frame-centre coordinates and the reset masks
==========================================================

Release 1.5 moves the coordinate origin to the frame centre, with y in units
of 2^-8, and masks each handshake output with both of its domain's reset
synchroniser copies. The changed sections (Arithmetic and Resets of the
specification, Resets of the interface specification) were reviewed against
the requirements alone. The cases were the corner blocks with saturated
motion and parameters at their extremes, every monomial's row, the sums'
headroom, and each pin's assertion and release with either copy taking the
change one edge early or late, at each of the three ports. The frame-centre
formula (exact for every block), every width and range, the narrowed values,
the headroom bound, the rounding and division against the thesis, the minimum
reset length and the test-mode bypass were found right. The faults that were
shown are listed in the following table.

===  ==============================  ========  ==============================  ================================
#    Failing case                    Severity  Fix                             Test or run
===  ==============================  ========  ==============================  ================================
V1   The plan masked only the        high      The Resets section states that  Reset bench: the beat held
     outputs. With the port copy               the logic acts only on the      through release is taken once
     releasing one edge after the              port's own handshake, formed    and the field completes with no
     logic's, logic that formed its            from the masked outputs. The    status bit, for each copy one
     accept from its own ready                 RTL forms every accept, write,  edge late or early. The
     takes beat 0 twice                        read and pop from them.         AXI4-Lite accepts are formed
     (FIELD_LONG), and a COMMIT can                                            from the masked readies in the
     complete inside the logic                                                 RTL (gme_cfg_regs).
     unseen.
V2   The reset sequence's edges did  low       Edges count from the logic's    Reset bench, relative to the
     not say which copy they count             synchroniser; the masks can     logic's reset.
     from; with the port copy                  fall one edge earlier and rise
     leading, the masks fall one               one edge later (both
     edge before the reset.                    specifications).
V3   The first-transfer sentence     low       The vector beat completes on    Reset bench: the held beat by
     held for one skew only: with              the edge after the release      the second clk_core edge after
     the port copy last, the vector            edge, or the second where the   rst_core falls, the AXI4-Lite
     beat completes on the second              port's copy releases last; the  accesses by the fourth clk_cfg
     edge after the logic's                    AXI4-Lite transfer on the       edge.
     release.                                  second edge in both cases.
V4   "Beside the port registers"     low       The wording is dropped. The     Sign-off slack and port budgets
     cannot hold for clk_core,                 paths from both copies to the   on the routed layout (r42).
     whose masks reach vec_tready              handshake outputs are timed by
     on the west edge and                      the port budgets.
     res_tvalid on the east, 311 um
     apart.
V5   The sums' rounding bound left   low       The bound counts both           No test; the arithmetic stays
     out the monomials' rounding: a            roundings: 8,160 x (2^-25 +     bit exact.
     uniform pan with x2u at a tie             2^-31), about 2^-12.
     gives 2^-12, not 2^-18.
V6   Q18.30 broke the table's own    low       Renamed Q17.30, 17 integer      Document only.
     naming, in which m counts no              bits and the sign.
     sign bit.
===  ==============================  ========  ==============================  ================================
