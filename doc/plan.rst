=================
Otisco-CAG plan
=================

.. Specification of the block, with its floorplan and clocking

1 Design
========

Otisco-CAG is the care-area gating and defect-labeling engine for one sensor tap
of a patterned-wafer inspector's image processor. Four copies sit on one die.
Design-derived rectangles arrive ahead of the pixels on a 64-bit AXI4-Stream and
are drawn into a mask of 4-bit sensitivity codes, one code for each 2x2-pixel
cell. Difference pixels arrive two per clock on a 16-bit AXI4-Stream, and each
is compared with the threshold pair that the code of its cell selects. Connected
defect pixels are labeled in a single streaming pass, and each defect leaves as
one 64-bit record on a third AXI4-Stream when it closes. An APB3 slave holds the
configuration, the status and the event counters.

The block is one flat level, ``otisco_cag``, on sky130hd with eight kit SRAM
macros. What is seen at its ports and registers is specified in *Otisco-CAG
ports and registers*, and this document does not repeat it. This document gives
the internal structure, the protocols between the units, and the floorplan and
clocking from which the block is built.

The RTL was frozen at commit 02d0e6a, which set ``LABEL_DEPTH`` to 148. A later
change to the RTL needs a reason from a report, a review or a failing test,
named in its commit. One such change followed (commit a587846). The sign-off
comparison of the netlist with the RTL could not match registers that
synthesis had merged with an equal register, flattened out of an unpacked array
or rewritten as constant, so each duplicate became a wire of the register it
equalled, the constant bits of label 0 were written as constants and the two
arrays were packed. The behaviour at the ports is unchanged.

The main figures of the block are listed below.

=============================== ===============================================
Figure                          Value
=============================== ===============================================
Pixel rate                      2 pixels per ``pix_clk`` cycle, never stalled
Row                             1,024 pixels in 512 beats, one row per 512 cycles
Mask                            32 cell rows (64 pixel rows) held ahead
Labels                          ``LABEL_DEPTH`` - 1 live, 147 at the chosen 148
Records buffered                128
SRAM macros                     four 512x32 (mask), four 256x32
Standard cells                  about 36,000, planned 34,600
Core                            about 2,190 um square, 48 % utilization
=============================== ===============================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has four clocks. The three functional clocks are asynchronous to each
other, and ``shift_clk`` runs only in shift mode. Each clock enters at its own
edge and is listed below with the logic it drives.

=========== ========== ======== ======= ====================================================
Clock       Frequency  Period   Edge    Registers and macro ports
=========== ========== ======== ======= ====================================================
pix_clk     83.3 MHz   12.0 ns  west    gate, labeler, union table, feature accumulator,
                                        record FIFO, mask read ports, pixel commit
                                        destination and counters
ras_clk     62.5 MHz   16.0 ns  north   rasterizer, mask write ports, rasterizer commit
                                        destination and counters
pclk        25 MHz     40.0 ns  north   register file
shift_clk   20 MHz     50.0 ns  south   every register, in shift mode only
=========== ========== ======== ======= ====================================================

``pix_clk`` comes from the chip's pixel tree and is the master clock.
``ras_clk`` comes from the recipe DMA and ``shift_clk`` from the chip's test and
debug controller. Setup uncertainty is 2.5 % of each period (0.30, 0.40, 1.00 and
1.25 ns) and hold uncertainty is 0.05 ns. Setup is signed off at ss (1.60 V,
100 C) with 5 % OCV, and hold at ss, tt and ff (1.95 V, -40 C).

2.2 Resets
----------

Each functional domain has an active-low reset pin: ``pix_rst_n`` on the west
edge, ``ras_rst_n`` and ``presetn`` on the north edge. Assertion is
asynchronous. Release passes the domain's reset synchronizer
(``cag_reset_sync``, two flops), so a domain leaves reset on the second rising
edge of its clock after the pin rises. The pins may be released in any order.

No reset crosses into another domain. The two ends of the mask ring see each
other's reset only as a synchronized level (section 5.7), and every synchronizer
flop is reset by the domain that owns it. Every flop that offers or accepts a
transfer at a port (``s_pix_tready``, ``s_rect_tready``, ``m_rec_tvalid``, ``apb_pready``) is
cleared by its own domain's reset, so no port accepts a transfer while the logic
behind it is in reset.

2.3 A reset of one domain alone
-------------------------------

The outcome at the ports is specified in *Otisco-CAG ports and registers*,
section 2. The table below gives what each reset clears inside the block and
what the other domains do.

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - Reset
     - Cleared
     - Other domains
     - Return to work
   * - ``pix_rst_n``
     - Gate, labeler, union table, feature accumulator, record FIFO with its
       records, pixel-side counters, the pixel copy of the configuration
       (ENABLE 0, SWATH_ROWS 2, every threshold 255) and the pixel end's alive
       level.
     - The rasterizer sees the alive level fall within three ``ras_clk``
       cycles, stops with a fault and counts one ring stop, also during its
       mask clear. It then accepts and
       discards rectangles. The APB domain reads the cleared counters at its
       next snapshot.
     - A commit with ENABLE clear and then one with ENABLE set restart both
       ends.
   * - ``ras_rst_n``
     - Rasterizer, its holding register, the counts of section 5.1, the
       rasterizer-side counters, the rasterizer copy of the configuration
       (ENABLE 0, SWATH_ROWS 2) and the rasterizer end's alive level.
     - The gate sees the alive level fall within three ``pix_clk`` cycles and
       stops with a fault, also while it is armed. The row in progress is
       finished with no defects and ends the swath, so every open defect
       closes. Between rows the swath ends at once. Later pixels are accepted and
       gated as don't-care without counting underruns.
     - A commit with ENABLE clear and then one with ENABLE set restart both
       ends.
   * - ``presetn``
     - APB control, STATUS, IRQ_MASK, the commit request and the snapshot
       handshake. The staging registers keep their contents.
     - The data path runs on its committed copies and the counters keep
       counting. A destination that saw the commit request rise keeps what it
       captured, which is the intended data, since staging is never reset.
     - BUSY stays set until both acknowledges read 0. Software repeats any
       commit whose COMMIT_DONE it did not see.

SRAM contents survive every reset. The mask is cleared at every start
(section 5.7). The label row, feature and FIFO memories hold nothing that is read
before it is written again after a reset.

2.4 Modes
---------

The block has two modes, named ``func`` and ``shift``, set by the two static test
inputs as listed below.

======= =========== ========= =======================================================
Mode    test_mode   scan_en   Clocks and state
======= =========== ========= =======================================================
func    0           0         ``pix_clk``, ``ras_clk`` and ``pclk`` running
shift   1           1         functional clocks stopped low, every tree fed from
                              ``shift_clk``, internal resets held released, SRAM
                              chip selects held inactive
======= =========== ========= =======================================================

Shift mode serves the chip's debug scheme, which stops the functional clocks and
dumps the whole state through the scan chains. Design for test is described in
section 11.

3 Units
=======

3.1 Overview
------------

