=====================================
Otisco-CAG ports and registers
=====================================

.. Ports, registers, stream formats and the outcome of every collision

1 Design
========

Otisco-CAG gates one sensor tap's difference pixels with a care-area mask and
labels the defect pixels that pass. The mask is drawn from rectangles that arrive
ahead of the pixels. Each connected defect is sent as one 64-bit record when it
closes. This document gives what is seen at the ports and in the registers, to
the level needed to verify the block. Internal structure is in the plan.

2 Clocks and resets
===================

The block has four clock inputs and three reset inputs. The functional clocks
are asynchronous to each other.

========== =========== ========== =============================================
Port       Frequency   Period     Use
========== =========== ========== =============================================
pix_clk    83.3 MHz    12.0 ns    pixel stream, labeling, record stream
ras_clk    62.5 MHz    16.0 ns    rectangle stream, mask writes
pclk       25 MHz      40.0 ns    APB register file
shift_clk  20 MHz      50.0 ns    scan shift only (test_mode = 1)
========== =========== ========== =============================================

Each reset is active low and asynchronous at assertion. Release is synchronized
in its own domain by two flip-flops, so a domain leaves reset on the second
rising edge of its clock after the pin rises.

============ ========== ======================================================
Reset        Domain     Cleared by it
============ ========== ======================================================
pix_rst_n    pix_clk    gate, labeler, feature accumulator, record FIFO,
                        pixel-side counters and committed pixel configuration
ras_rst_n    ras_clk    rasterizer, rectangle holding register, rasterizer-side
                        counters and committed rasterizer configuration
presetn      pclk       APB control, STATUS, IRQ_MASK, commit and snapshot
                        handshakes (the staging registers are not reset)
============ ========== ======================================================

No port accepts a transfer while the logic behind it is in reset.
``s_pix_tready`` is low while the pixel domain is in reset, ``s_rect_tready``
while the rasterizer domain is in reset, and ``apb_pready`` while the APB domain
is in reset. ``m_rec_tvalid`` is low while the pixel domain is in reset.
``s_pix_tready`` and ``s_rect_tready`` rise at the third rising edge. An APB
access whose setup phase is sampled before the third edge completes at the
fourth at the earliest, with wait states.

A reset of one domain alone has the outcome below. In every case the other
domains keep running on their own copies of the configuration.

* ``pix_rst_n`` alone: pixel-side state, records in the FIFO and pixel-side
  counters are lost. The rasterizer end of the mask ring sees the pixel end
  disappear and stops (section 6.4). The ring must be restarted (section 6.4).
* ``ras_rst_n`` alone: the rasterizer and its holding register are cleared. The
  pixel end sees the rasterizer end disappear and stops. Pixels are still
  accepted and gated as don't-care. The ring must be restarted (section 6.4).
* ``presetn`` alone: the data path runs on its committed copies. STATUS,
  IRQ_MASK and any pending commit request are cleared. A commit in progress is
  abandoned, and the destination domains may or may not have taken it. A
  domain that takes it takes all of it, its start request included.
  Counters are not lost, because they live in their source domains.

A commit pending when a destination domain is reset is taken by that domain
after its reset ends. It starts that domain's end only if it carries a start
request (section 6.4), and otherwise leaves the end stopped.

3 Modes
=======

================ =========== ========= ==========================================
Mode             test_mode   scan_en   Clocks
================ =========== ========= ==========================================
func             0           0         pix_clk, ras_clk, pclk running
shift            1           1         functional clocks stopped low, every
                                       register clocked from shift_clk
================ =========== ========= ==========================================

With ``test_mode`` at 1 and ``scan_en`` at 0 (capture), every domain runs its
function from ``shift_clk``.

While ``test_mode`` is 1 every internal reset is held released, every SRAM chip
select is held inactive and each functional clock tree is fed from
``shift_clk``. Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``.
The chain definition file written by the flow gives their order. The test
controller must stop every clock low before ``test_mode`` or ``scan_en``
changes, set ``scan_en`` first on entry and clear it last on exit.

4 Ports
=======

Every port is listed below. Inputs are sampled on the rising edge of the clock
named, and outputs change after it.

