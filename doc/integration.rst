==============================
Otisco-CAG integration notes
==============================

.. What the chip team needs to place, clock, reset and drive the block

1 Block
=======

Otisco-CAG is the care-area gating and defect-labeling engine for one sensor
tap, and the image processor carries four copies. Each copy is a hard block
about 2,190 um square on sky130hd, with its pins on three edges and its supply
pins on met5. Its behaviour at the ports and registers is specified in
*Otisco-CAG ports and registers*, and its structure, floorplan and clocking in
*Otisco-CAG plan*.

2 Clocks
========

The block takes four clocks, as listed below. The functional clocks are
asynchronous to each other, and every crossing between them is inside the
block.

=========== ========== ======= ============================================ ==============
Clock       Frequency  Edge    Source                                       Mode
=========== ========== ======= ============================================ ==============
pix_clk     83.3 MHz   west    chip pixel tree                              func
ras_clk     62.5 MHz   north   recipe DMA                                   func
pclk        25 MHz     north   APB                                          func
shift_clk   20 MHz     south   chip test and debug controller               shift
=========== ========== ======= ============================================ ==============

The clock and reset pins stand as listed below, in um from the die's lower
left corner (die 2170.74 x 2205.92 um). Each latency is the mean arrival of
the clock at the block's registers on the layout of release 1.0.1 (run rel4
of the run table, sign-off's figures), in ns.

=========== ======= ================ ============== ======= ======= =======
Pin         Edge    Place (x, y)     Reset pin      ss      tt      ff
=========== ======= ================ ============== ======= ======= =======
pix_clk     west    0.0, 1103.3      pix_rst_n      3.10    1.75    1.16
ras_clk     north   1347.6, 2205.9   ras_rst_n      2.45    1.36    0.90
pclk        north   585.4, 2205.9    presetn        2.04    1.12    0.75
shift_clk   south   1085.4, 0.0      none           3.38    1.89    1.25
=========== ======= ================ ============== ======= ======= =======

``pix_clk`` and ``shift_clk`` enter at the middle of their edges, ``ras_clk``
above the mask block's cross channel and ``pclk`` just east of the APB pins.
Each reset pin stands 20 um from its clock, and ``test_mode`` and ``scan_en``
20 um either side of ``shift_clk``.

Port budgets count from the mean arrival of each clock at the block's own
registers, and the block's insertion delay is up to 3.5 ns for a functional
clock and 4.0 ns for ``shift_clk``. The chip's tree balances each clock's pin to
the latency that the block's Liberty view gives. The budgets themselves are in
*Otisco-CAG plan*, section 12.

3 Resets
========

``pix_rst_n``, ``ras_rst_n`` and ``presetn`` are active low, asynchronous at
assertion and synchronized inside the block at release. A domain leaves reset on
the second rising edge of its clock after its pin rises, so each clock must run
for that long after the release. The pins may be released in any order. The
usual order is ``presetn`` first, so that software can configure the block, then
``pix_rst_n`` and ``ras_rst_n``.

Each reset can be asserted alone while the other domains run, with the outcome
listed below. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset alone
     - Effect
     - To resume
   * - ``pix_rst_n``
     - Pixel-side state, the records in the FIFO, the pixel-side counters and
       the pixel copy of the configuration are lost. The rasterizer end stops,
       also while it clears the mask, counts a ring stop and discards
       rectangles.
     - Follow the restart sequence of section 5.2.
   * - ``ras_rst_n``
     - The rasterizer and its counters are cleared. The pixel end stops, also
       while it waits for its first swath start, and counts a ring stop. It
       closes the open defects at the end of the current row, or at once
       between rows, and then gates every pixel as don't-care.
     - Follow the restart sequence of section 5.2.
   * - ``presetn``
     - STATUS, IRQ_MASK and any pending commit are cleared. The data path and
       the counters keep running on their committed copies.
     - Rewrite IRQ_MASK and repeat any commit whose COMMIT_DONE was not seen.

4 Test mode
===========

The chip's debug scheme stops the functional clocks and dumps the whole state
through the eight scan chains from ``shift_clk``. This is the state dump of
*Silicon debug* (B. Vermeulen, Y.-C. Hsu and R. Ruiz, Test & Measurement World,
October 2006), section "Using DFD logic", which reuses the chains of
manufacturing test and has the functional trees follow the test clock while the
chains are shifted out.