Each unit is one SystemVerilog module. SRAMs, clock gates, clock muxes and
synchronizers sit behind the wrappers ``cag_sram_512x32``, ``cag_sram_256x32``,
``cag_clock_gate``, ``cag_clock_mux``, ``cag_sync`` and ``cag_reset_sync``. The
units are listed below with the cell counts of the plan.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 16 12

   * - Unit
     - Module
     - Clock
     - Memories
     - Planned cells
   * - Rasterizer
     - ``cag_raster``
     - ``ras_clk``
     - mask ring, port 0
     - 3,500
   * - Mask ring
     - ``cag_mask_ring``
     - both
     - four 512x32
     - 600
   * - Gate
     - ``cag_gate``
     - ``pix_clk``
     - mask ring, port 1
     - 2,000
   * - Labeler
     - ``cag_labeler``
     - ``pix_clk``
     - one 256x32
     - 5,000
   * - Union table
     - ``cag_union_table``
     - ``pix_clk``
     - flops
     - 12,000
   * - Feature accumulator
     - ``cag_feature``
     - ``pix_clk``
     - two 256x32
     - 5,500
   * - Record FIFO
     - ``cag_record_fifo``
     - ``pix_clk``
     - one 256x32
     - 1,000
   * - Register file
     - ``cag_regs``
     - ``pclk``
     - none
     - 3,500
   * - Commit destinations, counters, clock muxes and reset synchronizers
     - ``cag_commit_dest``, ``cag_event_counters``, ``otisco_cag``
     - all
     - none
     - 1,500

The union table dominates the size. Its depth ``LABEL_DEPTH`` (128 to 256,
planned 256) also sizes the label-state bitmaps. It was set after the first
synthesis to come nearest 36,000 cells. The flow's synthesis gave 46,817 cells
at 256, 41,065 at 192, 36,515 at 152, 36,125 at 147 and 36,055 at 148, so
``LABEL_DEPTH`` is 148 and 147 labels can be live. Throughput does not depend
on it.

3.2 Rasterizer
--------------

A rectangle beat is taken into a holding register, since ``s_rect_tready``
comes from a flop. The beat is checked there against the rules of *Otisco-CAG
ports and registers*, section 5.2, and a rejected beat pulses the rectangle
error event once. Bounds map to cell rows ``y / 2`` and to ring rows
``swath base + y / 2``. A beat is started from the holding register once its
last ring row lies within the 32 rows that the ring can accept (section 5.2),
and the next beat waits in the holding register while the current one is
applied.

A rectangle is applied by read-modify-write of 32-bit words on port 0 of the
mask macros, keeping the higher code in each covered nibble. It is walked column
by column, one word column at a time down its cell rows, so that successive
updates fall in different macros. A read that meets a pending write to the same
macro stalls, and a word still being written is forwarded to the merge. The rate
is at least half a word per cycle for every rectangle, and the guaranteed load
of section 6 counts on no more. A rectangle of code 0 changes no cell and is
taken without a walk. Clearing a row takes 64 full-word writes to one macro and
has priority over rectangle updates.

The rasterizer keeps the cleared, complete and swath-base counts and the
extended released count of section 5.1, and publishes the complete count to the
gate in Gray code.

3.3 Mask ring
-------------

The mask ring holds the four ``cag_sram_512x32`` macros (``u_mask0`` to
``u_mask3``) and every crossing between the two ends of the ring. Port 0 of each
macro is the rasterizer's read-write port on ``ras_clk``, with the write mask
all ones. Port 1 is the gate's read port on ``pix_clk``.

An access presented in cycle n is sampled at the rising edge that ends the
cycle. Its read data appears after the next falling edge and is captured at the
following rising edge, the second rising edge after the access was presented.
The capture registers take the data straight from the macro pins with no logic
between. The layout adds one buffer at each used read-data pin, because a pin
may drive 27.6 fF at most. There is one capture
bank per macro and port, clock-gated so that it loads only when its macro was
read, and a mux after the banks selects by the registered macro index. A write
presented in cycle n lands at the falling edge after its sampling edge, so a
read presented in cycle n+1 sees it.

The ring's crossings are listed in section 3.10.

3.4 Gate
--------

``s_pix_tready`` is a flop that is 1 whenever the pixel domain is out of reset.
The gate frames rows by counting 512 accepted beats, checks ``tuser`` and
``tlast`` against that count, and counts swath rows from each swath marker.

Each pixel row reads the 64 words of its cell row on port 1, one word every eight
beats and one word ahead of the beats that use it. At beat 0 of a cell row's
first pixel row the gate decides whether the row is complete and issues the
row's first read in the same cycle (section 5.4). Beats are delayed by a fixed
pipeline long enough for the word to arrive, so the pixel stream never waits.

Each pixel is compared with the pair (BRIGHT, DARK) that its cell's code selects
from the gate's active threshold table, as specified in *Otisco-CAG ports and
registers*, section 6.1. The active table resets to all ones, which gives no
defect, and is loaded from the committed table at the first beat of the next
row after a commit has delivered a new table. The gate sends the labeler one
registered beat for each pixel beat while it runs, with the two defect bits,
the two magnitudes, the beat index, the swath row and the row and swath marks.

3.5 Labeler
-----------

The labeler assigns labels to defect pixels at two pixels per clock with
8-connectivity (section 7). The previous row's labels sit in the 256x32
label-row SRAM, four per word. Each word is read on port 1 one word ahead of the
beats that need it and written back on port 0 behind the read, so the two ports
never address one word in one cycle. The read data arrives only after the falling
edge, which leaves its capture register half a cycle.

Free labels come from a bitmap through a find-first-set that runs one cycle ahead
and leaves out the label granted in the current cycle. At each row end the
labeler closes the roots that saw no pixel in the row, and at the swath's last
row it closes every open root. It sends the closing labels to the feature
accumulator.

3.6 Union table
---------------

The union table holds ``LABEL_DEPTH`` entries of 8 bits in flops, and every
entry holds its root, so a lookup is one read. One union is resolved each clock.
The two roots are compared, the smaller wins, and every entry equal to the loser
is rewritten with the winner at the same edge. The table is read one cycle ahead,
and the union decided in that cycle is forwarded onto the registered roots. The
loop therefore holds only a compare, a select and the associative write, and it
must close in one 12.0 ns cycle at ss.

3.7 Feature accumulator
-----------------------

Each label's record is kept in two 256x32 SRAMs, ``u_feature_a`` and
``u_feature_b`` (section 4.3). A run of adjacent defect pixels in the current
row accumulates in registers. The record of an upper defect is read when a run
first touches it, one cycle ahead, from the gate's defect bits. Reads use port 1.
A second read in one cycle uses port 0 when port 0 has no write, and otherwise
waits in a one-entry queue. A finished run is written on port 0, and a write
buffer forwards records still in flight. A merge folds the loser's record into
the winner's (minimum, maximum, saturating sum, maximum).

Closing records are read in port 1's free cycles, completed with their height
(section 8.1) and offered to the record FIFO. A record that finds the FIFO
without space is dropped and counted, so the pixel stream never waits.

3.8 Record FIFO
---------------

