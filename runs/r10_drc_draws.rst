=========================================================
r10 DRC on four more window draws
=========================================================

The sign-off's drc check runs the deck on a fifth of the die's 800 windows of
10 um, drawn by the seed. Runs r08 and r09 used the default draw. The same
final layout (its DEF is byte for byte that of r05, r08 and r09) was checked
on four more draws with ``signoff run signoff/douz_gme.toml --only drc --seed N``
for N = 2 to 5, one core each, beside r09.

.. table:: DRC of the further draws

   ====  ========  ===============  ========================
   Seed  Windows   Judged markers   Stock-rule markers
   ====  ========  ===============  ========================
   2     160       0                87,880
   3     160       0                88,330
   4     160       0                90,719
   5     160       0                88,275
   ====  ========  ===============  ========================

::

   PASS  drc          3 of 3 items passed, 9489 s
           note: the deck ran on 160 of the die's 800 windows; --seed draws others
           note: 87880 markers lie in 15 rules that stock blocks break too, and are not judged

The report does not name the windows that each draw took, so the overlap of
the five draws was not measured. If each draw is an independent fifth, they
cover about two thirds of the die (1 - 0.8^5 = 67%). The rest of the die has
not been checked by the deck.
