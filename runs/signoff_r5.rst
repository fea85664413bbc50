=======================================================
Post-route repair in two rounds, clean-checkout run r5
=======================================================

1 Runs
======

The routed layout of ``signoff_r4.rst`` (run eco) failed sign-off on 62 slew
misses at ss and on setup at ss by 55 ps. Both came from the post-route
repair stage, and this record gives the changes to that stage and the runs
that judged them.

r5 is ``make signoff NUM_CORES=8`` on a clean clone of commit 867a073 with
an empty ``build/``. The base stages (synthesis to GDS) ran unchanged; their
files did not change from 867a073 to the commits that followed, and the
routed base database is byte for byte that of r4. Once the base stages were
done, the make was stopped and started again on commit 4b19041, so that the
repair stage, the project's scripts and ``signoff run`` ran with the current
Makefile. The pending list was then removed (commit fee1267) before
``signoff run`` started.

e2 was the development run of the two-round repair on r4's routed base: its
first round came from commit f97d5cd and its second from commit bdb0989, at a
setup margin of 50 ps. ``signoff run --only`` judged its layout on the 22
layout and timing checks (six threads).

2 Changes to the repair stage
=============================

Reading of the parasitics
  The stage read the flow's own extraction, which uses the platform's
  nominal rules and no via resistance, and saw setup 0.26 ns better at ss
  than sign-off's slow extraction. It now reads the kit's calibre extraction
  of each corner (maximum RC for the slow corner, minimum for the fast one)
  with the kit's nominal cut resistances (``flow/corner_rc.tcl``,
  ``flow/eco_extract.tcl``). On r4's routed base the flow then read +0.039 ns
  of setup at ss, as sign-off did.

SRAM input pins on long nets
  The SRAMs' data pins face away from much of their logic, so 220 input pins
  were driven from more than 200 um away by nets that run around the macro.
  The router's antenna repair had hung 792 diodes on these nets, up to 53 on
  one, which gave the slew misses of up to 1.27 ns. Each such pin now gets a
  ``buf_8`` just outside the keep-out beside it, and the net's diodes are
  removed; the long wire then ends at a gate area of 0.74 um2 in place of the
  SRAM pin's 0.06. The remaining diodes are numbered again, since the
  router's antenna repair crashed (signal 11 in
  ``RepairAntennas::setDiodeLoc``) when the name that it gives a new diode,
  ``ANTENNA_<count + 1>``, was taken.

Long nets over the slew limit
  After repair_design, a net whose driver stands more than 200 um from its
  loads over the slew limit gets a ``buf_8`` halfway, which takes those
  loads. repair_design buffers along a straight line and left such nets,
  routed around a macro, over the limit.

Two rounds and a margin
  Rerouting, new antenna diodes and the estimates of changed nets leave
  misses that only the extraction of the result shows, so the same repair
  runs a second time on the first round's database and extraction. Setup is
  repaired to 0.15 ns beyond zero, since the worst path of e2 lost 50 ps
  between the repair's estimate and the routed extraction.

The project's clock insertion and tt hold scripts now also read the kit's
extraction of each corner (``FINAL_RC``), where they read the flow's nominal
SPEF at every corner before.

3 Repair rounds
===============

The figures are the stage's own report (``5_4_eco_1.rpt``, ``5_4_eco_2.rpt``),
on the kit's extraction before and after each round. Slew misses count the
flow's views, whose SRAM address and mask pins have a 0.15 ns limit.

=============================== =========== =========== =========== ===========
Figure                          e2 round 1  e2 round 2  r5 round 1  r5 round 2
=============================== =========== =========== =========== ===========
Cells added                     331         22          333         15
Cells removed                   792         1           792         0
Cells resized                   241         32          241         29
Nets routed again               1,574       125         1,406       113
Antenna rounds                  3           1           3           1
Setup at ss before, ns          +0.039      -0.005      +0.039      -0.047
Setup at ss after, ns           -0.005      +0.002      -0.047      +0.036
Hold at ff after, ns            +0.093      +0.100      +0.095      +0.097
Slew misses before / after      282 / 47    47 / 1      282 / 11    11 / 1
=============================== =========== =========== =========== ===========

e2's first round counted 1,372 renamed diodes as moved and routed their nets
again; commit 947f094 keeps their former names in the change list. In r5 the
worst setup path after round 1 ran into the chip select ``csb1`` of
``u_feature_b``, whose new pin buffer added 0.4 ns; round 2 upsized the
path's cells.

4 Figures
=========