The record FIFO is one 256x32 SRAM (``u_fifo_ram``) holding 128 records of two
words. Port 0 writes and port 1 reads, both on ``pix_clk``. A record is written
as two words in consecutive cycles, and read the same way, so at most one record
enters and one leaves every two cycles. ``m_rec_tvalid`` comes from a flop, and
``m_rec_tdata`` holds until ``m_rec_tready`` takes the record. The space flag
seen by the feature accumulator is registered.

3.9 Register file
-----------------

The APB3 slave answers with no wait state. It decodes in the setup phase into
registers that are valid in the access phase, so ``apb_prdata``,
``apb_pready``, ``apb_pslverr`` and ``apb_irq`` come straight from flops. Writes
take effect in the access phase. The staging registers (CTRL, SWATH_ROWS and
THRESH1 to THRESH15) are clock-gated banks with no reset. The register map is in
*Otisco-CAG ports and registers*, section 7, and the handshakes are in
section 9.

3.10 Crossings
--------------

Every crossing goes through a wrapper, and every synchronizer has two stages
with nothing between them. The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Signal
     - From
     - To
     - Scheme
   * - Complete count, 6 bits
     - ``ras_clk``
     - ``pix_clk``
     - Gray code stepping by at most one per source cycle, ``cag_sync``
   * - Released count, 6 bits
     - ``pix_clk``
     - ``ras_clk``
     - Gray code stepping by at most one per source cycle, ``cag_sync``
   * - Alive, run and fault levels of each ring end
     - each end
     - the other end
     - level, ``cag_sync``
   * - Commit request
     - ``pclk``
     - ``pix_clk``, ``ras_clk``
     - level, ``cag_sync``
   * - Staging data
     - ``pclk``
     - ``pix_clk``, ``ras_clk``
     - held, captured on the synchronized request's rise
   * - Commit acknowledge
     - ``pix_clk``, ``ras_clk``
     - ``pclk``
     - level, ``cag_sync``
   * - Snapshot request
     - ``pclk``
     - ``pix_clk``, ``ras_clk``
     - level, ``cag_sync``
   * - Counter snapshot bank
     - ``pix_clk``, ``ras_clk``
     - ``pclk``
     - held, captured on the synchronized acknowledge
   * - Snapshot acknowledge
     - ``pix_clk``, ``ras_clk``
     - ``pclk``
     - level, ``cag_sync``
   * - Run levels for STATE
     - ``ras_clk``, ``pix_clk``
     - ``pclk``
     - level, ``cag_sync``
   * - Mask contents
     - port 0
     - port 1
     - ordered by the ring counts (section 5)
   * - Reset pins
     - port
     - own domain
     - ``cag_reset_sync``

3.11 Latencies
--------------

The latencies that verification and integration use are listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 18 27

   * - Step
     - Clock
     - Cycles
   * - Reset pin rising to the domain out of reset
     - own
     - 2
   * - Domain out of reset to its ring end's alive level rising
     - own
     - 4
   * - Mask access presented to its read data registered
     - either
     - 2
   * - Union, from the two roots to the rewritten table
     - ``pix_clk``
     - 1
   * - Pixel beat accepted to its beat on the labeler stream
     - ``pix_clk``
     - 5
   * - Labeler beat to its label written to the label row
     - ``pix_clk``
     - 4 or 5, one word every two beats
   * - Last beat of a closing row on the labeler stream to the first record
       of that row end on ``m_rec_tvalid``
     - ``pix_clk``
     - 15, then at most one record every two cycles. A closing read waits
       while labeling reads the feature SRAMs or writes the closing label.
   * - Rectangle beat taken to its first word read
     - ``ras_clk``
     - 3 at the least, longer while the rectangle waits to start
   * - Word read to its write in a read-modify-write
     - ``ras_clk``
     - 3
   * - Count step to its first use at the other end
     - destination
     - 3 to 4
   * - COMMIT write to BUSY clear
     - ``pclk``
     - two synchronizer round trips to the slower destination, not measured
   * - Counter snapshot period
     - ``pclk``
     - at most 240 ns (pixel) and 320 ns (rasterizer), measured in a unit
       bench

4 Memory maps
=============

4.1 Mask ring
-------------

A cell row is two pixel rows and holds 512 four-bit codes in 64 words. Ring
rows are numbered continuously from the start of the ring, across swaths. Ring
row r lives in macro ``r mod 4`` at word ``((r div 4) mod 8) x 64 + w``, so the
ring holds 32 cell rows and consecutive rows sit in different macros. The
address on either port is ``{macro[1:0], word[8:0]}``, 2,048 words in all. The
fields of a mask word are listed below.

========= ===========================================================
Bits      Contents of word w of a cell row
========= ===========================================================
4n+3:4n   code of cell ``8w + n`` (pixel columns ``16w + 2n`` and
          ``16w + 2n + 1``), for n = 0 to 7
========= ===========================================================

4.2 Label row
-------------

The label-row SRAM (``u_label_row``) holds the 1,024 labels of the previous row
in 256 words, addressed by ``x div 4`` for pixel column x. Label 0 is
background. The fields of a label-row word are listed below.

========= ===========================================================
Bits      Contents of word w
========= ===========================================================
8k+7:8k   label of pixel column ``4w + k``, for k = 0 to 3
========= ===========================================================

4.3 Feature records
-------------------

Each label's record is split over two SRAMs at the same address, the label. The
two words are listed below. Height is not stored, because it follows from
``y_min`` and the row at which the defect closes.

============ ======== ======== ==================================================
SRAM         Bits     Field    Meaning
============ ======== ======== ==================================================
u_feature_a  9:0      x_min    smallest pixel column
u_feature_a  19:10    x_max    largest pixel column
u_feature_a  27:20    peak     largest magnitude, 0 to 128
u_feature_a  31:28             0
u_feature_b  15:0     y_min    first swath row
u_feature_b  27:16    count    defect pixels, saturating at 4,095
u_feature_b  31:28             0
============ ======== ======== ==================================================

4.4 Record FIFO
---------------

Record k of the FIFO (k = 0 to 127) occupies two words of ``u_fifo_ram``, as
listed below. The write and read pointers count records, with one more bit to
tell a full FIFO from an empty one.

========== ===========================================================
Word       Contents
========== ===========================================================
2k         record bits 31:0 (x_min, x_max, low 12 bits of y_min)
2k + 1     record bits 63:32 (high 4 bits of y_min, height, count, peak)
========== ===========================================================

5 Mask ring protocol
====================

5.1 Row numbering and counts
----------------------------

Both ends number cell rows continuously from the start of the ring, across
swaths. Each end keeps a swath base that starts at 0 and advances by
``SWATH_ROWS / 2`` at each swath end, and a swath-local pixel row y belongs to
ring row ``swath base + y / 2``.

The ring is described by three counts, each kept as a 16-bit extended count and
compared modulo 2^16 by signed difference, which is exact while the counts lie
within 32,767 rows of each other. C stays within 32 rows above R, and R runs
ahead of C only by rows gated as underruns. The counts are listed below.

