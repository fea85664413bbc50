=======================================================
Narrower SRAM input-buffer rule, development run e3
=======================================================

1 Cause
=======

The signed-off layout (run r5, ``signoff_r5.rst``) meets setup at ss with
36 ps to spare. Its worst path ends at ``u_labeler/u_feature_b/u_macro/csb1``
and passes the ``buf_8`` that the post-route repair puts beside every SRAM
input pin whose driver stands more than 200 um away. That rule buffers 220
pins, and the buffer adds about 0.4 ns to this path. Only the nets that carry
antenna diodes, or whose pin is over its slew limit, need the buffer: those
are the nets whose strings of diodes broke the slew limit in run r4.

2 Change
========

``e3_input_buffer_rule.patch`` (against ``flow/eco.tcl`` of commit 4c5e275)
keeps the distance test and adds the second condition: a far pin gets the
buffer only when its net has antenna diodes or the pin is over its slew limit
in the corner extraction. The slew test moves ahead of the pin loop so that
both steps use it. When e3 and e4 ran, the patch was not part of the flow;
commit 95ce660 made it so (section 5).

3 Run
=====

e3 ran ``make eco NUM_CORES=3`` on a copy of r5's build, whose routed base
database is byte for byte that of r5 and of r6, with the patch applied to
commit 4c5e275. ``signoff run --only`` then judged its layout on 25 checks
(parasitics, slack, electrical, clocks, antenna, routing at three threads;
then structure, equiv, frozen, placement, macros, grid, power, ir, drc, lvs,
corners, sdc, constrained, exceptions, goals and record; then rtl,
crossings and gatesim at four threads). All passed but goals, which failed
only because its bench figure comes from the bench check, left out here with
the other function checks. Those do not read the layout. rebuilt was not run,
since e3 built no hand-off views.

The first round buffered 48 pins in place of 220, and removed all 792 diodes
as before, since every net with diodes is among the 48:

::

   [INFO FLW-0988] 48 SRAM input pins get a buffer at the pin, 792 antenna diodes removed from their nets
   [INFO FLW-0980] ECO changes: 170 cells added, 792 removed, 241 resized, 124 moved, 1080 nets to route (19 clock)

The table below compares e3 with r5. Setup is sign-off's worst at ss in
mode ``func``, hold the worst over both modes and all corners.

============================== ============ ============
Figure                         r5           e3
============================== ============ ============
SRAM input pins buffered       220          48
Round 2 start WNS (flow), ns   -0.047       +0.070
Setup at ss, ns                +0.036       +0.172
Hold, ns                       +0.056       +0.056
Cell area, um2                 396,330      393,869
DRC, antenna, routing          0, 0, 0      0, 0, 0
LVS                            clean        clean
Slew, capacitance, fanout      0 over       0 over
IR drop, VPWR                  0.039%       0.039%
Power, mW                      89.33        89.32
============================== ============ ============

The worst setup path of e3 runs from ``u_labeler/u_union_table/pending[64]``
to ``u_labeler/u_feature_a/u_macro/csb1``, without a pin buffer.

4 Run e4 at eight threads
=========================

e4 ran the same repair with the patch on commit 6a4a231 at eight threads, the
Makefile's default, on a copy of the routed base (byte for byte that of r6),
then the rest of ``make signoff``: hand-off views, the project's scripts and
the whole ``signoff run`` (73 minutes, beside other runs). Its sign-off
figures equal e3's (setup +0.17163 ns at ss, hold +0.055763 ns, cell area
393,869 um2). It gave:

::

   SIGNOFF FAIL otisco_cag (not signed off): 31 passed; failed: rebuilt; not applicable: levels, faults

rebuilt failed as it must: the committed Liberty views are r6's, and e4's
differ in 95 to 216 entries a file. The LEF abstract is equal. The project's
scripts passed: clock skew at ss ``pix_clk`` 0.565 ns (r6 0.572), hold
buffers 1.02% (398 cells), tt hold +0.174 / +0.092 ns in func / shift, and
the scan shift and reset checks.

5 Adoption
==========

Commit 95ce660 applied the patch to ``flow/eco.tcl`` and copied e4's six
Liberty views to ``views/`` (its LEF abstract equals the one there). From a
checkout of 95ce660 on e4's build, ``signoff run --record`` (six threads,
50 minutes) then gave:

::

   SIGNOFF PASS otisco_cag: 31 passed; not applicable: levels, faults, record

with rebuilt passing 7 of 7, and wrote the figures of ``runs/signoff.csv``
(commit a46d5e9): setup +0.171628 ns at ss, hold +0.055763 ns, cell area
393,869 um2, power 89.316 mW. Run r7 (``signoff_r7.rst``) then built the
layout from a clean checkout of 95ce660 with ``make signoff``.
