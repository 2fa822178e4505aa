==========================================================
r13 and r14 Release 1.0: make signoff and the release bars
==========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit c6e76db in the work folder (r13), which adds the SLVT recovery of r12
to the layout. Once its layout was built, ``signoff run
signoff/douz_gme.toml --release -j 6 --out build/signoff_release`` judged the
same build (r14). The final DEF is byte for byte that of the scratch layout
that r12's fix was measured on.

Verdicts
========

::

   r13  SIGNOFF PASS douz_gme-routed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   r14  SIGNOFF PASS douz_gme-routed: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   r14  PASS  record       21 of 21 items passed, 0 s

r13 took 86 minutes and exited 0, r14 74 minutes beside it. r13 wrote
runs/signoff.csv (``--record``) a quarter of an hour before r14 read it, so
r14's record check compared the release build with the figures of r13. At
the release bars the extra gate bench does not count: r14's mutant check
caught 26 of 30 and 18 of 20 with the design's bench, and lists the pipeline
gate's mutant among its survivors, while r13 caught 27 of 30 with the gate
bench.

Figures
=======

The following table gives the main figures of the release against r09, the
last full run of the earlier layout.

.. table:: Release figures

   ===========================  ====================  ====================
   Figure                       r09                   r13
   ===========================  ====================  ====================
   Setup slack, SS              +29.8 ps              +30.4 ps
   Hold slack, FF               +10.8 ps              +12.9 ps
   Shift setup slack, SS        +1.30 ns              +1.31 ns
   IR drop, VDD and VSS (e)     1.81%, 1.33%          1.97%, 1.76%
   Clock slew                   24.8 ps               23.0 ps
   Port skew                    23.2 ps               16.7 ps
   Power, workload (e)          96.40 mW              96.25 mW
   Placed cells                 73,740                73,777
   Register copies              706 of 304 registers  293 of 90 registers
   Die area                     77,334 um2            77,334 um2
   ===========================  ====================  ====================

::

   drop/VDD  1.9673 % (at most 3), 13.8 mV at clkbuf_ram_3 (185.544, 240.03)
   drop/VSS  1.7583 % (at most 3), 12.3 mV at clkbuf_leaf_3_clk_core (176.904, 222.48)
   note: the deck ran on 160 of the die's 800 windows; --seed draws others
   note: not a full proof: 1819 of 30419 compare points rest on 20000 random cycles

The drop rose in both rails with the new placement and stays under 3%. The
worst VDD point is again the RAM clock buffer clkbuf_ram_3 at the top of the
field RAM row.

Own checks and hand-off
=======================

::

   stage_balance: PASS spread 19.3 ps (worst p14 26.7 ps, best p13 46.0 ps) against at most 130 ps
   power: PASS idle 2.035 mW is 10.2% of full load 19.879 mW (standard cells, at most 15%), 986 s
   SLVT share 30.0% against at most 32%: PASS
   clock_report: PASS (report only) build/own/clock_report.txt
   scan_shift: PASS 16 chains, 1226 shifts, 1 s
   reset_x: PASS netlist and RTL, reset 8 cycles, 1 s
   latency: PASS 17 cycles from field read to lane 0 phase-0 accumulate (expected 17, at most 40), 14 s
   handoff power: idle standard cells 10.2% of full load
   PASS handoff views read back

The hand-off wrote the six SDC files, which read cleanly, and both power
reports, and refused its five broken inputs. The clock report gives clk_core
latencies of 142.9 to 377.0 ps at SS. The register copies of this layout are
in runs/r13_clones.txt.

Not checked
===========

The DRC deck ran on the default 160 of 800 windows only. The RAMs' paths,
power and drop rest on their typical-only views. The comparison of the
hand-off SDC with the project's constraints was made on r09's layout, not on
this one.