======== ============ =============================================================
Count    Kept by      Rows below the count are
======== ============ =============================================================
K        rasterizer   cleared, so rows K to K + 31 are clean and may be written
C        rasterizer   complete, holding every rectangle that covers them
R        gate         released, having passed the gate
======== ============ =============================================================

Only the low six bits of C and R cross, in Gray code. Each receiving end keeps
its own extended copy (R in the rasterizer, C in the gate) by adding the modulo-64
difference of successive decoded samples. Each end acts only on the other's
count as last sampled, which can only be older than the truth, and an older C or
R is always the safe side.

5.2 Rectangles
--------------

A rectangle covering ring rows r0 to r1 is started once ``r1 <= K + 31``, that
is, once every row it covers is clean. A rectangle spans at most 32 pixel rows,
which is 16 cell rows, or 17 when ``y_min`` is odd, so it always fits the ring.
Rectangles of a swath arrive sorted by ``y_min``, and the check in the holding
register rejects one that is not. A later rectangle therefore never covers a row
below the first row of an earlier one.

A rectangle that arrives after its rows were gated as underruns still lands in
their words, because those rows are not complete and so not yet cleared. Its
codes are then cleared with the rows, before the words serve the rows 32 later.

5.3 Completion
--------------

C moves toward a target T by at most one row per ``ras_clk`` cycle. T is the
first of these that applies:

1. the first row of the oldest rectangle not yet fully applied, whether in
   progress or waiting in the holding register,
2. the next swath's base, once the swath's last rectangle (``s_rect_tlast``) is
   done,
3. the first row of the last rectangle accepted in the swath,
4. the swath base.

Rule 3 holds because rectangles arrive sorted, so no later rectangle of the swath
covers a row below the last one's first row.

C is capped at K + 32, since only a clean row can be complete. Without the cap
the count could run past the ring. A rectangle on rows 0 to 15 followed by a beat
whose first row is 120 would let C climb toward 120, and its six crossing bits
(120 mod 64 = 56) would read as 8 rows behind the gate. The cap keeps C within
32 rows of R, which also makes the gate's first sample after a start exact, and
keeps the gate away from a slot that is being cleared, because row r + 32 cannot
be complete while row r is cleared.

5.4 Gating, underrun and release
--------------------------------

At beat 0 of the first pixel row of ring row g, the gate decides that the row is
complete when its extended C is above g, and issues the row's first mask read in
the same cycle. The decision holds for both pixel rows of the cell row. The gate
reads no word of a row that is not complete. It gates both pixel rows of such a
row as don't-care and pulses the underrun event once for each. Because C is
compared as an extended count, a stalled C is seen as behind the gate and never
as 32 rows ahead of it.

When both pixel rows of a cell row have passed the gate, including rows gated as
underruns, the gate steps R by one.

5.5 Clearing
------------

Row r is cleared once it is both released and complete (``r < R`` and
``r < C``), and K then becomes r + 1. Clearing writes code 0 to the row's 64 words
on port 0. A row that was gated as an underrun is not cleared until a late
rectangle has completed it, so that rectangle cannot write into words that
already belong to row r + 32.

The rules keep the two ports of a mask macro apart. The rasterizer writes
rectangles only into rows at or above C, and clears only released rows. The gate
reads only rows below its sampled C that it has not yet released.

5.6 Pointer crossings
---------------------

Each published count steps by at most one per source cycle, so its Gray code
changes one bit at a time and a sample taken during a change reads either the
old or the new value. A jump of several rows would change several bits at once,
and a sample could then decode to a value that was never published. A jump from
31 to 40 (010000 to 111100) can be sampled as 011000, which decodes to 16. The
receiving end samples faster than the count can move between samples, so each
decoded sample differs from the last by 0 or 1 in a healthy ring. A larger
move can come only from a peer that restarted its count. The gate therefore
stops with a fault when C moves by more than 1 in one sample, and the
rasterizer, which allows one row of margin, when R moves by more than 2.

5.7 Start and stop
------------------

Each end publishes three levels to the other through ``cag_sync``, as listed
below.

======= ==================================================================
Level   Meaning
======= ==================================================================
alive   the end is out of reset, rising 4 cycles after its reset releases
        and falling only with its reset
run     the end is running
fault   the end stopped on a fault and its committed ENABLE is still 1
======= ==================================================================

The fall of alive is the only way a reset is seen by the other domain. It falls
asynchronously within its own domain and reaches the peer through two flops, and
the peer then stops synchronously. The four-cycle stretch makes each low pulse
last at least two peer cycles. A reset therefore never clears logic in another
domain.

The register file keeps the ENABLE of the last commit, cleared by ``presetn``.
A commit that raises it from 0 to 1 carries a start request, a staging bit held
with the others while the request is up and, like them, not reset. The
committed ENABLE level and a start pulse reach each end through its commit
destination, which gives the pulse when it takes a commit with the start
request while its own ENABLE is still 0. A start acts only on a stopped end. A threshold commit while the ring
is stopped, a commit taken late after a destination reset, and a commit
repeated after ``presetn`` to an end that stopped on a fault, which keeps its
ENABLE at 1, therefore restart nothing. Nor does an end start while its peer's
fault level is up, so after ``presetn`` and a reset of one domain the end that
was reset does not start alone against a peer that stopped on the fault.
On a start the rasterizer holds ``s_rect_tready`` low, clears
all 2,048 mask words, sets K, R and its swath base to 0, and runs. During the
clear C walks back to 0 one row per cycle, so its Gray code still changes one
bit at a time. The gate
arms on the start and runs from the first beat 0 that carries ``tuser[1]`` while
the rasterizer's run level is 1. It starts at ring row 0 and swath row 0 with R
at 0 and C taken from its decoded sample. Pixel rows before then are gated as
don't-care and not counted.

A running end stops with a fault, and counts one ring stop, when the peer's alive
level falls, when the peer's fault level rises, or when the peer's count jumps
(section 5.6). The gate also stops with a fault on a swath marker error. A fall
of the peer's alive level also stops a starting end (the rasterizer during its
clear, the gate while armed) with a fault. A level that is low at the start and
rises is no fault, so a start committed before the other domain leaves reset
still works. Each end
stops without a fault when its committed ENABLE falls. A gate that stops in the
middle of a row sends the rest of the row with no defects and ends the swath on
that row's last beat, then sends nothing to the labeler until it runs again. A
gate that stops between two rows of an open swath sends the labeler a swath cut
through its delay pipeline instead, and the union table closes every open
label on it without a row end.
While stopped, the rasterizer accepts and discards rectangles, and the gate
publishes R as 0 once the peer has stopped too.

Both ends therefore restart from row 0 with a clean mask. Once the rasterizer
end runs, software restarts the rectangle stream at the first rectangle of the
first swath whose pixels have not started. The gate takes that swath as its
start, so the two streams cannot stay one swath apart.

6 Rectangle load
================

The rasterizer must keep the mask ahead of the pixels. At the full pixel rate a
cell row takes 2 x 512 ``pix_clk`` cycles, 12,288 ns, which is 768 ``ras_clk``
cycles. Clearing the released row takes 64 of them, which leaves 704 cycles per
cell row for rectangles. The guarantee counts two cycles for every word update,
which covers the half rate of thin rectangles, and four cycles of overhead for
every rectangle.

