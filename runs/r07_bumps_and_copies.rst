=========================================================
r07 Bump feed points and the RTL comparison of the copies
=========================================================

Both open items of r05 were taken up on the same layout (commit ee99d4f),
with single checks of the sign-off command and the layout estimate.

IR drop
=======

VSS dropped 3.5 times more than VDD on average through the same mesh. The
current files of r05 showed why: the summed current in VSS's M9 straps was
2.36 A against 0.49 A in VDD's, so VSS current ran a long way along M9. The
feed points stood at a fixed offset from the core's bottom edge, which put the
VDD points 2 um from a VDD M8 strap but the VSS points 10.5 um from the
nearest VSS M8 strap. Every bump now stands on a crossing of its rail's M8 and
M9 straps (commit c708953), and the phase of each rail's bump grid is the one
whose outermost bumps lie nearest the core edges.

The following table compares the two placements on the r05 layout, first with
the layout tool's own solver at a flat activity, then with the sign-off
command's ir check (``--only ir``).

.. table:: Drop before and after the move

   ==========================  ============  ============  ============  ============
   Run                         VDD before    VDD after     VSS before    VSS after
   ==========================  ============  ============  ============  ============
   Estimate, worst (mV)        10.7          10.0          12.7          7.0
   Estimate, average (mV)      4.1           3.2           6.7           3.2
   Sign-off ir, worst          2.84%         1.81%         4.43%         1.33%
   ==========================  ============  ============  ============  ============

::

   drop/VDD  1.81 % (at most 3), 12.7 mV at clkbuf_ram_3 (185.841, 237.33)
   drop/VSS  1.3304 % (at most 3), 9.31 mV at clkbuf_0__010133_ (238.464, 104.76)

RTL comparison
==============

The rtl check of r05 left 722 registers of the final netlist without a
partner (the 706 register copies and 16 registers that the RTL names after the
top level's nets) and 2,020 registers that read them unmatched. Each copy
shares its register's D, CLK, SI and SE nets, and equiv pairs all of them
against the synthesized netlist. Three runs of ``--only rtl,equiv`` followed:

.. table:: RTL comparison runs

   ============================================  ========  ==============================
   Netlist                                       equiv     rtl
   ============================================  ========  ==============================
   Routed, copies named X$_DFF_P__cloneN (r05)   pass      2,020 registers unmatched
   Routed, copies renamed to X_cloneN            pass      2,020 registers unmatched
   Placed, before the copies                     pass      pass, 1,802 of 29,486 points
                                                           on random cycles
   ============================================  ========  ==============================

The renaming was made in a copy of the DEF only, and changed nothing, so the
flow keeps the names. Without the copies the comparison passes, the 16
renamed registers included, so the copies are the whole cause. The help of
the command says that cloned registers are handled, so the routed variant's
rtl item stands open with a 'tool:' reason. ``make signoff`` runs rtl and
equiv on the placed variant beside the full run (commit defab66). Together
with equiv on the routed layout, this proves the routed netlist against the
synthesized netlist, the synthesized netlist against the placed one, and the
placed one against the RTL.

Not run
=======

Only ir, rtl and equiv were run here. The full sign-off of these changes is
r08.