4.1 Entry and exit
------------------

The test clock muxes inside the block are plain muxes, so every clock must be
stopped low while ``test_mode`` and ``scan_en`` change. The sequences are
listed below.

===== ============================================ ============================================
Step  Entry                                        Exit
===== ============================================ ============================================
1     stop ``pix_clk``, ``ras_clk``, ``pclk`` and  stop ``shift_clk`` low
      ``shift_clk`` low
2     set ``scan_en`` to 1                         set ``test_mode`` to 0
3     set ``test_mode`` to 1                       set ``scan_en`` to 0
4     shift with ``shift_clk``                     restart the functional clocks
===== ============================================ ============================================

``scan_en`` is set first on entry and cleared last on exit. Both signals fan
out across the whole die, so each step waits at least one ``shift_clk`` period
(50 ns) before the next. While ``test_mode``
is 1 the internal resets are held released, so a dump taken while a reset pin is
low still shifts every flop, and the SRAM chip selects are held inactive, so the
memories keep their contents. The chain definition file delivered with the
netlist gives the order and length of every chain.

4.2 Decoding a dump
-------------------

A dump is taken by the entry sequence of section 4.1 (*Otisco-CAG plan*,
section 11.3), then as many ``shift_clk`` cycles as the longest chain has cells,
with every ``scan_out`` pin sampled once in each cycle before the rising edge,
and then the exit sequence. All eight chains shift together, and the dump takes
50 ns for each cycle.

The chain definition file is decoded without the netlist. Lines that start
with ``#`` are comments. Each chain is one line ``chain INDEX CLOCK scan_in[I]
scan_out[O] LENGTH``, followed by its LENGTH cells one to a line, from
``scan_in`` to ``scan_out``. The cell listed last drives ``scan_out``, so its
bit is on the pin before the first rising edge, and cell p of a chain of length
L (p = 0 next to ``scan_in``) leaves after L - 1 - p rising edges. A shorter
chain is followed on its pin by the bits that entered at its ``scan_in``. Each
cell is named as in the hand-off netlist, the RTL register bit with a suffix
from synthesis, so ``u_regs/commit_req$_DFF_PN0_`` holds ``commit_req`` of the
register file. Flops without a reset (the staging registers, the union table
entries and most data registers) hold their power-up values until they are
first written, so their bits mean something only from then on.

The dump holds every flop of the three functional domains, the synchronizers
and the reset synchronizers included. A domain whose reset pin is low appears
in its reset state, and it returns to reset at exit while the pin stays low.
The state that the dump does not hold is listed below.

====================================================== =================================================
State                                                  Why it is not in the dump
====================================================== =================================================
Contents of the eight SRAMs                            no scan path reads them, and their chip selects
                                                       are held inactive, so they are kept unchanged
Input registers of the SRAMs, and read data that a     the macros are not scanned
macro presented but the block had not captured when
the clocks stopped
Latches of the clock gates                             they follow their enables while the clock is low
Levels on the input ports                              they reach no flop while ``scan_en`` is 1
====================================================== =================================================

Debug software can name each bit with the file and then compute the
combinational signals between the flops from the netlist (*Silicon debug*,
section "Expanding the data"). A signal that depends on SRAM read data cannot be
computed from the dump. If each ``scan_in[I]`` takes back the bits that left its
``scan_out[O]``, delayed by the difference between the number of cycles shifted
and the chain's length, every flop holds its stopped value again at exit, and
the functional clocks can be restarted on that state. Otherwise the flops hold
the bits shifted in, and the block is reset and started again as in
section 5.1. ``make state-dump`` simulates the routed netlist at three stop
points, decodes each dump with the chain file alone and compares every bit
with the flop it names, compares the SRAM contents before entry and after
exit, and restarts the functional clocks on the restored state. It writes
``build/checks/state_dump.txt``.

5 Software
==========

5.1 Start
---------

The staging registers have no reset value, so every one of them is written
before the first commit. The block is started as follows:

1. Write CTRL with 0, then SWATH_ROWS (even, 2 to 65,534) and THRESH1 to
   THRESH15. SWATH_ROWS is refused while the staging CTRL.ENABLE is 1.
2. Write CTRL.ENABLE with 1, then COMMIT bit 0 with 1, and wait until
   COMMIT.BUSY reads 0 or STATUS.COMMIT_DONE is set.
