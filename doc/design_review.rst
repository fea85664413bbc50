==========================
Otisco-CAG design review
==========================

.. Findings of the plan's reviews, their fixes and what covers them

1 Review
========

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. They worked concrete cases
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults shown by a failing case were reported. The
plan was then fixed, and nothing in the requirements was eased. A second review
of the amended plan, held the same way, found five further cases in the mask
ring protocol (S1 to S5).

2 Findings
==========

The findings are listed below with the fix that the plan now carries and the
test or run that covers each. Bench runs are named as they are selected with
``+test``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first floorplan stacked the four mask SRAMs in one column, 2,016 um
       tall with its channels. The 184 um left below it could not hold the 1 KB
       SRAMs, and only two of the four fitted west of the column.
     - serious
     - Two 2x2 macro blocks, the mask block in the north-east and the 1 KB
       block in the south-east, each macro mirrored about its block's centre
       lines.
     - the flow's placement run, the floorplan check script
   * - R2
     - With each tree rooted at its edge pin the pixel tree spans the die.
       At 0.58 ns per mm of repeated ``clkbuf_16`` at ss this gave about 3.9 ns
       of insertion, and 4.7 ns for ``shift_clk`` from the south edge, against
       3.5 and 4.0 ns.
     - serious
     - The three test clock muxes sit together at the die centre, each fed
       over a buffered leg from its pin, with the pixel-domain registers
       grouped around the centre. C1 later moved the rasterizer and APB muxes
       to the roots of their own trees, and the pixel mux stays at the centre.
     - the trial clock tree, the insertion and skew script
   * - R3
     - The complete count jumped several rows in one cycle but crossed in Gray
       code. A jump from 31 to 40 can be sampled as 16, which gates a complete
       row, and a jump from 0 to 5 as 7, which reads an unwritten row.
     - serious
     - Each published count steps by at most one row per source cycle.
     - RTL assertions on the Gray pointers, bench run ``mask``
   * - R4
     - A rectangle one or two cell rows tall puts updates i and i+2 in one
       macro. An overlapping rectangle of code 2 read the word before the
       earlier code 5 was written, and wrote 2 over 5.
     - serious
     - A port conflict stalls the read and a word still being written is
       forwarded. The guaranteed load counts two cycles per word update, which
       covers the stalls.
     - ``mask``
   * - R5
     - Rows counted as complete only below the accepted rectangle. A short
       rectangle on rows 0 to 9 followed by a tall one at row 40 left rows 0 to
       11 gated as underruns, although they had long been written.
     - serious
     - The next beat waits in a holding register, and every row below its first
       row is complete once the current rectangle is done.
     - ``mask``
   * - R6
     - ``ras_rst_n`` alone reset the complete count from 50 to 0 while the gate
       was at row 40, which then read rows 50 to 63 holding an earlier pass's
       codes. ``pix_rst_n`` alone was the mirror case.
     - serious
     - The ring is one unit. A reset of either end stops both ends, sets a
       status bit, and both restart from row 0 after a commit with ENABLE clear
       and one with ENABLE set.
     - ``reset_pix``, ``reset_ras``
   * - R7
     - SWATH_ROWS committed from 100 to 120 while running reached the two
       domains at different swaths, so every later swath was read 20 rows off.
     - serious
     - SWATH_ROWS is written only while the engine is disabled. The gate checks
       each swath marker against SWATH_ROWS, and a mismatch stops the ring.
     - ``config``, ``rect_errors``
   * - R8
     - Row y-1 holds defect A at x = 9 and B at x = 12, and row y only x = 10
       and 11. The pair touches A and B first in one cycle, and the feature
       SRAMs' read-only port gives one read.
     - serious
     - Records are read one cycle ahead, a second read uses port 0 when it has
       no write, and a one-entry queue holds the rest.
     - ``labels``
   * - R9
     - With the find-first-set one cycle ahead, isolated pixels at x = 100 and
       x = 102 over an empty row both got label 1.
     - serious
     - The find-first-set leaves out the label granted in the current cycle.
     - ``labels``
   * - R10
     - The gate read a row's first word 96 ns before checking completeness at
       the row start. A write landing 80 ns before the start was missed for 16
       pixels, and both ports of a macro could address one word.
     - moderate
     - Completeness is decided, and kept, in the cycle of the row's first read.
     - RTL assertion on reads of incomplete rows
   * - R11
     - SWATH_ROWS = 1001 split a 2x2 cell between two swaths, and the last cell
       row of each swath was never released.
     - moderate
     - SWATH_ROWS must be even, and an odd write returns ``apb_pslverr``.
     - ``config``
   * - R12
     - ``presetn`` during a pending commit cleared the request and the staging
       registers together. A row start inside the synchronizer window loaded
       the reset table, and with BRIGHT at 0 every care-area pixel became a
       defect.
     - moderate
     - ``presetn`` resets the request but never the staging data. The
       destination captures the data when it sees the request rise.
     - ``reset_apb``
   * - R13
     - A state dump while a reset pin was low read 0 through that domain's
       reset synchronizer. Switching a plain test clock mux while a clock was
       high could make an edge.
     - moderate
     - ``test_mode`` is ORed into each raw reset. Every clock is stopped low
       while ``test_mode`` and ``scan_en`` change, with ``scan_en`` set first
       and cleared last.
     - the scan shift simulation, run once with every reset pin asserted
       (it fails on a copy whose reset synchronizer skips the bypass), and
       bench run ``registers``, which enters test mode with the reset pins low
   * - R14
     - The SRAMs' 168 address and write-mask pins carry a 0.04 ns slew limit.
       A ``buf_12`` into the bare pin gives 0.043 ns at ss, so repair stopped
       and the slew check failed.
     - moderate
     - The pins are listed as macro pins with the reason, the flow uses a
       run-time copy of the views without the limit, and the constraints set a
       maximum transition.
     - sign-off's electrical check
   * - R15
     - On APB the 50 % input and 50 % output budgets fill the whole period, so
       a combinational path from ``apb_psel`` to ``apb_prdata`` had -1.0 ns of
       slack before any logic. A tready computed from the presented beat had
       the same fault.
     - moderate
     - ``apb_prdata``, ``apb_pslverr``, ``apb_pready`` and every tready come
       from flops, and a rectangle beat is held in a register before it is
       checked.
     - sign-off's setup check on port paths
   * - S1
     - The complete count could run past the ring. After a rectangle on rows 0
       to 15 and a next beat at row 120, the published 120 mod 64 = 56 looked
       8 rows behind. With the count stalled at 100, the gate at row 132 read
       (100 - 132) mod 64 = 32 as 32 rows ahead.
     - serious
     - The complete count is capped at the cleared count plus 32, and both ends
       keep extended counts built from one-step Gray increments.
     - ``mask``
   * - S2
     - After an underrun a late rectangle wrote its code 32 rows too late.
       Rows 100 to 107 were gated and released, and their rectangle then landed
       in words that already belonged to row 132.
     - serious
     - A row is cleared only once it is both released and complete, and a
       rectangle starts against the cleared count plus 31.
     - ``underrun``
   * - S3
     - A restarted ring still held codes from the aborted swath.
     - serious
     - Every start clears all 2,048 mask words before any rectangle is applied
       or any row is published as complete.
     - ``reset_pix``, ``reset_ras``
   * - S4
     - After a restart the rectangle and pixel streams could stay one swath
       apart.
     - serious
     - While stopped, rectangles are accepted and discarded. Software holds the
       pixels at a swath boundary, restarts the ring, restarts the rectangle
       DMA at the first rectangle of the swath with which the pixels go on, and
       the pixel end starts at the first swath marker once the rasterizer end
       runs.
     - ``reset_pix``, ``reset_ras``
   * - S5
     - A reset of one domain cleared ring logic asynchronously while it fed
       running logic in the other domain.
     - serious
     - No reset crosses. Each end publishes an alive level that falls with its
       reset and rises four cycles after release, passed through two flops, and
       the peer stops synchronously.
     - ``reset_pix``, ``reset_ras``, ``reset_apb``
   * - C1
     - With all three test clock muxes at the die centre (the R2 fix), the
       ``ras_clk`` and ``pclk`` trees ran about 3 mm of clock wire from the
       north edge to the centre and back, the trial tree reached 4.74 and
       4.47 ns at ss, and shift skew forced them up to the pixel tree's
       insertion.
     - serious
     - The rasterizer and APB muxes stand at the roots of their own trees, near
       their pins, and only the pixel mux stays at the centre. The three trees
       are balanced against each other for shift. Section 3 gives the
       review of this change.
     - the routed run of the run records and the project's insertion and
       skew script; the floorplan check holds the new pin and mux places

