=============================================
Routed run with the project's clock trees
=============================================

1 Run
=====

The flow ran from synthesis to GDS on a clean checkout of commit 5df7bcb
(``make final``, eight threads, 104 minutes) with the RTL of commit a587846
and the project's own clock trees. The post-route repair of commit 0098ead
then ran on its routed database (``make eco``, eight threads), and
``signoff run`` judged both layouts. Global routing ended with no overflow
(17.4% of the resources used), and detailed routing with no violation after
four rounds of antenna repair.

Two earlier starts on commit b8c79d6 (r3) stopped in global routing, and the
first start of r4 was stopped once the cause was known. Both stops came from
the buffers that the flow puts at the SRAM pins:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin
       'sram_out_u_mask_ring_u_mask3_u_macro_dout0_31_/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net2636
   ...
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net
       u_labeler/record_rdata1\[54\]

Repair would buffer ahead of a read-data buffer that was dont_touch, and with
the net dont_touch instead, antenna repair could not add its diode. No SRAM
pin buffer or net is dont_touch now, and ``SKIP_BUFFER_REMOVAL`` keeps timing
repair from removing them (commit 5df7bcb).

2 Routed base
=============

The whole sign-off run on the routed base (before the post-route repair) gave
SIGNOFF FAIL with 25 checks passed. Apart from rows of the pending list that
nothing failed under any more, and the record of the earlier run's figures,
only the electrical check failed:

.. code-block:: text

   FAIL  electrical   11 of 20 items passed
         fail slew/func/ss_100C_1v60: 281 pins over; worst
              u_labeler/u_feature_b/u_macro/din0[1] 1.213 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst
              u_mask_ring/u_mask3/u_macro/dout0[31] 38.91 fF (at most 27.56)

The slew misses are nets that gained up to nine antenna diodes after their
last repair, and a few SRAM data inputs on long nets. The two load misses are
read-data pins whose buffer the legalizer had moved 40 and 115 um along the
crowded row above the mask block, so that repair put a repeater on the wire.
The project's tt hold report in shift found six rectangle inputs at -30 ps,
since the flow times no input against ``shift_clk``.

The netlist-to-RTL comparison passed on this layout for the first time, and so
did setup (+0.039 ns at ss), hold in both modes at every corner, clock slew
(124 ps) and the port buffers.

3 Post-route repair
===================

The repair stage reads the final stage's extraction, repairs design and timing
on the routed database, legalizes only new and resized cells and reroutes
only the changed nets. A first round without margins (eco1) added 107 cells
and resized 34, and took the flow's slew count from 222 to 47, but sign-off's
own extraction still found 91 slew misses between 0.80 and 0.96 ns and the two
load misses. The second round, which is the committed stage, repairs 20%
inside the slew and load limits, gives each SRAM read-data pin whose nearest
load is more than 45 um away a buffer at the pin, and adds the shift-mode
input delays to the repair's constraints.

=============================== =========== ===========
Figure                          eco1        eco
=============================== =========== ===========
Cells added                     107         158
Cells resized                   34          211
Cells moved                     19          109
Nets routed again               299         956
Slew misses, flow / sign-off    47 / 96     58 / 62
Load misses, sign-off           2           0
Setup at ss, sign-off           -0.007 ns   -0.055 ns
=============================== =========== ===========

4 Figures
=========

The figures below come from the sign-off runs and from the project's scripts
on the same databases. Insertion and skew are read at each corner's own
delays, without the 5% OCV derates.

The first table gives the whole sign-off runs, in ns unless marked.

=============================== ========================== ==========================
Figure                          r4, routed base            eco, committed stage
=============================== ========================== ==========================
Verdict                         FAIL, 25 passed            FAIL, 27 passed
Setup, func, ss / tt / ff       +0.039 / +3.258 / +4.000   -0.055 / +3.235 / +3.992
Setup, shift, ss                +19.53                     +19.45
Hold, func, ss / tt / ff        +0.319 / +0.132 / +0.070   +0.322 / +0.170 / +0.097
Hold, shift, ss / tt / ff       +0.193 / +0.024 / +0.011   +0.314 / +0.129 / +0.056
Slew misses, ss                 281                        62
Load misses, ss                 2                          0
Clock-pin slew, worst           124 ps                     124 ps
Cell area                       392,410 um2                395,140 um2
Power, workload, tt             89.3 mW                    89.3 mW
Static IR drop                  0.039%                     0.039%
DRC and router violations       0 and 0                    0 and 0
=============================== ========================== ==========================

On both layouts the rtl and clocks checks, and parts of electrical and slack,
failed only on rows of the pending list that nothing failed under any more.
Those rows are removed, so the same layout now stands with two open items.

The second table gives the project's insertion script on each routed database
with its extraction, as insertion / skew in ns. With the 5% OCV derates the
eco layout reads 3.458 / 0.880 ns for ``pix_clk`` at ss.

========== ============= ============= ============= ============= =========
Corner     pix_clk       ras_clk       pclk          shift_clk     Layout
========== ============= ============= ============= ============= =========
ss         3.290 / 0.565 2.559 / 0.432 2.102 / 0.294 3.583 / 0.565 r4
ss         3.293 / 0.580 2.529 / 0.396 2.106 / 0.298 3.586 / 0.580 eco
tt         1.864 / 0.317 1.431 / 0.217 1.211 / 0.228 2.024 / 0.344 eco
ff         1.279 / 0.230 0.966 / 0.149 0.834 / 0.172 1.384 / 0.251 eco
limit      3.5 / 0.6     3.5 / 0.6     3.5 / 0.6     4.0 / 0.8
========== ============= ============= ============= ============= =========

On the eco layout the scan shift simulation passed on all eight chains, with
and without the reset pins asserted, the four-state reset check passed, the
hold-buffer check found 430 hold buffers (1.11% of standard-cell area, 311 and
20 from the base flow and 99 from the repair, as its logs report), and the tt
hold report passed in both modes (+0.171 ns in func, +0.086 ns in shift). On
r4 the tt report had failed in shift at -0.030 ns.

5 What remains
==============

Two sign-off checks stay open, each in the pending list with its figure.

- Slew: 62 pins over 0.75 ns at ss and one at tt, worst the write-data input
  ``din0[1]`` of ``u_feature_b`` at 1.268 ns. Most are nets whose last antenna
  repair came after the repair stage's repair_design, and SRAM write-data
  nets that the flow's extraction reads inside the limit. A repair_design pass
  after antenna repair inside the stage, with its own routing round, is the
  next step.
- Setup at ss: -0.055 ns on three endpoints from ``root_first`` in the union
  table to the feature partial sums. The flow's timer read the same path
  0.27 ns better than sign-off on both layouts (+0.309 against +0.039 on r4),
  so the stage's setup repair, aiming at zero, left it. A setup margin in the
  stage of the size of that gap, or finding the gap's cause, is the next step.

The record of the run's main figures (``runs/signoff.csv``) was renewed from
the eco layout by a run of the checks that give them. ``make handoff`` then built the hand-off views from
the eco layout, one session for each corner (3 minutes).
