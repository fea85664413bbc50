==============================================
Run rel4: make signoff from a clean clone
==============================================

1 Run
=====

Run rel4 is one unbroken ``make signoff NUM_CORES=8`` on a clean clone of
commit cb4cc37, the release 1.0.1 commit, with an empty ``build/`` (a link to
a folder outside the clone). It ran synthesis, the flow to GDS, the three
post-route repair rounds, the hand-off folder, the project's checks, the whole
``signoff run`` and the read-back of the hand-off SDCs, and ended with exit
status 0 after 129 minutes. ``signoff run --release -j 8`` then ran on its
build at the same commit, with its own output folder.

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otisco_cag: 32 passed; not applicable: levels, faults
   handoff timing: PASS
   real    128m48.175s
   make signoff rc=0

The project's checks in it passed: all eight scan chains flushed, the state
dump at three stop points (5,798 flops each, SRAM contents unchanged), the
four-state reset check, the hold-buffer share (1.12 %) and the tt hold
reports (+0.167 ns func, +0.182 ns shift), as did the floorplan and clock
checks. The release run ended as below.

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1429 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otisco_cag: 32 passed; not applicable: levels, faults
   real    24m10.786s

2 Repeat of rel3
================

rel3 built the release layout in steps while the post-route repair scripts
changed (``release_1.0.1.rst``, section 1). rel4 repeats it from committed
files alone. Each database below was compared with rel3's by its SHA-1 sum.

============================= ============================================
Database                      rel4 against rel3
============================= ============================================
floorplan, placement, tree    equal
global route                  different bytes, same log apart from run
                              times (overflow, wire length, repairs)
detailed route, base final    equal
repair rounds 1 and 2         equal
repair round 3, final         equal
GDS                           equal apart from the time stamps of its
                              structures (same size, 2,958 bytes differ)
hand-off LEF and six Liberty  equal to the copies in ``views/``
============================= ============================================

Since the final database is rel3's, every figure of sign-off, of the clock
check and of the project's checks equals rel3's (``release_1.0.1.rst``,
section 3), and the README's table holds for rel4. The one figure that moved
is the bench's run time, 45 s in the sign-off run of ``make signoff`` and
51 s in the release run, against 54 s in rel3's, since it depends on
the machine's load.

3 Figures
=========

The sign-off run of ``make signoff`` gave the figures below.

====================================================== ====================================================
Figure                                                 rel4
====================================================== ====================================================
Setup, func, ss / tt / ff (ns)                         +0.077935 (estimate) / +2.718411 / +3.678489
Setup, shift, ss / tt / ff (ns)                        +18.629670 / +20.750301 / +21.705080
Hold, func, ss / tt / ff (ns)                          +0.315334 / +0.166892 / +0.095347
Hold, shift, ss / tt / ff (ns)                         +0.363196 / +0.176837 / +0.085690
Insertion at ss, pix / ras / pclk / shift (ns)         3.291 / 2.581 / 2.127 / 3.580
Skew at ss, pix / ras / pclk / shift (ns)              0.511 / 0.402 / 0.288 / 0.511
Clock-pin slew (ps)                                    123
Hold-repair buffers                                    443, 1.12 % of cell area
Cell area, wire length                                 398,421 um2, 2.504 m
Power, workload, tt                                    89.6 mW
Static IR drop                                         3.67 mV (0.20 %)
Mutants, all / control                                 28 of 30 / 17 of 20
====================================================== ====================================================

4 Not checked
=============

DRC and LVS treat the SRAMs as the kit's black boxes, density was not
checked, and SRAM timing rests on the typical-only Liberty view (sign-off's
notes). The hand-off SDCs were read back at ss only. The run was made once at
8 threads. Its repeat of rel3 shows the flow to be repeatable at that count on
this machine, and no other count was tried.
