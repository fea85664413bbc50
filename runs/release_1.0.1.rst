==============================================
Release 1.0.1
==============================================

1 Runs
======

Release 1.0.1 carries the RTL mended after release 1.0 (section 4) on a new
layout. Its layout run, rel3, started on a clean clone of commit 90c1c10 with
an empty ``build/`` and ran ``make eco handoff-views check-floorplan
clock-insertion ir-feeds NUM_CORES=8``. Before its clock-tree stage started,
the clone was advanced to commit 9a6c58d, which changed only the tree hook, so
every base stage from synthesis to GDS ran on the files of 9a6c58d. The
post-route repair stage then ran five more times on that kept base database,
each time with the clone advanced to a commit that changed only the repair's
scripts, and the same make. The table lists those runs of the stage.

=========== ===================================================== ===================================
Commit      Change to the repair                                  Outcome
=========== ===================================================== ===================================
9a6c58d     none                                                  first round's trees over the limits
                                                                  (section 2), stopped in round 2
da7ca94     late branches back on ``buf_16``                      clock check passed; sign-off run
                                                                  failed electrical on 33 pins,
                                                                  stopped in DRC
c1a0b27     slow tree buffers over a slew goal of 0.60 ns back    clock check failed, ``pix_clk``
            on ``buf_16``; design repair after timing repair      skew 0.603 ns at ss
d9884bb     the weakest master that meets a slew goal of 0.70 ns  round 1 stopped in its report on a
                                                                  variable that the new step
                                                                  overwrote
5f88390     that variable renamed                                 round 2 ended at -0.041 ns setup at
                                                                  ss, on a feature SRAM's chip select,
                                                                  and one SRAM data pin at 0.77 ns
a41f9cc     a third round on round 2's database                   release layout, round 3 run on the
                                                                  kept round 2 of 5f88390
=========== ===================================================== ===================================

The clone was then advanced to commit 0f1ef29, which adds the new views, and
``make signoff NUM_CORES=8`` ran on that build. Its first attempt passed the
hand-off and the project's checks, but its sign-off run stopped at once, since
``--release`` and ``--record`` were given together:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff-run`` with ``--record`` and then ``make handoff-reports
handoff-timing`` completed the steps of ``make signoff`` on the same build.
Round 2 of commit 5f88390 had been kept by copying its database, with its
time, to the name of round 2 (``5_4_eco_2.odb``), so that ``make`` ran only
round 3 of a41f9cc and what follows.

::

   SIGNOFF PASS otisco_cag: 31 passed; not applicable: levels, faults, record
   handoff timing: PASS

The record it wrote was committed as cb4cc37, the release commit, and
``signoff run --release -j 6`` then ran on rel3's build at that commit:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otisco_cag: 32 passed; not applicable: levels, faults
   real    22m9.332s

``.ci/run`` on a clean clone of cb4cc37, with an empty HOME and
``NUM_CORES=4``, gave ``ci: 10 passed, 0 failed`` in 13 minutes. An earlier one, on a clean clone of 6e2323c,
gave ``ci: 10 passed, 0 failed`` in 12 minutes.

2 Clock trees
=============

The first layout of the mended RTL, run rel2 on a clean clone of commit
2c278ed, routed and repaired cleanly but failed the clock check at ss. Its
latest ``pix_clk`` sink hung below the feature capture gate, which drove four
leaves spread over 950 um through one buffer. That stage routed at 0.69 ns
with a slew of 0.79 ns. Commit 9a6c58d shares such leaves among buffers
beside the gate, each within 500 um of wire or the reach of its farthest leaf.

In rel3's first repair round the gated branch was no longer late, but another
branch was. The trees are evened out on placement estimates, partly by giving
early branches slower buffer masters, and one branch with a ``buf_8`` line of
860 um and a ``buf_8`` node of eight leaves (0.57 and 0.70 ns at ss) ended
latest once routed. Commit da7ca94 adds a step to each post-route repair
round that puts every tree buffer on a branch ending past 3.30 ns at ss back
on ``buf_16``, top down. It met the clock limits, but the sign-off run found
a clock line over the slew limit: a ``buf_6`` that the evening-out gave to an
SRAM clock leaf drives 1.07 mm with 29 antenna diodes, 0.77 ns at ss against
0.75. The same run found one signal net at 0.80 ns, where setup repair had
upsized the load of an ``o21ai_0`` to ``o2111ai_4``. Commit c1a0b27 puts such
slow tree buffers back on ``buf_16`` and runs the design repair again after
the timing repair. That also took a ``buf_4`` line to ``buf_16``, clocked a
gated mask bank 0.2 ns earlier and raised the ``pix_clk`` skew to 0.603 ns.
Commit d9884bb gives such a buffer the weakest master that brings its loads
within 0.70 ns, which for the SRAM clock line is ``buf_8`` (load slew 0.802
to 0.646 ns in the extraction of the base). The figures at ss, from the
project's clock check on the kit's extraction, are listed below.

========================================== =========== =========== ============
Layout                                     pix_clk     pix_clk     shift_clk
                                           insertion   skew        skew
