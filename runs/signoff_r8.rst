==============================================
Fixed outline, edge-fed IR and release bars: r8
==============================================

1 Run
=====

r8 is ``make eco handoff check-floorplan clock-insertion NUM_CORES=8`` on a
clean clone of commit f2a5e22 with an empty ``build/``, in which the flow sets
the outline fixed at RTL freeze in place of deriving it from the synthesis.
It took 121 minutes of wall time, beside three helper tasks of up to four
threads, and ended with exit status 0. The project's checks and the
release-bar sign-off run followed on the same build from the project's
checkout at commit 3690b54 (section 4).

2 Outline and repeatability
===========================

The floorplan step reports the 48 % core of the netlist against the fixed
one:

::

   [INFO FLW-0900] cells 307293 um2 (5788 flops at scan size), macros 1901004 um2, tap share 0.0164
   [INFO FLW-0900] derived core 4.696 mm2 for 48% utilization; fixed core 2150.50 x 2184.16 um (4.697 mm2), aspect 1.016
   [INFO FLW-0900] estimated starting utilization 47.99% of the fixed core

The floorplan check measured a die of 2170.74 x 2205.92 um, a core of
2150.50 x 2184.16 um and a starting utilization of 47.92 %, and gave PASS.
The synthesized netlist and every figure of the flow equal r7's. The hand-off
LEF and all six hand-off Liberty views that ``make handoff`` built are byte
for byte the ones committed in ``views/`` from r7, and the picture of the
final layout drawn by ``make layout-png`` is byte for byte r7's
(``otisco_cag_routed.png``), so the outline, the rows, the pins and the macro
places did not move. r7's databases no longer exist, so they were not
compared directly. Chain lengths (pix 933/933/934/933/934, ras 328/328,
pclk 463), insertion and skew at every corner, and the sign-off figures of
``runs/signoff.csv`` are r7's.

The floorplan check was given three bad inputs and failed on each (exit 1):

::

   core width set to 2151.42 um:
   FAIL core set to 2151.42 x 2184.16 um, not 2150.50 x 2184.16 um
   die widened by 0.92 um in a copy of 3_place.odb:
   FAIL die (0, 0, 2171660, 2205920) dbu differs from the fixed outline (0, 0, 2170740, 2205920)
   placed database given as the start (49.15 %):
   FAIL starting utilization 49.15%, not within 0.5 point of 48%

``scripts/ir_feeds.tcl`` stops on a database without supply pins
(``no block pin VPWR``, on the database before the grid) and writes nothing.

3 Static IR drop fed at the strap ends
======================================

``make ir-feeds`` wrote 160 feed points for each net, one at each end of the
80 met5 straps, equal to the committed ``signoff/otisco_cag.feeds.toml``. The
ir check fed each net at those points alone:

::

   note: static, with ideal supplies: VGND at the 160 points of power.sources; VPWR at the 160 points of power.sources
   VPWR  Worstcase IR drop: 3.52e-03 V   Percentage drop  : 0.20 %
   VGND  Worstcase IR drop: 3.65e-03 V   Percentage drop  : 0.20 %

The specification's hand estimate (*Otisco-CAG plan*, section 13.5) gives
3.0 mV along the straps plus 0.70 mV below them, about 3.7 mV. The run gives
3.65 mV on VGND and 3.52 mV on VPWR, against the block's own 27 mV (1.5 %)
and the 54 mV (3 %) limit, so the grid stays as it is.

============================ ================== ==================
Figure                       r7, fed along      r8, fed at the
                             every strap        strap ends
============================ ================== ==================
Static IR drop, worst net    0.70 mV (0.039 %)  3.65 mV (0.20 %)
Power, workload, tt          89.3 mW            89.3 mW
============================ ================== ==================

4 Release bars
==============

At commit 3690b54 (the outline goal in the locked limits, the IR feeds, the
SRAM collision assertions and the state dump), ``make project-checks`` on
r8's build passed: scan shift of all eight chains with and without the
resets asserted, the state dump at three stop points (5,786 bits each, every
SRAM word unchanged, clocks restarted), the four-state reset check, the
hold-buffer share (1.02 %, 398 buffers) and tt hold (+0.174 ns func, +0.092 ns
shift). ``signoff run --release -j 8`` then gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  ir           2 of 2 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 1099 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otisco_cag: 32 passed; not applicable: levels, faults

The checks and the run took 28 minutes. goals held ``die_area_um2`` at
4,788,479 um2 against the locked 4,790,000, ``ir_drop_pct`` at 0.20 against
the project's 1.5, and ``bench_row_cycles`` at 512. rebuilt compared the
generated feed points as well as the views. Every other figure equals r7's.

In this run sign-off's rule for unused reads set mutant 23 aside, without
proof, and drew another, so the first draw caught 27 of 30 (90 %); in the
mutant run m1 under heavier load its analysis did not finish and 23 stood as
a survivor (``collision_checks.rst``). The control draw caught 17 of 20 in
both. The survivors here are 6, 31, 32, 90, 93 and 99.

5 Not checked
=============

r8's databases were not compared with r7's, which no longer exist. DRC and
LVS treat the SRAMs as the kit's black boxes, and density was not checked
(sign-off's notes). SRAM timing rests on the typical-only Liberty view.