The load is averaged over 16 cell rows, half the ring. The rasterizer can run up
to 32 rows ahead of the gate, so with 16 rows in hand it applies the next 16
rows' rectangles while the gate passes the previous 16. For U word updates and
N rectangles in any 16 consecutive cell rows, the condition is
2U + 4N <= 16 x 704 = 11,264 cycles, or U + 2N <= 5,632. For example, 416
rectangles may need 4,800 word updates. A rectangle covering cell columns c0 to
c1 and cell rows r0 to r1 needs
``(c1 div 8 - c0 div 8 + 1) x (r1 - r0 + 1)`` word updates. The guarantee as
seen at the ports is in *Otisco-CAG ports and registers*, section 5.3.

At a start the rasterizer is not yet ahead. The first 16 cell rows need at most
11,264 cycles, so pixels that start 16 cell rows' time (12,288 ``ras_clk``
cycles, about 197 us) after the rectangle stream find those rows complete, and
the rasterizer then stays 16 rows ahead.

7 Labeling
==========

7.1 Connectivity
----------------

Defect pixels of one swath are grouped by 8-connectivity. A beat carries pixels
2x and 2x+1, which are adjacent. Their neighbours already labeled are the left
pixel 2x-1 of the current row and pixels 2x-1 to 2x+2 of the row above. On the
first row of a swath the row above is empty.

7.2 Allocation
--------------

A beat's defect pixels take an existing label when any of them touches a labeled
pixel. Otherwise they take one new label, and this is the only point at which a
label is allocated, so a beat allocates at most one. The find-first-set that
supplies it runs one cycle ahead and leaves out the label granted in the current
cycle. Without that, isolated pixels at x = 100 and x = 102 over an empty row
would both get label 1.

7.3 Union
---------

A beat needs at most one union. Upper pixels that touch the left pixel share its
root already. The remaining upper neighbours lie in columns 2x+1 and 2x+2, which
are adjacent, so they belong to one upper defect. When the left pixel is
background, the four upper neighbours hold at most two defects, separated by a
background pixel. The union table resolves that one union in the beat's cycle.

7.4 Feature reads
-----------------

A beat can touch two upper defects for the first time. Where row y-1 holds A at
x = 9 and B at x = 12 and row y holds only x = 10 and 11, the pair touches A and
B in one beat, and one merged record must result. Such a beat can also follow a
beat that touched one defect for the first time. Where row y-1 holds D at 2x-3,
A at 2x and B at 2x+2 and row y holds 2x-2, 2x and 2x+1, beat x-1 touches D and
beat x touches A and B. The read queue and the use of port 0 must cover both cases without stalling
the pixels.

7.5 Life of a label
-------------------

A label is in use from its allocation until the end of the row that follows the
row in which it lost a merge or its defect closed. After that row no stored label
names it, and a closed label's record has been read. It then returns to the free
bitmap, and its table entry points to itself.

7.6 Closing
-----------

A defect closes at the end of the first row in which it has no pixel, or at the
end of the swath's last row, and its record is queued then. Its last row is the
row before the closing row, or the swath's last row when it has a pixel there.
At most ``LABEL_DEPTH`` - 1 (147) records close at one row end. Their labels are freed at the end of
the following row, so every record of the group must be read from the feature
SRAMs within that row, in port 1's free cycles. Written to the FIFO at one
record every two cycles, the largest group needs 294 of the row's 512 cycles.
Records of one row end leave before those of the next. A ring stop ends the
swath at the end of the row in which it occurred, so every open defect closes
there.

7.7 Exhaustion
--------------

When all labels are in use, a beat that needs a new label leaves its defect
pixels unlabeled. Each such pixel counts one in LABEL_OVFS, and the pixel is
background from then on, also as a neighbour of later pixels. One row of 300
isolated pixels over an empty row therefore gives 147 records and 153 overflows at
``LABEL_DEPTH`` = 148.

8 Records and the FIFO
======================

8.1 Record layout and saturation
--------------------------------

The record's bit layout is in *Otisco-CAG ports and registers*, section 5.4.
Height is the last row minus ``y_min`` plus one, and saturates at 255. Count
saturates at 4,095 as it accumulates and as records merge. Peak is the largest
magnitude, 0 to 128, so it needs no saturation.

8.2 FIFO and drops
------------------

A closing record that finds the FIFO without space for it is dropped, and the
drop event counts it in RECORDS_DROP. The pixel stream never waits for the
record stream. The FIFO sends one record every two cycles while
``m_rec_tready`` is held high, the rate at which it can take them, so such a
consumer never loses a record. A record taken by ``m_rec_tready`` counts in
RECORDS_SENT.

9 Registers and handshakes
==========================

9.1 Register file
-----------------

The register map, access rules and STATUS bits are specified in *Otisco-CAG
ports and registers*, section 7. The pixel and rasterizer domains keep their own
committed copies of the configuration and their own counters, so the register
file holds only staging data, status and the last snapshot.

9.2 Commit
----------

A commit is a four-phase handshake with each destination domain. The request is
a ``pclk`` flop. Each destination (``cag_commit_dest``) synchronizes it, captures
the held staging data when it sees the request rise, so the capture enable comes
from the synchronizer's output, and then raises its acknowledge. BUSY clears,
and STATUS.COMMIT_DONE is set, once both acknowledges have been seen, the request
has been dropped and both acknowledges have fallen again.

``presetn`` resets the request but never the staging data, so a destination that
sees a rise always captures intended data. After ``presetn`` the request is 0 and
BUSY stays set until both acknowledges read 0. A destination's committed copy is
reset by its own domain to ENABLE 0, SWATH_ROWS 2 and every threshold 255. The
pixel domain's commit destination also pulses a new-table flag, and the gate
loads the table at the next row start, so one row is never gated with two
tables.

9.3 Counter snapshots
---------------------

Counters count in their source domains (``cag_event_counters``) and wrap at
65,536. The pixel domain counts records sent, records dropped, underruns, label
overflows (0 to 2 per cycle), its ring stops and frame errors. The rasterizer
domain counts rectangle errors and its ring stops. The APB domain runs a
continuous four-phase snapshot handshake with each. On the synchronized request
the source copies its counters into a held bank and raises its acknowledge, and
the APB domain captures the held bank when it sees the acknowledge. The
source's request synchronizer and acknowledge are not reset with its domain, so
a short reset cannot load a new bank while the APB domain still captures on an
acknowledge it saw before the reset. During the reset the bank takes the
cleared counts. A STATUS bit
is set when a captured value differs from the previous capture of its counter.
The first capture after ``presetn`` only initializes the comparison. A snapshot
refreshes at least every 2 us.

10 Errors
=========