3 Review of the clock structure change
=======================================

Change C1 was reviewed on its own after it was made, from the documents and
scripts alone, by a reviewer who had no part in it. The review kept the change,
since rooting the rasterizer and APB trees near their pins removes about 3 mm
of clock wire from each, and raised the findings below. The routed run of the
run records (*Routed run with the project's clock trees*) settles the first
four.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 48

   * - ID
     - Finding
     - Severity
     - Outcome
   * - K1
     - ``pix_clk`` insertion met 3.5 ns by 61 ps on placement estimates, with
       none of the margin that the plan kept for routing.
     - serious
     - Routed and extracted, ``pix_clk`` reads 3.29 ns of insertion and
       0.57 ns of skew at ss. The pixel mux stays at the die centre, and the
       margin is 0.21 ns.
   * - K2
     - The insertion script began reading insertion and skew without the 5%
       OCV derates after the derated reading had missed.
     - serious
     - The reading is stated once in the plan (section 13.7, Insertion delay),
       every record names the reading it used, and the script prints the
       derated figures as notes.
   * - K3
     - The shift balance is set once, at ss, and hold between the trees in
       shift kept only 27 ps at ff on placement estimates.
     - serious
     - Sign-off hold in shift on the routed base passed at ss, tt and ff
       (+0.193, +0.024 and +0.011 ns). The post-route repair repairs hold
       with 0.1 ns of margin on the extraction.
   * - K4
     - Shift-mode hold at the input ports was repaired nowhere in the flow.
     - moderate
     - The project's tt hold report found six rectangle inputs at -30 ps on
       the routed base. The post-route repair adds the shift-mode input
       delays, so that its hold repair covers them.
   * - K5
     - The plan still described the old structure in sections 13.3 to 13.8.
     - moderate
     - Sections 13.3, 13.4, 13.6 and 13.8 were brought to the new structure.
   * - K6
     - The R2 fix in section 2 still put all three muxes at the centre.
     - moderate
     - C1 stands beside R2 and names what replaced it.
   * - K7
     - The hand-off Liberty views are written in functional mode only, so no
       view gives the ``shift_clk`` latency.
     - moderate
     - Fixed: ``make handoff`` writes a ``shift`` view for each corner
       beside the functional one (*Otisco-CAG integration notes*, section 8).
   * - K8
     - The integration notes placed every clock pin at the middle of its edge.
     - moderate
     - The notes give the pin places and latencies.
   * - K9
     - The rasterizer mux and its root cells sit in the crowded north channel.
     - moderate
     - Global routing of the routed run ended with no overflow, and detailed
       routing with no violation.
   * - K10
     - The floorplan check held only the edges of the moved pins, and a
       missing mux passed.
     - minor
     - The check holds both pins and every mux, and fails unless each mux
       pattern matches exactly one mux. A copy with the rasterizer mux moved
       300 um fails it.
   * - K11
     - Mode switching adds no hazard, but its cover ran on the old netlist.
     - minor
     - The scan shift simulation passed on the routed netlist, with and
       without the reset pins asserted, and the integration notes ask for one
       ``shift_clk`` period between the steps of entry and exit.