3. The rasterizer clears all 2,048 mask words, which takes 2,048 ``ras_clk``
   cycles (32.8 us) with ``s_rect_tready`` low, and STATE bit 0 then rises.
4. Start the rectangle stream at the first rectangle of the first swath.
5. Start the pixel stream at a swath start. The pixel end takes the first swath
   marker that arrives once the rasterizer end runs, and STATE bit 1 rises.
   Pixels that arrive before then are gated as don't-care and not counted.

The commit of step 2 starts the ring because it raises the committed ENABLE
from 0, which it is after ``presetn``. A block that has run since ``presetn``
is first disabled by a commit with ENABLE clear.

The rasterizer must get ahead of the pixels. Starting the pixels 16 cell rows'
time (12,288 ``ras_clk`` cycles, about 197 us) after the rectangle stream lets
the first rows complete under the load that *Otisco-CAG ports and registers*,
section 5.3, guarantees. A row that is not complete when its pixels arrive is
gated as don't-care and counted in UNDERRUNS.

Threshold tables may be committed at any time, and the pixel end applies a new
table from a row start. SWATH_ROWS is changed only while the engine is disabled,
by a commit with ENABLE clear first.

5.2 Restart after a stop
------------------------

A reset of one domain, a swath marker error or a stop of the other end on a
fault stops both ends of the mask ring. STATUS.RING_STOP is set, RING_STOPS counts the stop,
and STATE bits 0 and 1 fall. Defects open at the stop close at the end of the row
in which it occurred, or at once when it comes between rows. While stopped, the
block accepts and discards rectangles and gates every pixel as don't-care.

A stopped end starts again only on a commit that raises the committed ENABLE
from 0 to 1, so threshold commits made while the ring is stopped leave it
stopped, also when they are repeated after ``presetn``. The ring is restarted as follows:

1. Stop the rectangle DMA.
2. From the commit until the rectangle DMA has been restarted, hold the pixel
   stream at a swath boundary (for example in the turnaround between swaths),
   so that the pixel end starts with the swath at which the DMA restarts.
3. Write CTRL.ENABLE with 0, then COMMIT bit 0 with 1, and wait until
   COMMIT.BUSY reads 0.
4. Write CTRL.ENABLE with 1, then COMMIT bit 0 with 1. The rasterizer clears the
   mask again, and STATE bit 0 rises when it runs.
5. Once STATE bit 0 is set, restart the rectangle DMA at the first rectangle of
   the swath with which the pixels go on, and then release the pixel stream.
   The pixel end starts with that swath, at its swath marker.

The head start of section 5.1 applies after a restart too.

6 Records
=========

Defect records leave on ``m_rec_*`` at most one every two cycles, each as one
beat with ``m_rec_tlast`` set. ``m_rec_tready`` may be held low at any time.
``m_rec_tvalid`` then stays high and ``m_rec_tdata`` holds, and records wait in
the block's 128-record FIFO. A record whose defect closes while the FIFO is full
is dropped and counted in RECORDS_DROP, and STATUS.DROP is set. The pixel stream
never waits for the record stream. A consumer that holds ``m_rec_tready`` high
loses no record.

7 Power
=======

The block's ``VPWR`` and ``VGND`` pins are the met5 straps of its grid, 80 of
each net, 1.60 um wide at a 27.20 um pitch. They run the width of the core,
from x = 10.12 um to x = 2,160.62 um, so each ends 10.12 um inside the west and
east die edges. met5 is the top metal, so no chip wire can cross the block,
and the chip's grid must join every strap at both of its ends, on met5 from
the west and from the east across the die margin. The block's IR analysis is
fed only at those ends, one point at each end of each strap. IR analysis counts 4 mW for each of the eight
SRAMs on top of the logic's power. Static drop is limited to 3 % of the supply on
each net, from the chip's supply to every cell in the block. The chip's drop and
the block's drop add, so the limit is split as listed below.

================================================== ======= ==========
Part                                               Share   At 1.80 V
================================================== ======= ==========
Chip grid, from the supply to the block's pins     1.5 %   27 mV
Block grid, from its pins to every supply pin      1.5 %   27 mV
Total                                              3 %     54 mV
================================================== ======= ==========

8 Hand-off views
================