The error cases are listed below with their outcome. Every count wraps at 65,536
and sets its STATUS bit when it changes.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Case
     - Found by
     - Counted in
     - Outcome
   * - Rectangle with reserved bits set, reversed or oversized bounds,
       ``y_max`` beyond the swath, or ``y_min`` out of order
     - rasterizer
     - RECT_ERRS
     - Beat discarded. With ``tlast`` it still ends the swath.
   * - ``tuser[0]`` or ``tlast`` disagreeing with the beat count
     - gate
     - FRAME_ERRS
     - Count kept, row framed by the count.
   * - Swath marker where SWATH_ROWS does not expect one, or missing
     - gate
     - FRAME_ERRS, RING_STOPS
     - Ring stops at both ends. The gate takes the next marker as a swath
       start.
   * - Cell row not complete at its first beat
     - gate
     - UNDERRUNS, per pixel row
     - Both pixel rows gated as don't-care.
   * - No free label
     - labeler
     - LABEL_OVFS, per pixel
     - Pixels left unlabeled.
   * - FIFO without space for a closing record
     - feature accumulator
     - RECORDS_DROP
     - Record dropped.
   * - Peer reset, peer stop or count jump
     - each ring end
     - RING_STOPS, per end
     - Ring stops at both ends until a commit with ENABLE clear and one with
       ENABLE set.
   * - Unmapped address, write to a read-only register, bad SWATH_ROWS,
       write while a commit is busy
     - register file
     - none
     - ``apb_pslverr``, nothing changes.

11 Design for test
==================

11.1 Scan
---------

Every flop is a scan flop. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, each within one clock domain, so every shift path is launched and
captured by one tree. The chains are shared among ``pix_clk``, ``ras_clk`` and
``pclk`` in proportion to their flops, at least one each, and their lengths are
balanced within a domain. They are ordered by placement and stitched after
global placement, and no chain ends on a synchronizer's first stage. The scan
ports stand in the RTL with the outputs tied low. The flow writes a chain
definition file that gives each chain's order and length.

11.2 Test clocks, resets and memories
-------------------------------------

A test clock mux (``cag_clock_mux``, a plain kit mux) at the root of each
functional tree selects ``shift_clk`` while ``test_mode`` is 1, so every
register is shifted from ``shift_clk`` and the trees are balanced against each
other (section 13.8). Clock gates are kit integrated gates with a test enable
(``sky130_fd_sc_hd__sdlclkp``), driven by ``scan_en``, so every gated bank
shifts.

``test_mode`` is ORed into each raw reset ahead of its synchronizer and into the
synchronizer's output. A dump taken while a reset pin is low therefore still
shifts every flop, the synchronizer's own two flops included, and shifting never
clears a chain. Every SRAM chip select is held inactive while ``test_mode`` is 1,
so a state dump leaves the memories intact. The dump follows the state-dump
scheme described in B. Vermeulen, Y.-C. Hsu and R. Ruiz, *Silicon debug*, Test &
Measurement World, October 2006.

11.3 Entry and exit
-------------------

The test clock muxes are plain muxes, and switching one while either of its
clocks is high can make an edge. Every clock must therefore be stopped low while
``test_mode`` and ``scan_en`` change. ``scan_en`` is set first on entry and
cleared last on exit, so the flops stay on their scan paths whenever
``test_mode`` moves. The sequences are listed below.

===== ======================================== =======================================
Step  Entry                                    Exit
===== ======================================== =======================================
1     stop ``pix_clk``, ``ras_clk``, ``pclk``  stop ``shift_clk`` low
      and ``shift_clk`` low
2     set ``scan_en``                          clear ``test_mode``
3     set ``test_mode``                        clear ``scan_en``
4     run ``shift_clk``                        restart the functional clocks
===== ======================================== =======================================

12 Port timing
==============

Port budgets are shares of the port's clock period taken by the logic outside
the block, and they count from the mean arrival of the clock at the domain's
registers. Every input and output of an interface has the share of that
interface. The budgets are listed below with what is left inside the block
before derates, which is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 14 14 14

   * - Ports
     - Clock
     - Share
     - Input delay
     - Output delay
     - Left inside
   * - ``s_pix_tvalid``, ``s_pix_tdata``, ``s_pix_tuser``, ``s_pix_tlast``
     - ``pix_clk``
     - 45 %
     - 5.40 ns
     -
     - 6.30 ns
   * - ``s_pix_tready``
     - ``pix_clk``
     - 45 %
     -
     - 5.40 ns
     - 6.30 ns
   * - ``m_rec_tvalid``, ``m_rec_tdata``, ``m_rec_tlast``
     - ``pix_clk``
     - 50 %
     -
     - 6.00 ns
     - 5.70 ns
   * - ``m_rec_tready``
     - ``pix_clk``
     - 50 %
     - 6.00 ns
     -
     - 5.70 ns
   * - ``s_rect_tvalid``, ``s_rect_tdata``, ``s_rect_tlast``
     - ``ras_clk``
     - 40 %
     - 6.40 ns
     -
     - 9.20 ns
   * - ``s_rect_tready``
     - ``ras_clk``
     - 40 %
     -
     - 6.40 ns
     - 9.20 ns
   * - APB inputs
     - ``pclk``
     - 50 %
     - 20.0 ns
     -
     - 19.0 ns
   * - APB outputs
     - ``pclk``
     - 50 %
     -
     - 20.0 ns
     - 19.0 ns
   * - ``scan_in``
     - ``shift_clk``
     - 40 %
     - 20.0 ns
     -
     - 28.75 ns
   * - ``scan_out``
     - ``shift_clk``
     - 40 %
     -
     - 20.0 ns
     - 28.75 ns

The requirements give budgets only for the data direction of each stream, so the
three tready signals take the share of their interface. The chip's stream logic
launches the data and samples the tready of one interface at the same point in
its cycle, so it needs the same share for both. Inside the block each tready
path is short. ``s_pix_tready`` and ``s_rect_tready`` come from flops and cost
only a clock-to-output and the route to the pin, and ``m_rec_tready`` feeds only
the FIFO's output registers. No input reaches an output through logic alone, so
an input budget and an output budget of one interface never meet on one path,
even on APB, where they add up to the whole period.

The scan ports take 40 % on each side, since their paths hold only a route and
one flop. ``test_mode`` and ``scan_en`` are static in each mode and are held by
case analysis. The reset pins are asynchronous, and their paths to the reset
synchronizers are bounded to one period of their domain.

13 Floorplan and clocking
=========================

13.1 Core
---------

The outline is sized from the macros and the utilization. The macro areas follow
from their LEF sizes, as listed below.

================================== ===== ================== ============ =============
Macro                              Count Size (um)          Area (um2)   Total (mm2)
================================== ===== ================== ============ =============
sky130_sram_2kbyte_1rw1r_32x512_8  4     683.10 x 416.54    284,538      1.138
sky130_sram_1kbyte_1rw1r_32x256_8  4     479.78 x 397.50    190,713      0.763
Macros                                                                   1.901
================================== ===== ================== ============ =============

With about 0.40 mm2 of standard cells, taps included, a starting utilization of
48 % with the macros counted gives a core of (1.901 + 0.40) / 0.48 = 4.79 mm2,
a square of about 2,190 um. The outline is square, well within the aspect limit
of 1.5. The cell area is fixed at RTL freeze from the synthesized area, and the
core with it. The utilization is set by die cost, since four copies share the
die. It leaves the logic at about 14 % of the free area, so congestion comes
only from the channels and the macro faces.

