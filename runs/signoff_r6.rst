==============================================
Unbroken clean-checkout run r6
==============================================

1 Run
=====

r6 is ``make signoff NUM_CORES=8`` on a clean clone of commit 4c5e275 with an
empty ``build/``, run once from start to end: synthesis, the base flow to GDS,
the two-round post-route repair, the hand-off views, the floorplan and clock
checks, the project's scripts and the whole ``signoff run``. It took 260
minutes of wall time, beside other runs on the machine, and ended with exit
status 0:

::

   SIGNOFF PASS otisco_cag: 31 passed; not applicable: lock, levels, faults
   real    260m23.892s

Commit 4c5e275 differs from the flow of r5 only in that the hand-off Liberty
views and LEF abstract are committed in ``views/``, sign-off compares them with
the ones just built (``[[rebuilt]]``), and ``make signoff`` builds the views
before the sign-off run. lock had nothing to judge, since the clone has no
locked limits beside it. levels and faults had nothing to judge, since the
block has no hardened level and no fault is listed.

2 Repeatability
===============

The routed base database (``base/5_route.odb``), the base final database and
the repaired final database (``eco/6_final.odb``) are byte for byte those of
r5, and the synthesized netlist as well. The GDS files differ in their bytes
and were not compared further. The DRC and LVS checks compare the GDS with
the database and passed. The seven committed views equal the ones r6 built:

::

   PASS  rebuilt      7 of 7 items passed, 1 s

3 Figures
=========

Every one of sign-off's 93 figures equals r5's (``signoff_r5.rst``,
section 4) but the bench's run time, 75.3 s in place of 78.6 s. The project's
scripts gave r5's figures as well. The table below gives the main ones.

=============================== ==========================
Figure                          r6
=============================== ==========================
Verdict                         PASS, 31 passed
Setup, func, ss / tt / ff       +0.036 / +3.254 / +4.001
Hold, worst (shift, ff)         +0.056
Cell area                       396,330 um2
Power, workload, tt             89.3 mW
Static IR drop                  0.039%
DRC and router violations       0 and 0
Hold-repair buffers             399, 1.02% of cell area
tt hold, func / shift           +0.172 / +0.102
Mutants, all / control          26 of 30, 17 of 20
=============================== ==========================

Clock insertion and skew at ss, in ns as insertion / skew: ``pix_clk``
3.379 / 0.572, ``ras_clk`` 2.551 / 0.407, ``pclk`` 2.162 / 0.298,
``shift_clk`` 3.691 / 0.572. The scan shift simulation passed on all eight
chains, with and without the reset pins asserted, and the four-state reset
check passed.

4 What remains
==============

The items of ``signoff_r5.rst``, section 5, stand, except the two that r6
closes: ``make signoff`` has now run unbroken on one commit, and the hand-off
views are judged by ``[[rebuilt]]``. Development run e3
(``input_buffers_e3.rst``) shows a way to the larger setup margin.

5 Release bars
==============

``signoff run --release`` then ran on r6's layout from the project's checkout
at commit 6a4a231 (eight threads, 53 minutes) and gave SIGNOFF PASS: 32
checks passed, lock (the locked limits) and rebuilt among them, and levels
and faults had nothing to judge.

::

   SIGNOFF PASS otisco_cag: 32 passed; not applicable: levels, faults
