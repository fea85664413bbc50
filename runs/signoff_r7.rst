==============================================
Unbroken clean-checkout run r7
==============================================

1 Run
=====

r7 is ``make signoff NUM_CORES=8`` on a clean clone of commit 95ce660 with an
empty ``build/``, run once from start to end: synthesis, the base flow to GDS,
the two-round post-route repair, the hand-off views, the floorplan and clock
checks, the project's scripts and the whole ``signoff run``. It took
241 minutes of wall time, beside other runs on the machine, and ended
with exit status 0:

::

   SIGNOFF PASS otisco_cag: 31 passed; not applicable: lock, levels, faults
   real    240m46.754s

Commit 95ce660 differs from the flow of r6 only in the post-route repair's
rule for buffers at SRAM input pins, in the Liberty views committed in
``views/`` (``input_buffers_e3.rst``, section 5), and in the Makefile's
default thread count, now the 8 that r6 was given on its command line. lock had nothing to judge,
since the clone has no locked limits beside it. levels and faults had nothing
to judge, since the block has no hardened level and no fault is listed.
record compared the run's figures with ``runs/signoff.csv`` of the clone,
which still held r6's figures; each lies within the check's 2% (for a slack,
2% of the 12 ns period).

2 Repeatability
===============

The routed base database (``base/5_route.odb``) and the base final database
are byte for byte those of r6; no base stage's input changed. The
repair stage's databases after its first round (``eco/5_4_eco_1.odb``), after
its second (``eco/5_route.odb``) and the final one (``eco/6_final.odb``) are
byte for byte those of development run e4 (``input_buffers_e3.rst``), which
ran the same rule at the same thread count on a copy of r6's routed base. The
seven committed views, copied from e4, equal the ones r7 built:

::

   PASS  rebuilt      7 of 7 items passed, 4 s

The GDS files were not compared byte for byte with e4's; the DRC and LVS
checks compare r7's GDS with its database and passed.

3 Figures
=========

=============================== ==========================
Figure                          r7
=============================== ==========================
Verdict                         PASS, 31 passed
Setup, func, ss / tt / ff       +0.172 / +3.252 / +3.997
Hold, worst (shift, ff)         +0.056
Cell area                       393,869 um2
Power, workload, tt             89.3 mW
Static IR drop                  0.039%
DRC and router violations       0 and 0
Clock-pin slew                  124 ps
Hold-repair buffers             398, 1.02% of cell area
tt hold, func / shift           +0.174 / +0.092
Mutants, all / control          26 of 30, 17 of 20
=============================== ==========================

Every one of sign-off's 93 figures equals that of the release-bar run on
e4's layout (section 4) but the bench's run time, 92.1 s in place of 87.8 s.

Clock insertion and skew at ss from the project's script, in ns as
insertion / skew: ``pix_clk`` 3.374 / 0.565, ``ras_clk`` 2.552 / 0.363,
``pclk`` 2.160 / 0.296, ``shift_clk`` 3.686 / 0.565. The scan shift
simulation passed on all eight chains, with and without the reset pins
asserted, and the four-state reset check passed.

4 Release bars
==============

``signoff run --release`` ran on e4's layout, which equals r7's byte for byte,
from the project's checkout at commit a46d5e9 (six threads, 40 minutes,
beside r7), and then on r7's own build from the project's checkout at commit
03c046f, the commit of this record (eight threads, 43 minutes, beside a CI
run). Both gave SIGNOFF PASS: 32 checks passed, lock (the locked limits),
rebuilt and record among them, and levels and faults had nothing to judge.
The second run's 93 figures equal r7's but the bench's run time (91.9 s).

::

   SIGNOFF PASS otisco_cag: 32 passed; not applicable: levels, faults

``.ci/run`` on a clean clone of 03c046f, with an empty HOME, gave
``ci: 8 passed, 0 failed``.

A third release-bar run used r7's build from the project's checkout at
commit c3ff2c5, after run b1 and the Makefile's grouped SRAM view target
(eight threads, 42 minutes, alone on the machine). It gave SIGNOFF PASS with
32 checks passed, and its 93 figures equal r7's but the bench's run time
(93.7 s). ``.ci/run`` on a clean clone of 483dcdb, whose files equal
c3ff2c5's but the README, gave ``ci: 8 passed, 0 failed``.

5 What remains
==============

Setup at ss now has 172 ps of margin, on a path to an SRAM's chip select
whose SRAM timing comes from the kit's typical-only Liberty view, and
``pix_clk`` skew at ss is 0.565 ns against its 0.6 ns limit. Neither fails a
check. The mutant survivors have no test (README).