The outline was fixed at RTL freeze (commit 02d0e6a) from the synthesized
area, with each flop counted at the size of its scan twin and the taps at
their share of the area that the macros leave. The figures are listed below.

=================================== ===================================
Quantity                            Value
=================================== ===================================
Standard cells                      307,293 um2
Macros                              1,901,004 um2
Tap share                           1.64 %
Core for 48 %                       (0.9836 x 1,901,004 + 307,293) / (0.48 - 0.0164) = 4.696 mm2
Core, rounded up to sites and rows  2,150.50 x 2,184.16 um (4,675 sites by 803 rows), 4.697 mm2
Die, 22 sites and 4 rows margin     2,170.74 x 2,205.92 um, 4.788 mm2
Aspect ratio                        1.02
=================================== ===================================

The chip reserves one slot of this size for each of the four copies, so the
flow sets the core and die as fixed figures and no longer derives them from
each synthesis. Its floorplan step reports the 48 % core of the netlist at
hand and the estimated starting utilization of the fixed core. The floorplan
check fails when the core or the die differs from these figures, or when the
starting utilization measured at the floorplan, taps and scan flops
included, leaves 48 % by more than 0.5 point. The target is given in whole
percent and so covers 47.5 % to 48.5 %. On this core one point is 46,970 um2
of cells, about 15 % of the standard-cell area, far beyond what a repair of
the frozen netlist adds.

13.2 Macro blocks
-----------------

Every side of both kinds of SRAM holds pins, so every macro keeps a channel on
each side. The macros form two 2x2 blocks, each with a 100 um cross channel. Each
macro is mirrored about its block's centre lines: R0 at the lower left, MY at
the lower right, MX at the upper left and R180 at the upper right. The positions
below are in um from the core's lower-left corner for a core of 2,190 um.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 30

   * - Block
     - Size (um)
     - x (um)
     - y (um)
     - Placement
   * - Mask
     - 1,466.2 x 933.1
     - 643.8 to 2,110.0
     - 1,176.9 to 2,110.0
     - north-east, 80 um from the north and east core edges
   * - 1 KB
     - 1,059.6 x 895.0
     - 1,050.4 to 2,110.0
     - 71.9 to 966.9
     - south-east, 80 um from the east edge, about 198 um below the mask block

In the 1 KB block the label row sits at the upper left, nearest the labeler and
the die centre. The two feature SRAMs, which are read together, sit on the
diagonal (``u_feature_b`` at the lower left, ``u_feature_a`` at the upper right),
and the record FIFO at the lower right. Their read ports meet at the crossing of
the cross channel, where the feature accumulator's read stage and the FIFO's
output stage sit. The rasterizer sits north-west of the mask block under the rectangle
pins, with its write registers beside each macro's outer faces. The gate and the
pixel input path sit west of the mask block, and the labeler, union table and
feature accumulator west and north of the 1 KB block. The register file sits in
the north-west under the APB pins, and the record output path runs to the lower
west edge.

13.3 Channels and macro faces
-----------------------------

In R0 both kinds of macro have port 1 on the north and east faces (read data,
clock, most address bits and the chip select) and port 0 on the south and west
faces. A few port-1 address bits (two on the 2 KB macro, four on the 1 KB
macro) sit on the south face within 70 um of the east corner. With the mirroring
of section 13.2, every read port faces its block's cross channel and every
port 0 faces outward. In the mask block the
read ports face the channel where the gate's mask-read stage sits. Its capture
banks and the mux behind them sit in the channel, so only one 32-bit word and the
address leave it. The write ports face the rasterizer's write registers.

The channels are listed below with their use. Track counts are for the channel's
width at the sky130hd pitches of 0.46 um on met2 and 0.68 um on met3.

================================== ========== =============================================
Channel                            Width (um) Use
================================== ========== =============================================
Cross channels                     100        read ports, 217 met2 or 147 met3 tracks
Mask block to north and east edges 80         outer port 0 faces of the mask macros
Between the blocks                 196        port 0 of the mask block's lower row and of
                                              the 1 KB block's upper row, the pixel test
                                              clock mux
1 KB block to south edge           72         port 0 of the 1 KB block's lower row
================================== ========== =============================================

Each macro keeps a keep-out on every side, and soft blockages over the channels
keep the placer from filling their mouths with logic. The south channel is what
remains of the core height after the planned margins, and it grows with the core
at RTL freeze.

13.4 Block pins
---------------

Signal pins are on met2 and met3, never above met4, as listed below. Each
reset sits beside its clock.

======= ================================================================ ======
Edge    Pins                                                             Count
======= ================================================================ ======
west    ``s_pix_*``, ``m_rec_*`` on the lower part, ``pix_clk``,           90
        ``pix_rst_n``
north   ``s_rect_*``, ``apb_*`` over the north-west, ``ras_clk``,          153
        ``pclk``, ``ras_rst_n``, ``presetn``
south   ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,             19
        ``shift_clk``
======= ================================================================ ======

``pix_clk`` and ``shift_clk`` enter at the middle of their edges. ``ras_clk``
enters above the mask block's vertical cross channel, where the rasterizer's
tree starts, and ``pclk`` enters just east of the APB pins, over the register
file. The middle of the north edge lies over the mask block, which blocks met1
and met2 entirely and most of met3 and met4, so no clock can start there. The
middle of the south edge lies 45 um inside the 1 KB block's west column, so the
``shift_clk`` leg jogs west of the block and is about 1.2 mm long.

13.5 Power grid and IR drop
---------------------------

Signals route on met1 to met4, and the grid uses met1 rails, met4 straps and
met5 straps. The met5 straps cross the SRAMs and drop onto their met4 rings, and
the met5 straps carry the block's ``VPWR`` and ``VGND`` pins. The SRAM supplies
``vccd1`` and ``vssd1`` are joined to ``VPWR`` and ``VGND``.

Each SRAM counts 4 mW in the analysis, 32 mW for the eight, on top of the
logic's power from the workload run. Static drop must stay within 3 % of the
supply on each net, 54 mV at 1.80 V. The chip's grid and the block's grid carry
the same current in series, so their drops add. The block is designed to take
1.5 % (27 mV) from its met5 pins to every cell and SRAM supply pin, and leaves
1.5 % to the chip's grid up to those pins.

The met5 straps are 1.60 um wide at a 27.20 um pitch for each net, 80 straps
of each net over the core height, and each runs the 2,150.5 um core width.
Because met5 is the top metal, no chip wire can cross the block to feed a
strap along its length, and the chip joins each strap only at its west and
east ends. The analysis is therefore fed at those ends alone. The expected
drop follows from the straps alone, with the load spread evenly along them.

=================================== ===========================================
Quantity                            Value
=================================== ===========================================
met5 sheet resistance               0.0285 ohm per square (kit LEF, nominal)
One strap, end to end               0.0285 x 2,150.5 / 1.60 = 38.3 ohm
Supply current at 89.3 mW           89.3 / 1.80 = 49.6 mA per net
Current per strap                   49.6 / 80 = 0.62 mA
Drop at mid-strap, fed at both ends 0.62 mA x 38.3 ohm / 8 = 3.0 mV (0.16 %)
=================================== ===========================================

