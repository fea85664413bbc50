==============================================
Release 1.0
==============================================

1 Run
=====

Release 1.0 is commit 8a40740. Its run, rel1, is ``make signoff NUM_CORES=8``
on a clean clone of that commit with an empty ``build/``, run once from start
to end: synthesis, the base flow to GDS, the two-round post-route repair, the
hand-off folder with both self-contained SDCs, the floorplan and clock
checks, the IR feed points, the project's checks (scan shift, state dump,
four-state reset, hold share, tt hold), the whole ``signoff run``, and then
the read-back of the hand-off SDCs against it. The clone lay beside the
locked limits, so ``lock`` was judged. It took 144 minutes of wall time,
beside a CI run for the first 14 minutes, and ended with exit status 0:

::

   SIGNOFF PASS otisco_cag: 32 passed; not applicable: levels, faults
   handoff timing: PASS
   real    144m18.969s

``signoff run --release -j 8`` then ran on rel1's build:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otisco_cag: 32 passed; not applicable: levels, faults
   real    24m11.817s

Its 93 figures equal those of make signoff's run but the RTL simulation time.

``.ci/run`` on a separate clean clone of 8a40740, with an empty HOME, gave
``ci: 8 passed, 0 failed`` in 14 minutes (lock had nothing to judge there,
since that clone has no locked limits beside it).

2 Repeatability
===============

rel1's base and repaired final databases are byte for byte those of r8
(``signoff_r8.rst``), and its GDS equals r8's in every record but the dates
in its library and structure headers. Of sign-off's 93 figures, all equal
r8's release-bar run but the RTL simulation time and the mutant score (see
section 3).

3 Figures
=========

The README's table comes from this run. Its figures are listed below.

====================================================== ====================================================
Figure                                                 rel1
====================================================== ====================================================
Verdict of make signoff                                SIGNOFF PASS, 32 passed, levels and faults N/A
Setup, func, ss / tt / ff (ns)                         +0.172 (estimate) / +3.252 / +3.997
Setup, shift, ss (ns)                                  +19.494
Hold, func, ss / tt / ff (ns)                          +0.328 / +0.174 / +0.099
Hold, shift, ss / tt / ff (ns)                         +0.311 / +0.128 / +0.056
tt hold report, func / shift (ns)                      +0.174 / +0.092
Hold-repair buffers                                    398, 3,983.8 of 389,955.2 um2, 1.02 %
Insertion at ss, pix / ras / pclk / shift (ns)         3.374 / 2.552 / 2.160 / 3.686
Skew at ss, pix / ras / pclk / shift (ns)              0.565 / 0.363 / 0.296 / 0.565
Die, core                                              2170.74 x 2205.92 um (4,788,479 um2), 2150.50 x 2184.16 um
Starting utilization                                   47.92 %
Cells, synthesized                                     35,899
Cell area after repair                                 393,869 um2
Power, workload, tt                                    89.3 mW
Static IR drop, fed at the strap ends                  3.65 mV (0.20 %), VPWR 3.52 mV
Scan chains                                            pix 933/933/934/933/934, ras 328/328, pclk 463
State dump                                             3 stops, 5,786 bits each, 3,072 SRAM words unchanged
Hand-off SDC read-back at ss, func                     +0.171628 / +0.328255 ns, equal to sign-off, 0 unconstrained
Hand-off SDC read-back at ss, shift                    +19.493822 / +0.311388 ns, equal to sign-off, 0 unconstrained
Coverage, lines / branches                             99.82 % / 99.73 %
Mutants, all / control                                 26 of 30 / 17 of 20
====================================================== ====================================================

In make signoff's run sign-off's analysis did not set mutant 23 aside, so it
stood as a survivor and the first draw caught 26 of 30. The same held in the release-bar
run. In r8's release-bar run and in CI the rule set 23 aside and the draw
caught 27 of 30. The survivors of rel1 are 6, 23, 31, 32, 90, 93 and 99.

4 Not checked
=============

DRC and LVS treat the SRAMs as the kit's black boxes, and density was not
checked (sign-off's notes). SRAM timing rests on the typical-only Liberty
view. The hand-off SDCs were read back at ss only. Everything listed as open
in the README stays open.