``make handoff`` builds the folder ``build/handoff`` from the routed database
after the post-route repair. Each timing view is written in an OpenROAD
session of its own corner and mode, and each SDC in a session of its own mode
on the hand-off netlist and its ss parasitics. The Liberty views and the
abstract committed in ``views/`` come from the layout of run rel3, and
sign-off holds the ones just built equal to them.

Release 1.0.1 is commit cb4cc37. Its hand-off folder was built by run
rel3, and every file in it comes from that run's layout.

8.1 Files
---------

The folder holds the files listed below, each with the command that writes it
and the run whose layout it comes from. SRAM timing rests on the kit's
typical-only Liberty view, so every figure of a path through an SRAM at ss or
ff is an estimate, and the table marks the files where that applies.

.. list-table::
   :header-rows: 1
   :widths: 26 46 18 10

   * - File
     - Contents
     - Command
     - Run
   * - ``otisco_cag.gds``
     - the block's layout with the SRAM macros
     - ``make handoff``
     - rel3
   * - ``otisco_cag.lef``
     - the abstract, with signal pins on met2 and met3 and supply pins on met5
     - ``make handoff``
     - rel3
   * - ``otisco_cag_ss.lib``, ``_tt``, ``_ff``
     - the timing model of ``func`` at ss (1.60 V, 100 C), tt (1.80 V, 25 C)
       and ff (1.95 V, -40 C), with its clock latencies. Arcs through an
       SRAM are estimates at ss and ff.
     - ``make handoff``
     - rel3
   * - ``otisco_cag_shift_ss.lib``, ``_tt``, ``_ff``
     - the timing model of ``shift`` at the same corners, whose ``shift_clk``
       arcs time the scan ports. Arcs through an SRAM are estimates at ss and
       ff.
     - ``make handoff``
     - rel3
   * - ``otisco_cag.v``
     - the scan-inserted netlist
     - ``make handoff``
     - rel3
   * - ``scan_chains.txt``
     - the order and length of the eight scan chains
     - ``make handoff``
     - rel3
   * - ``otisco_cag_ss.spef``, ``_tt``, ``_ff``
     - the parasitics, extracted with the kit's calibre rules of the corner
       (maximum RC at ss, nominal at tt, minimum at ff) and its nominal cut
       resistances
     - ``make handoff``
     - rel3
   * - ``otisco_cag_func.sdc``, ``otisco_cag_shift.sdc``
     - the constraints of each mode, which need no other file (section 8.2)
     - ``make handoff``
     - rel3
   * - ``hold_share.txt``
     - the hold-repair buffer share over all modes and corners
     - ``make project-checks``
     - rel3
   * - ``hold_tt_func.txt``, ``hold_tt_shift.txt``
     - hold at tt in each mode, with the worst paths
     - ``make project-checks``
     - rel3
   * - ``logs/``
     - the log of each session
     - ``make handoff``
     - rel3

The Liberty models are written without the constraints' driving cell on the
inputs, so that no arc holds the delay of a driver that the chip supplies
itself. ``make handoff`` copies the three reports from ``build/checks/`` and
runs their checks only where a report is missing or older than the database or
the scripts, so ``make signoff``, which runs the project checks first, runs
none of them twice. A report whose check did not pass is not copied, and the
hand-off stops.

8.2 Constraints
---------------

The SDCs in ``constraints/`` are the ones that sign-off reads. They take the
reference of each port delay from ``at_mean_arrival``, a procedure in the
sign-off tool's installation (``/opt/signoff/sdc.tcl``), which the chip team
does not have. ``scripts/handoff_sdc.tcl`` reads each of them statement by
statement on the hand-off netlist and writes out every SDC command as the timer
took it, with each name and number resolved: clocks, uncertainty, propagated
clocks, case analysis, drivers and loads, port delays with their reference
pins, crossings, the bounds on the reset and scan ports, derates and the
design's transition limit. The comments of the source stay in place, so each
exception keeps its reason above it, and the header names the script. ``make
handoff`` writes the files again whenever ``constraints/`` or the sign-off
procedures change, and the files in ``constraints/`` stay as sign-off reads
them.

Sign-off times in on-chip-variation mode, which each written SDC sets with
``set_operating_conditions``. It adds no derate to those of the SDC, which are
5 % early and late on every cell and net delay and 10 % on the SRAMs' own
delays. It also times recovery, removal and clock-gating checks, which OpenSTA
does by default and another timer may have to be told.