The met4 straps and met1 rails below add the drop that the analysis found with
every strap fed along its length, 0.70 mV, so the block should show about
3.7 mV (0.21 %), well inside its 27 mV share. The SRAMs draw 32 mW from the
eastern half, so the eastern straps carry more than the mean, closer to their
feed, and the figure may be some tenths of a millivolt higher.

13.6 Clock structure
--------------------

The pixel test clock mux sits at the die centre, which falls in the gap
between the two macro blocks near its west end, and is fed over one buffered
leg from the middle of the west edge. The rasterizer mux stands at the north
end of the mask block's cross channel and the APB mux under the APB pins, each
at the root of its own tree, so that neither clock runs to the centre and back.
``shift_clk`` reaches the pixel mux over one leg and the other two muxes over
lines from there. Each mux's shift input is then delayed until the shift
arrival at the mux plus its tree's latest sink matches the latest of the three,
so that the three trees end together in shift at ss.

Each tree is built by the flow's own hook from its sinks up. Leaves take up to
20 flops within 350 um of wire, second-level nodes up to eight leaves within
800 um, and groups of second-level nodes are reached from the mux over lines of
buf_16 stages up to 1.6 mm long, because a clkbuf_16 stage at ss costs about
0.2 ns of its own and 1.3 ns per pF, and buf_16 drives the same wire at
1.0 ns per pF. Clock gates are upsized to sdlclkp_4 and placed at their flops'
centre, and each SRAM clock pin gets a delay cell of its own at the pin. A gate
whose leaves spread beyond 500 um of wire drives them over buffers beside it,
each taking the leaves in one direction. The branches are then evened out on
placement estimates with delay cells and slower buffer masters, and the three
trees are balanced against each other for shift. A branch that was early by
the estimate can end latest once routed, so each post-route repair round puts
back on buf_16 every tree buffer on a branch that ends past 3.30 ns at ss, and
every one whose net has a load above 0.60 ns of slew.

The first plan put all three muxes at the die centre. The clock-tree runs in
the run records showed that this costs the rasterizer and APB trees about
3 mm of clock wire each and, to meet shift skew, forces their insertion up to
the pixel tree's. The change is entered in the design review table.

13.7 Insertion delay
--------------------

At ss, repeated ``clkbuf_16`` lines cost about 0.58 ns per mm. Below the trunk a
clock gate (``sdlclkp``, 0.50 ns) and a leaf buffer (0.35 ns) add 0.85 ns, and
each test clock mux (``mux2_4``) adds 0.65 ns. These cell figures are read from
the ss Liberty at 0.15 ns input slew. A tree is balanced to its slowest sink, so
its insertion delay is set by its farthest macro clock pin and its farthest gated
bank. The farthest macro clock pins are the outer-corner port 0 clocks of the
east macros, about 2.0 mm from the centre, and they hang on the trunk with no
gate. Gated banks are kept within about 1.5 mm of the centre, so the registers
beside the macros' outer faces are clocked without a gate. The estimates are
listed below.

========== ============== ====== ================== ================== ========== =======
Clock      Leg            Mux    Macro pins         Gated banks        Estimate   Limit
           (mm, ns)       (ns)   (mm, ns)           (mm, ns)           (ns)       (ns)
========== ============== ====== ================== ================== ========== =======
pix_clk    1.1 mm, 0.64   0.65   2.0 mm, 1.16       1.5 mm, 0.87+0.85  3.0        3.5
ras_clk    1.4 mm, 0.80   0.65   2.0 mm, 1.16       1.5 mm, 0.87+0.85  3.2        3.5
pclk       1.4 mm, 0.80   0.65   none               1.6 mm, 0.93+0.85  3.2        3.5
shift_clk  1.2 mm, 0.70   0.65   2.0 mm, 1.16       1.6 mm, 0.93+0.85  3.1        4.0
========== ============== ====== ================== ================== ========== =======

The margin is 0.3 to 0.5 ns for the functional clocks and about 0.9 ns for
``shift_clk``. A trial clock tree on the first placement measures insertion at
ss before the outline is fixed. Insertion runs from the clock port to every flop
and SRAM clock pin, and is held at ss, tt and ff. Insertion and skew are read
at each corner's own cell and wire delays. The 5% OCV derates belong to setup
and hold analysis and are not applied to them.

The table above is the estimate from which the plan started. As built, the
muxes are ``mux2_8``, the lines are ``buf_16`` stages, and the rasterizer and
APB legs are short since their muxes stand near their pins (section 13.6). On
the routed block of run rel3, with the kit's slow-corner extraction
(maximum RC), the trees reach, at ss, 3.29 ns for ``pix_clk``, 2.58 ns for
``ras_clk``, 2.13 ns for ``pclk`` and 3.58 ns for ``shift_clk``, with skews
of 0.51, 0.40, 0.29 and 0.51 ns.

13.8 Skew
---------

Skew within each functional domain is at most 0.6 ns. In shift, skew across all
flops is at most 0.8 ns, which is shared as 0.6 ns within each tree and 0.2 ns
between the trees. The three trees differ in depth, so they are balanced for
shift at the mux inputs as section 13.6 describes. Chains stay within one
domain, but the functional paths between domains are timed in shift as well,
since one clock drives all three trees, and hold is repaired across them.

The kit's SRAM model drives its read data unknown 1 ns after the clock edge that
follows the read, so a capture register clocked more than 1 ns after its macro
would lose the data. The 0.6 ns domain skew covers it. Port budgets count from
the domain's mean arrival, so the registers on port paths are kept near that
mean.

14 Targets
==========

The targets of the requirements are listed below with where each is measured.
The SRAMs have only a typical Liberty view, so every figure at ss and ff that
involves them is an estimate and is reported as one.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Limit
     - Measured by
   * - Setup at ss with 5 % OCV, both modes
     - no violation
     - sign-off timing
   * - Hold at ss, tt and ff, both modes
     - no violation
     - sign-off timing
   * - Hold-repair buffers, all modes and corners together
     - at most 8 % of standard-cell area
     - the project's own script
   * - Insertion delay, each functional clock
     - at most 3.5 ns
     - the project's insertion and skew script
   * - Insertion delay, ``shift_clk`` through its muxes
     - at most 4.0 ns
     - the project's insertion and skew script
   * - Skew within each functional domain
     - at most 0.6 ns
     - the project's insertion and skew script
   * - Skew across all flops in shift
     - at most 0.8 ns
     - the project's insertion and skew script
   * - Starting utilization
     - 48 %
     - the floorplan check script
   * - Static IR drop on ``VPWR`` and ``VGND``
     - at most 3 %, 1.5 % in the block
     - sign-off IR analysis
   * - Throughput
     - 512 ``pix_clk`` cycles per row
     - the workload run (``FIGURE row_cycles``)
   * - Scan chains
     - each flushed
     - the scan shift simulation