==================== ===== ======= ========= ========================================
Port                 Dir   Width   Clock     Description
==================== ===== ======= ========= ========================================
pix_clk              in    1                 pixel clock
pix_rst_n            in    1       async     pixel domain reset
s_pix_tvalid         in    1       pix_clk   pixel beat valid
s_pix_tready         out   1       pix_clk   high outside reset (section 2)
s_pix_tdata          in    16      pix_clk   pixel x (7:0) and x+1 (15:8), signed
s_pix_tuser          in    2       pix_clk   bit 0 first beat of a row, bit 1
                                             first beat of a swath
s_pix_tlast          in    1       pix_clk   last beat of a row
m_rec_tvalid         out   1       pix_clk   record valid
m_rec_tready         in    1       pix_clk   record accepted
m_rec_tdata          out   64      pix_clk   defect record (section 5.4)
m_rec_tlast          out   1       pix_clk   1 with every record
ras_clk              in    1                 rectangle clock
ras_rst_n            in    1       async     rasterizer domain reset
s_rect_tvalid        in    1       ras_clk   rectangle beat valid
s_rect_tready        out   1       ras_clk   rectangle beat accepted
s_rect_tdata         in    64      ras_clk   rectangle (section 5.2)
s_rect_tlast         in    1       ras_clk   last rectangle of a swath
pclk                 in    1                 APB clock
presetn              in    1       async     APB domain reset
apb_psel             in    1       pclk      APB select
apb_penable          in    1       pclk      APB enable
apb_pwrite           in    1       pclk      APB write
apb_paddr            in    12      pclk      byte address, bits 1:0 ignored
apb_pwdata           in    32      pclk      write data
apb_prdata           out   32      pclk      read data
apb_pready           out   1       pclk      ready
apb_pslverr          out   1       pclk      error
apb_irq              out   1       pclk      OR of the STATUS bits enabled by
                                             IRQ_MASK
shift_clk            in    1                 scan shift clock
test_mode            in    1       static    test mode
scan_en              in    1       static    scan shift enable
scan_in              in    8       shift_clk chain inputs
scan_out             out   8       shift_clk chain outputs
==================== ===== ======= ========= ========================================

