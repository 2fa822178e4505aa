=========================================================
Douz-GME runs
=========================================================

Each run that decided something has a record beside this table. Setup slack
is at SS and hold slack at FF, both in the functional mode; figures before the
clock tree have ideal clocks. Area is the cell area with the RAMs, in um2.

.. table:: Runs

   ====  =======  ======================  =========  =========  ========  ========  =====  ======
   Run   Commit   Stage reached           WNS (ps)   TNS (ns)   Hold      Overflow  DRC    Area
   ====  =======  ======================  =========  =========  ========  ========  =====  ======
   r01   a34ee65  synthesis, 12 and 8     -17, -19   n/a        n/a       n/a       n/a    39,099 / 38,493
   r02   58bcee4  placement, 12 lanes     -37.5      -0.47      -9.1      n/a       n/a    n/a
   r03   79441af  GDS, 8 lanes            +29.8      0          +10.8     0         0 (1)  40,949
   r04   707c9ab  sign-off, all checks    +29.8      0          +10.8     0         116    40,949
   r05   ee99d4f  sign-off, all checks    +29.8      0          +10.8     0         116    40,949
   r06   a9d27be  drc and lvs of the GDS  n/a        n/a        n/a       n/a       0      40,949
   r07   defab66  ir, rtl, equiv on r05   n/a        n/a        n/a       n/a       n/a    40,949
   r08   defab66  make signoff, clean     +29.8      0          +10.8     0         0      40,949
   r09   e17692a  make signoff, clean     +29.8      0          +10.8     0         0      40,949
   r10   45e7bd6  drc, four more draws    n/a        n/a        n/a       n/a       0      40,949
   r11   1ada086  GDS, scratch, slack     +34.4      0          +12.8     0         n/a    40,835
   r12   90c4326  make signoff, clean     +34.4      0          +12.8     0         0      40,835
   r13   c6e76db  make signoff, clean     +30.4      0          +12.9     0         0      40,835
   r14   c6e76db  release bars of r13      +30.4      0          +12.9     0         0      40,835
   r15   733cd56  ECO of 1.1, checks      +30.3      0          +12.9     0         0 (1)  40,835
   r16   b06d38e  make signoff, clean     +30.3      0          +12.9     0         0      40,835
   r17   b06d38e  release bars of r16     +30.3      0          +12.9     0         n/a    40,835
   r18   5ac35df  ECO netlist, equiv      n/a        n/a        n/a       n/a       n/a    40,835
   r19   fe5c73c  make signoff, clean     +30.3      0          +12.9     0         0      40,835
   r20   fe5c73c  release bars of r19     +30.3      0          +12.9     0         0      40,835
   r21   fe5c73c  causes on r19's build   n/a        n/a        n/a       n/a       n/a    40,835
   r22   297d884  1.2 layouts, trials     +27.0      0          +6.0      0         0 (1)  40,604
   r23   cc0154a  make signoff, clean     +27.0      0          +6.0      0         0      40,604
   r24   cc0154a  release bars of r23     +27.0      0          +6.0      0         0      40,604
   r25   68f99db  causes, 1.3 trials      +19.3      0          +4.0      0         0 (1)  40,446
   r26   68f99db  make signoff, clean     +19.3      0          +4.0      0         0      40,446
   r27   68f99db  release bars, stopped   n/a        n/a        n/a       n/a       n/a    40,446
   r28   905e153  make signoff, clean     +22.6      0          +5.4      0         0      40,428
   r29   905e153  release bars of r28     +22.6      0          +5.4      0         0      40,428
   r30   9c99719  spare plan 1, checks    +25.1      0          +5.4      0         n/a    40,650
   r31   ea922ce  spare plan 2, GDS       n/a        n/a        n/a       0         n/a    40,691
   r32   905e153  timers on r28's layout  +22.6      0          +5.4      n/a       n/a    40,428
   r33   bee0db6  GDS, own power, trial   +26.0      0          +7.9      0         n/a    40,701
   r34   bee0db6  make signoff, stopped   +26.0      0          +7.9      0         n/a    40,701
   r35   3c910ab  make signoff, clean     +30.1      0          +7.9      0         0      40,732
   r36   812f5b3  make signoff, clean     +30.1      0          +7.9      0         0      40,732
   r37   812f5b3  release bars of r36     +30.1      0          +7.9      0         0      40,732
   r38   6c0f0f6  1.4 again, GDS, timing  +30.1      0          +7.9      0         n/a    40,732
   r39   f3ea15f  make signoff, stopped   +23.8      0          +8.0      0         n/a    n/a
   r40   94747b2  make signoff, clean     +15.0      0          +5.1      0         0      40,809
   r41   516c689  make signoff, stopped   +8.2       0          +7.8      0         n/a    40,808
   r42   9bb11fa  make signoff, clean     +8.8       0          +5.5      0         0      40,808
   r43   9bb11fa  release bars of r42     +8.8       0          +5.5      0         0      40,808
   ====  =======  ======================  =========  =========  ========  ========  =====  ======

(1) The router's own checker. r01's slack is the synthesis estimate.

runs/signoff.csv holds the figures that the sign-off command wrote in r42
for release 1.5 (``--record``). runs/r42_clones.txt, runs/r36_clones.txt,
runs/r28_clones.txt, runs/r23_clones.txt, runs/r16_clones.txt,
runs/r13_clones.txt and runs/r08_clones.txt list the register copies of the
release 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 layouts and of the earlier copy stage,
each copied from the layout's report. r11's figures are those of its second layout. r22's figures
are those of its last layout, which r23 rebuilt byte for byte, and r25's
those of release 1.3's first layout, which r26 rebuilt byte for byte. r27,
the release bars of r26, was stopped after eight minutes, once r26's miss
was found. r33's and r34's layouts are the same, as are r35's and r36's, and
their slack figures are those of the sign-off runs. r34 was stopped after 34
minutes, once r33 had shown its clock power. r31's layout was judged only by
the layout tool, the placed checks and the own spare check.
r38 rebuilt release 1.4's layout byte for byte, and its slack figures come
from a sign-off timing run on it. r39 was stopped after its crossing check
failed and its own power check had run; its slacks are those of its sign-off
timing, on a netlist that r40 replaced. r41 was stopped once its electrical
check had failed. The layouts of r42 and of trial t4 (run record r42) are the
same.