The first table gives the whole sign-off runs, in ns unless marked: the eco
layout of ``signoff_r4.rst`` and run r5. e2's run covered the 22 layout
and timing checks only; its figures where it has them are given in the text
below.

=============================== ========================== ==========================
Figure                          eco (signoff_r4.rst)       r5
=============================== ========================== ==========================
Verdict                         FAIL, 27 passed            PASS, 30 passed
Setup, func, ss / tt / ff       -0.055 / +3.235 / +3.992   +0.036 / +3.254 / +4.001
Setup, shift, ss                +19.45                     +19.48
Hold, func, ss / tt / ff        +0.322 / +0.170 / +0.097   +0.325 / +0.172 / +0.098
Hold, shift, ss / tt / ff       +0.314 / +0.129 / +0.056   +0.312 / +0.130 / +0.056
Slew misses, ss / tt            62 / 1                     0 / 0
Clock-pin slew, worst           124 ps                     128 ps
Cell area                       395,140 um2                396,330 um2
Power, workload, tt             89.3 mW                    89.3 mW
Static IR drop                  0.039%                     0.039%
DRC and router violations       0 and 0                    0 and 0
=============================== ========================== ==========================

In r5 the checks lock, rebuilt, levels and faults had nothing to judge: the
clone has no locked limits beside it, no view is listed as rebuilt, the block
has no hardened level and no fault is listed. A second whole run on the same
layout from the project's own checkout at commit a40b298, with ``--record``
and twelve threads, compared the locked limits (lock passed), wrote
``runs/signoff.csv`` from its figures and gave SIGNOFF PASS with 30 checks
passed; its figures equal r5's. The worst setup path at ss runs from
``pending`` in the union table to the chip select ``csb1`` of ``u_feature_b``.
e2 gave +0.002 ns of setup at ss, +0.055 ns of hold (shift, ff) and no slew
miss, and its other checks passed as in r5.

The project's scripts ran on r5's layout inside ``make signoff``. Insertion
and skew, read with the kit's extraction of each corner and without the 5%
OCV derates, as insertion / skew in ns:

========== ============= ============= ============= =============
Corner     pix_clk       ras_clk       pclk          shift_clk
========== ============= ============= ============= =============
ss         3.379 / 0.572 2.551 / 0.407 2.162 / 0.298 3.691 / 0.572
tt         1.868 / 0.295 1.407 / 0.214 1.224 / 0.226 2.030 / 0.319
ff         1.227 / 0.193 0.914 / 0.131 0.825 / 0.168 1.328 / 0.216
limit      3.5 / 0.6     3.5 / 0.6     3.5 / 0.6     4.0 / 0.8
========== ============= ============= ============= =============

With the 5% OCV derates ``pix_clk`` reads 3.548 / 0.881 ns at ss. The scan
shift simulation passed on all eight chains, with and without the reset pins
asserted, and the four-state reset check passed. The hold-buffer check found
399 hold buffers, 1.02% of standard-cell area (311 and 20 from the base flow,
58 and 10 from the two repair rounds, as their logs report), and the tt hold
report passed in both modes (+0.172 ns in func, +0.102 ns in shift).

``make handoff`` then built the hand-off views from r5's layout, one session
for each corner and mode.

5 What remains
==============

The block signed off in r5. Items that stand without failing a check:

- Setup at ss has 36 ps of margin. The worst path ends at the chip select of
  ``u_feature_b``, where the repair's pin buffer adds 0.4 ns to a net without
  antenna diodes. A narrower rule, a pin buffer only where the net carries
  diodes or the pin is over its slew limit, was written but not run.
- Skew of ``pix_clk`` at ss is 0.572 ns against the limit of 0.6 ns.
- The record FIFO's SRAM address pin ``addr1[0]`` reads 0.25 ns of slew at ss,
  over the kit's 0.04 ns and the flow views' 0.15 ns; sign-off holds the
  address and mask pins to the design limit of 0.75 ns
  (``[[timing.macro_pin]]``).
- SRAM timing rests on the kit's typical-only Liberty view, so every figure
  on a path through an SRAM is an estimate.
- r5 was stopped once after the base stages and started again with the
  current Makefile (section 1), so ``make signoff`` has run every stage from
  a clean checkout, but not in one unbroken run on one commit.
- ``make handoff`` views were built from r5's layout but are not judged by a
  ``[[rebuilt]]`` entry.

6 Release bars
==============

``signoff run --release`` then ran on the same layout from the project's
checkout at commit 98e38d9 (fourteen threads, 39 minutes) and gave SIGNOFF
PASS: 31 checks passed, the record among them against the renewed
``runs/signoff.csv``, and rebuilt, levels and faults had nothing to judge.