Each port delay counts from the clock pin of one register (``-reference_pin``)
and not from the clock port. ``at_mean_arrival`` takes the register nearest the
clock's mean arrival, and the SDC is written in a session that loads the ss
corner alone, so the pins are exactly the ones that sign-off's own ss session
uses.
These pins hold the clock's mean arrival at every corner, for two reasons. A
timer counts each delay from the pin's own arrival at whatever corner it times,
so the budget follows the tree at tt and ff, where a latency typed in as a
number would be wrong by the whole change in insertion (1.55 ns for ``ras_clk``
between ss and ff). And every register's tree delay scales alike from corner to
corner, so the register nearest the mean at ss stays near it at tt and ff. The
pins of run rel3 and their distances from the mean arrivals at ss, as the
hand-off SDCs give them, are listed below. Each SDC repeats its pin in a
comment above its first delay.

=========== =================================================== ============
Clock       Reference pin                                       Distance, ss
=========== =================================================== ============
pix_clk     ``u_labeler/u_feature/left_record[26]$_DFF_P_/CLK``  0.3 ps
ras_clk     ``u_ras_commit/cfg_enable$_DFF_PN0_/CLK``            2.2 ps
pclk        ``u_regs/g_thresh[5].thresh[0]$_DFF_P_/CLK``         1.8 ps
shift_clk   ``u_labeler/u_feature/port0_record[56]$_DFF_P_/CLK`` 0.9 ps
=========== =================================================== ============

Sign-off picks the register nearest the mean at each corner in that corner's
own session, so at tt and ff it counts from other pins. On the layout of run
r8, read back at tt and ff with its hand-off SDCs, sign-off's setup and
``func`` hold figures came out within 0.03 ps. ``shift`` hold, where a port
path binds, came out 6.3 ps lower at tt (0.122 against 0.128 ns) and 7.2 ps
lower at ff (0.049 against 0.056 ns), so there the hand-off SDCs were the more
cautious. That comparison was not repeated on rel3's layout.

8.3 Read-back check
-------------------

``make handoff-timing`` reads each hand-off SDC in a fresh OpenSTA session with
the hand-off netlist, the ss SPEF, the kit's ss Liberty and the SRAM views. It
compares the worst setup and hold slack with sign-off's figures
``setup_slack_MODE_ss_100C_1v60_ns`` and ``hold_slack_MODE_ss_100C_1v60_ns`` in
``build/signoff/otisco_cag/report.json``, and the constraints as the timer holds
them (``write_sdc``) with the ones that sign-off's ss session of the mode held,
which sign-off writes to ``timing/MODE/ss_100C_1v60/effective.sdc`` beside the
report. ``make signoff`` therefore runs it after the sign-off run. The check
fails in each of the following cases:

- The report or sign-off's constraints are missing, or the report is older
  than the database.
- An SDC is older than its source in ``constraints/``, or still calls the
  sign-off procedures.
- An SDC reads with a warning, or ``check_setup`` reports a problem.
- An endpoint is unconstrained. One that a path delay bounds counts as
  constrained, as in the floorplan check.
- A constraint is missing or added against sign-off's, even off the worst path.
- A worst slack differs from sign-off's by more than 1 ps.

The tolerance follows from what the two sessions share. Sign-off extracts with
the kit's calibre rules and nominal cut resistances, as ``make handoff`` does,
and in run r8 its ss SPEF equalled the hand-off one line for line below the
header. The reference pins are sign-off's own at ss, and sign-off adds no
derate to the SDC's. What is left is the order of the timer's sums and the
report's rounding to 1 fs. The tolerance of 1 ps lies well above both and well
below the finest time step of the constraints (10 ps in a port delay or an
uncertainty), so a changed number on the worst path shows.

The figures of run rel3 are listed below. The ``func`` setup figure is on a path
to the chip select of a feature SRAM and therefore an estimate.

======= ========================= ========================= ============ ==============
Mode    Setup, hand-off and       Hold, hand-off and        Constraints  Unconstrained
        sign-off (ns)             sign-off (ns)             differing    endpoints
======= ========================= ========================= ============ ==============
func    +0.077935 / +0.077935     +0.315334 / +0.315334     0 of 772     0
shift   +18.629670 / +18.629670   +0.363196 / +0.363196     0 of 801     0
======= ========================= ========================= ============ ==============