========================================== =========== =========== ============
rel2, commit 2c278ed                       3.576       0.743       0.850
rel3, first repair round, commit 9a6c58d   3.550       0.664       0.766
rel3, repair of da7ca94                    3.284       0.387       0.493
rel3, repair of c1a0b27                    3.291       0.603       0.603
rel3, release, repair of a41f9cc           3.291       0.511       0.511
Limit                                      3.5         0.6         0.8
========================================== =========== =========== ============

The step's own report of the first round, with the SDC's 5% derate:

.. code-block:: text

   [INFO FLW-0986] u_pix_clk_mux/u_mux    latest sink 3.452 ns, 3.699 before, goal 3.465 (derated)
   [INFO FLW-0987] 8 tree buffers back on sky130_fd_sc_hd__buf_16

rel2 ran no hand-off SDC, project check or sign-off run. Its figures above
come from ``make clock-insertion`` on its final database.

3 Figures
=========

The README's table comes from this run. Its figures are listed below.

====================================================== ====================================================
Figure                                                 rel3
====================================================== ====================================================
Verdict of the sign-off run                            SIGNOFF PASS, 31 passed, levels, faults, record N/A
Setup, func, ss / tt / ff (ns)                         +0.078 (estimate) / +2.718 / +3.678
Setup, shift, ss (ns)                                  +18.630
Hold, func, ss / tt / ff (ns)                          +0.315 / +0.167 / +0.095
Hold, shift, ss / tt / ff (ns)                         +0.363 / +0.177 / +0.086
tt hold report, func / shift (ns)                      +0.167 / +0.182
Hold-repair buffers                                    443, 4,434.3 of 394,352.0 um2, 1.12 %
Insertion at ss, pix / ras / pclk / shift (ns)         3.291 / 2.581 / 2.127 / 3.580
Skew at ss, pix / ras / pclk / shift (ns)              0.511 / 0.402 / 0.288 / 0.511
Clock-pin slew (ps)                                    123
Die, core                                              2170.74 x 2205.92 um (4,788,479 um2), 2150.50 x 2184.16 um
Starting utilization                                   48.00 %
Cells, synthesized                                     36,658
Cell area after repair                                 398,421 um2
Power, workload, tt                                    89.6 mW
Static IR drop, fed at the strap ends                  3.67 mV (0.20 %)
Scan chains                                            pix 935/935/935/935/936, ras 328/329, pclk 465
State dump                                             3 stops, 5,798 bits each, 3,072 SRAM words unchanged
Hand-off SDC read-back at ss, func                     +0.077935 / +0.315334 ns, equal to sign-off, 0 unconstrained
Hand-off SDC read-back at ss, shift                    +18.629670 / +0.363196 ns, equal to sign-off, 0 unconstrained
Coverage, lines / branches                             100 % / 100 %
Mutants, all / control                                 28 of 30 / 17 of 20
Bench runs in all                                      54 s
====================================================== ====================================================

The survivors are 24, 33, 90, 93 and 100, as in the README.

The repair rounds of a41f9cc, in the flow's timer on the kit's extraction:

======= ====================== ====================== ===============
Round   Setup at ss, before    Setup at ss, after     Slew misses
                                                      after
======= ====================== ====================== ===============
1       +0.042                 -0.008                 4
2       -0.008                 -0.041                 1
3       -0.041                 +0.078                 0
======= ====================== ====================== ===============

Rounds 1 and 2 are those of 5f88390, which equal a41f9cc's in script. The
rounds do not converge by themselves: round 2 lost setup on the path that it
buffered at the SRAM pin. A fourth round was not tried.


4 RTL changes since release 1.0
===============================

Each change below has its reason in its commit message, and the bench cases
that fail on the RTL before it and pass after it are recorded in
``bench_repairs.rst``.

=========== ================================================================
Commit      Change
=========== ================================================================
fe32307     start request only on a commit that raises the committed ENABLE;
            an end that is starting stops on a reset of the other domain; a
            stop between rows closes the open defects at once; counter
            snapshots held steady through a short reset; every assertion off
            in test mode
97c7d27     a start also needs the end's own ENABLE clear, so that the commit
            repeated after ``presetn`` restarts no ring stopped on a fault
d41da12     no start while the other end holds a fault, and a commit with
            ENABLE clear ends the fault
c7703e3     the start request is not reset by ``presetn``, like the other
            staging bits, so that a destination that takes a commit abandoned
            by ``presetn`` takes its start request too
=========== ================================================================

Release 1.0 used no ECO or metal change outside the flow. Its post-route
repair is the flow's ``make eco`` stage, which ran again on this layout, so no
script or patch of release 1.0 became unneeded.

5 Not checked
=============

DRC and LVS treat the SRAMs as the kit's black boxes, and density was not
checked (sign-off's notes). SRAM timing rests on the typical-only Liberty
view. The hand-off SDCs were read back at ss only. rel3 itself is not an
unbroken ``make signoff`` from a clean clone, since its base database was kept
while the repair scripts changed. Run rel4 (``signoff_rel4.rst``) is such a
run of the release commit, and its final database equals rel3's. Everything
listed as open in the README stays open.