``s_pix_tready``, ``s_rect_tready``, ``m_rec_tvalid``, ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` come straight from flip-flops. No input
reaches an output through logic alone.

5 Streams
=========

5.1 Pixel stream
----------------

A row is exactly 1,024 pixels, so it is 512 beats. Beat x of a row carries pixel
2x in bits 7:0 and pixel 2x+1 in bits 15:8, each a signed difference from -128
to 127. ``s_pix_tuser[0]`` is 1 on beat 0 of every row and 0 elsewhere.
``s_pix_tuser[1]`` is 1 on beat 0 of the first row of a swath and 0 elsewhere.
``s_pix_tlast`` is 1 on beat 511 and 0 elsewhere. Rows may follow one another
with no idle cycle, and ``s_pix_tvalid`` may fall at any beat.

The block frames rows by counting 512 accepted beats. A beat whose ``tuser[0]``
or ``tlast`` disagrees with that count is counted in FRAME_ERRS and the count
is kept. A swath has SWATH_ROWS rows, counted from a beat that carries
``tuser[1]``. A row start with ``tuser[1]`` where the count expects none, or
without it where the count expects a new swath, is counted in FRAME_ERRS and
stops the mask ring (section 6.4). A beat counts once in FRAME_ERRS, however
many of these rules it breaks. While the ring is stopped the block takes the
next beat 0 that carries ``tuser[1]`` as a swath start and restarts its count
there.

After ``pix_rst_n`` the count starts at the first beat that carries
``tuser[0]``, and beats before it are ignored and not counted. ``tuser[1]`` on
a beat other than beat 0 is ignored. Swath markers are checked only while the
pixel end of the ring runs.

``s_pix_tready`` is never pulled low outside reset. One row every 512 cycles is
the sustained rate.

5.2 Rectangle stream
--------------------

One beat carries one rectangle. Bounds are inclusive and swath-local.

========= ======== ==========================================================
Bits      Field    Meaning
========= ======== ==========================================================
9:0       x_min    first pixel column, 0 to 1,023
19:10     x_max    last pixel column
35:20     y_min    first pixel row of the swath
51:36     y_max    last pixel row of the swath
55:52     code     sensitivity code, 0 to 15
63:56              must be 0
========= ======== ==========================================================

``s_rect_tlast`` marks the last rectangle of a swath. A swath with no care area
is sent as one rectangle with code 0 and ``tlast`` set. Rectangles of one swath
arrive in order of y_min, and a rectangle spans at most 32 pixel rows. A beat is
rejected, and counted in RECT_ERRS, if bits 63:56 are not 0, if x_min is above
x_max, if y_min is above y_max, if y_max - y_min is 32 or more, if y_max is not
below SWATH_ROWS, or if y_min is below the previous accepted rectangle's y_min in the
same swath. A rejected beat still ends the swath when it carries ``tlast``.

A rectangle covers every 2x2 mask cell that holds one of its pixels. The code of
a cell is the highest code of the rectangles of its swath that cover it, and 0
where none does. Two rectangles that cover one cell therefore give the same
result in either order.

While the mask ring is stopped or disabled, rectangles are accepted and
discarded without checks, so none counts in RECT_ERRS. While the rasterizer clears the mask after a start, ``s_rect_tready``
is low.

5.3 Rectangle load
------------------

The rasterizer applies a rectangle as read-modify-write updates of 32-bit mask
words, each holding eight cells of one cell row. A rectangle that covers cell
columns c0 to c1 and cell rows r0 to r1 needs
(floor(c1 / 8) - floor(c0 / 8) + 1) x (r1 - r0 + 1) word updates. The block
guarantees that the mask keeps ahead of the pixels while, for the rectangles of
any 16 consecutive cell rows, the word updates plus two for each rectangle come
to at most 5,632, and the rectangle stream offers each beat when it is wanted.
A rectangle counts, with all its word updates, in every window of 16 cell rows
that it touches.
This figure allows two ``ras_clk`` cycles for every word update, 64 cycles to
clear each released cell row and four cycles of overhead for each rectangle,
against 768 ``ras_clk`` cycles for each cell row at the full pixel rate. For
example, 416 rectangles may need up to 4,800 word updates. A cell row that is
not complete when the pixels reach it is gated as don't-care (section 6.3).

5.4 Defect records
------------------

A record is one beat with ``m_rec_tlast`` set.

========= ========== ========================================================
Bits      Field      Meaning
========= ========== ========================================================
9:0       x_min      smallest pixel column of the defect
19:10     x_max      largest pixel column of the defect
35:20     y_min      first swath row of the defect
43:36     height     rows from y_min to the last row, saturating at 255
55:44     count      defect pixels, saturating at 4,095
63:56     peak       largest magnitude of a difference in the defect, 0 to 128
========= ========== ========================================================

``m_rec_tvalid`` stays high until ``m_rec_tready`` takes the record.
``m_rec_tdata`` and ``m_rec_tlast`` hold while ``m_rec_tvalid`` is high and
``m_rec_tready`` is low. At most one record leaves every two cycles.

6 Function
==========

6.1 Gating
----------

Pixel column x of swath row y lies in mask cell (x / 2, y / 2), integer
division. With code c of that cell, a pixel with difference d is a defect pixel
when c is not 0 and d is at least BRIGHT[c] or at most -DARK[c]. Both thresholds
are unsigned, so BRIGHT = 255 and DARK = 255 make no defect. The magnitude of a
defect pixel is the absolute value of d.

6.2 Labeling
------------

Defect pixels of one swath are grouped into defects by 8-connectivity. The
block scans pixels in row order two at a time and gives each defect a label
from 1 to 147 (``LABEL_DEPTH`` - 1, with ``LABEL_DEPTH`` = 148). The two pixels of a beat that are both defect pixels are
adjacent. A beat's defect pixels take an existing label when any of them touches
a labeled pixel: the left neighbour in the row, or one of the upper-left, upper
and upper-right neighbours in the row above. Otherwise they take a new label,
and this is the only point at which a label is allocated. The row above is empty
on the first row of a swath.

A label is in use from its allocation until the end of the row that follows the
row in which it lost a merge or its defect closed. Rows that pass while the
pixel end is stopped do not count. When all 147 labels are in
use, a beat that needs a new label leaves its defect pixels unlabeled. Each such
pixel counts one in LABEL_OVFS and is treated as background from then on, also
as a neighbour of later pixels.

A defect closes at the end of the first row in which it has no pixel, or at the
end of the swath's last row. Its record is queued at that point. Records of
defects that close at the end of one row leave in a free order, and all of them
leave before those that close at a later row end. A ring stop (section 6.4)
ends the swath early: defects close at the end of the row in which the stop
occurred, and pixels after the stop are never defect pixels. A stop that takes
effect between two rows closes the open defects at once, and their records
leave without waiting for another row. Their records may leave mixed with those
of the row end before the stop.

6.3 Mask ring
-------------

The mask holds 64 pixel rows, 32 cell rows, ahead of the pixels. Rows are
numbered continuously from the start of the ring, across swaths. A cell row is
complete when every rectangle of its swath that covers it has been applied. The
block decides whether a cell row is complete before it reads any of its mask
words, at the first beat of the cell row's first pixel row, and keeps that
decision for both pixel rows. A cell row that is not complete then is gated as
don't-care for both of its pixel rows. Each such pixel row counts one in
UNDERRUNS. A row that arrives while the ring is stopped is gated as don't-care
and is not counted.

When both pixel rows of a cell row have passed, the cell row is released. It is
cleared once it is released and complete. A rectangle is applied when its last
cell row is among the 32 that follow the last cleared row, so a rectangle that
arrives after its rows were gated as underruns still lands in their words, and
those words are cleared before they are used again.

6.4 Ring start and stop
-----------------------

A commit carries a start request when it raises the committed ENABLE from 0 to
1, against the ENABLE of the previous commit, which is 0 after ``presetn``. A
start request starts each end whose own copy of ENABLE is 0, after a commit with
ENABLE clear or a reset of its domain, unless the other end holds a fault. An
end holds a fault from a stop on a fault until its own copy of ENABLE is 0. The
first start request after a commit with ENABLE clear therefore starts both ends
together. The rasterizer clears all 2,048 mask words (2,048 ``ras_clk`` cycles)
and then accepts rectangles for ring row 0. The pixel end starts at the first
swath start that arrives once the rasterizer end runs, and that swath is ring
row 0. Rows before it are gated as don't-care.

The ring stops on any of these events, and each end that stops counts one in its
half of RING_STOPS:

* a reset of the other domain, also while an end is starting (the rasterizer
  clearing the mask, or the pixel end waiting for its first swath start),
* a swath marker error (section 5.1), at the pixel end,
* a stop of the other end on a fault.

A commit with ENABLE clear stops both ends without counting. When ``presetn``
abandons such a commit and only one domain has taken it, the other end runs on
until the commit is repeated (section 2). A stopped end starts again only on a
start request, so a commit that leaves ENABLE set, such as a new threshold
table, never restarts it. A commit repeated after ``presetn`` does not restart a
ring that stopped on a fault either, because the end that stopped on the fault
keeps ENABLE set and holds the fault. A stopped ring is restarted by a commit
with ENABLE clear and then one with ENABLE set, as *Otisco-CAG integration
notes*, section 5.2, describes.

6.5 Record FIFO and drops
-------------------------

The record FIFO holds 128 records. A record whose defect closes while the FIFO
is full is dropped and counted in RECORDS_DROP, so back-pressure on
``m_rec_tready`` never stalls the pixels. RECORDS_SENT counts records taken by
``m_rec_tready``.

7 Registers
===========

7.1 Access
----------

Outside reset (section 2) the APB slave answers every access with no wait
state: ``apb_pready`` is 1 in the access phase. An access to an address not in the map, a write to a read-only
register, an odd or zero SWATH_ROWS, a write to SWATH_ROWS while CTRL.ENABLE is
set, and a write to CTRL, SWATH_ROWS, THRESH or COMMIT while a commit is busy
return ``apb_pslverr`` and change nothing. Reads of write-only fields return 0.

7.2 Map
-------

The registers are listed below. Addresses are byte offsets. Bits that a
register does not list are ignored on write and read as 0.

======= ============== ====== ============ ==========================================
Offset  Name           Access Reset        Contents
======= ============== ====== ============ ==========================================
0x000   ID             RO     0x0CA6_0100  block identity
0x004   CTRL           RW     none         bit 0 ENABLE (staging)
0x008   SWATH_ROWS     RW     none         bits 15:0, even, 2 to 65,534 (staging)
0x00C   COMMIT         RW     0            write bit 0 = 1 to commit; reads bit 0
                                           BUSY
0x010   STATUS         W1C    0            sticky event bits (section 7.3)
0x014   IRQ_MASK       RW     0            bits 7:0 enable STATUS bits onto
                                           ``apb_irq``
0x018   STATE          RO     0            bit 0 rasterizer end running, bit 1
                                           pixel end running
0x020   RECORDS_SENT   RO     0            16-bit count
0x024   RECORDS_DROP   RO     0            16-bit count
0x028   UNDERRUNS      RO     0            16-bit count of pixel rows
0x02C   LABEL_OVFS     RO     0            16-bit count of pixels
0x030   RECT_ERRS      RO     0            16-bit count
0x034   RING_STOPS     RO     0            15:0 pixel end, 31:16 rasterizer end
0x038   FRAME_ERRS     RO     0            16-bit count
0x044   THRESH1        RW     none         bits 7:0 BRIGHT, 15:8 DARK for code 1
...     ...            RW     none         one register per code, 4 bytes apart
0x07C   THRESH15       RW     none         code 15
======= ============== ====== ============ ==========================================

The staging registers CTRL, SWATH_ROWS and THRESH1 to THRESH15 are not reset,
so software writes each of them before the first commit. Reads return the
staging value.

7.3 STATUS
----------

Each bit is set when its counter is seen to change and stays set until written
with 1. A counter that a domain's reset clears also changes, so the bit is set
then too.

===== ================ ================================
Bit   Name             Set when this counter changes
===== ================ ================================
0     SENT             RECORDS_SENT
1     DROP             RECORDS_DROP
2     UNDERRUN         UNDERRUNS
3     LABEL_OVF        LABEL_OVFS
4     RECT_ERR         RECT_ERRS
5     RING_STOP        RING_STOPS
6     FRAME_ERR        FRAME_ERRS
7     COMMIT_DONE      a commit completes
===== ================ ================================

``apb_irq`` is the OR of STATUS AND IRQ_MASK, from a flip-flop.

7.4 Commit
----------

Writing COMMIT bit 0 with 1 sends CTRL, SWATH_ROWS and THRESH1 to THRESH15 to the
pixel and rasterizer domains. BUSY is 1 from that write until both domains have
taken the values, then COMMIT_DONE is set. Each domain takes ENABLE and
SWATH_ROWS when the request reaches it. The pixel domain applies a new threshold
table from the first beat of the next row that starts after the request reaches
it, and a row is never gated with two tables. Which row that is depends on the
synchronizer and is free within one row.

7.5 Counters
------------

Counters count in their source domain and wrap at 65,536. The APB domain copies
them through a continuous snapshot handshake, so a counter read is at most
2 us old. A counter reads 0 from ``presetn`` until the first snapshot after it.
Each counter is cleared by its own domain's reset: RECT_ERRS and the
rasterizer half of RING_STOPS by ``ras_rst_n``, the rest by ``pix_rst_n``. The
snapshots go on through that reset while the domain's clock runs, so the
counter then reads 0, and no reset, however short, changes a snapshot while
the APB domain copies it.

8 Collisions
============

The cases below are where two requests meet on one address or resource. Each
gives the outcome, or states that the order is free.

=========================================== =====================================
Case                                        Outcome
=========================================== =====================================
Two rectangles cover one mask cell          higher code, in either order
Rectangle update and cell-row clear on one  the clear is never issued for a row
mask word                                   that a waiting rectangle covers, so
                                            they cannot meet
Rasterizer write and gate read on one mask  cannot happen: the gate reads only
word                                        complete rows, the rasterizer writes
                                            only rows that are not complete or
                                            are released
Commit reaching the pixel domain inside a   old table to the end of that row
row
Commit and row start in one cycle           either table for that row, never both
Two commits                                 the second is refused with
                                            ``apb_pslverr`` while the first is busy
APB write of STATUS bit 1 and its counter   the bit stays set
changing in the same cycle
APB read of a counter while it changes      the last snapshot, old or new value
Record closing while the FIFO is full       record dropped and counted
Record closing while ``m_rec_tready`` takes free: the FIFO always accepts a record
the last FIFO entry                         when a slot is free at its write
Several defects closing at one row end      order among them is free
Two defects first touched by one beat       one record, for the merged defect
Label needed when all 147 are in use        pixels left unlabeled, LABEL_OVFS
Reset of one domain during traffic          section 2
=========================================== =====================================
