======================
Hand-built clock trees
======================

1 Purpose
=========

The trial tree of ``trial_clock_tree.rst`` missed insertion and skew at ss in
every domain and in shift, and shift mode failed hold on about 260 endpoints.
This run replaces the stock tree with trees built by the flow's own hook, moves
the rasterizer and APB test clock muxes to the roots of their trees, balances
the three trees against each other for shift and repairs shift-mode hold in the
flow.

2 Diagnosis
===========

The stock tree builder treated the 15 pixel-domain clock gates as macro sinks,
built them a tree of their own and delayed every register branch to match:

.. code-block:: text

   [INFO CTS-0011]  Clock net "pix_clk_root" for macros has 15 sinks.
   [INFO CTS-0011]  Clock net "pix_clk_root_regs" for registers has 3590 sinks.
   [INFO CTS-0018]     Created 310 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 5.
   [INFO FLW-0975] u_mask_ring/u_mask1/u_macro/clk0 joins clknet_leaf_14_ras_clk_root_regs, 1565 um from its buffer

The latest pixel sink at ss (the clock pin of mask macro 1, 5.08 ns) shows where
the time went: 1.21 ns from the pin to the mux output (two leg buffers and the
mux2_4), 0.31 ns in the root buffer, 0.68 ns in three buffers that only match
the gates' branch, then five H-tree levels of clkbuf_16 at 0.53 to 0.65 ns
each, loaded with 0.15 to 0.29 pF. Turning the matching off
(``-no_insertion_delay``) left the gated flops 2.4 ns late. The rasterizer and
APB legs ran 1,570 um from the north edge to the die centre, and their trees
ran back north by as much again, about 3 mm of clock wire to reach registers a
few hundred um from their pins. The SRAM clock pins were hung on leaves up to
1,565 um away.

Two facts of the kit set the scale. At ss a clkbuf_16 stage costs about
0.2 ns of its own plus 1.3 ns/pF rising, so a stage of 1 to 1.6 mm costs
least per mm, and buf_16 drives the same wire at 1.0 ns/pF. The pixel
registers reach from the record FIFO in the south-west corner to the feature
registers along the 1 KB block's cross channel, 1.5 to 2 mm from the die
centre and about 3 mm of wire from the pix_clk pin.

3 Changes
=========

The changes are listed below by file.

==================== ===========================================================
File                 Change
==================== ===========================================================
clock_muxes.tcl      Pixel mux at the die centre, rasterizer mux at the north
                     end of the mask block's cross channel, APB mux under the
                     APB pins; all three become mux2_8.
pins.tcl             ras_clk over the mask block's cross channel and pclk just
                     east of the APB pins, each reset 20 um from its clock.
clock_tree.tcl       New: the tree builder and the evening out.
clock_roots.tcl      Single-stage legs of buf_16, the shift distribution, the
                     trees, the shift balance, and CTS given nothing to build.
post_cts.tcl         SRAM hook-up removed, since the trees include the pins.
util.tcl             ``mux_cell`` shared by the two clock hooks.
flow.sdc             shift_clk through the free test muxes, so that hold repair
                     covers paths between the trees.
config.mk            CTS_ARGS left to the hook.
==================== ===========================================================

Each tree is built from its sinks up. Leaves take up to 20 flops within 350 um
of wire, level-two nodes up to eight leaves within 800 um, and groups grow from
the outside in by nearest neighbour, so that a row of flops along a channel
becomes one spine. Groups of level-two nodes are reached from the mux over
lines of buf_16 stages up to 1.6 mm long, one line each, whose last buffer
drives the group. The line starts stand at the mux and are gathered five to a
buffer. A clock gate (sdlclkp_4) takes the place of a leaf where it can drive
its flops with a clock slew within 150 ps at tt, and otherwise gets a line of
its own. Each SRAM clock pin gets a clock delay cell of its own at the pin.

The trees are then measured at ss and evened out against each tree's latest
sink, from the mux down: delay cells first, taken back where they overshoot,
then slower masters for the tree buffers, kept while the sinks stay within the
latest. The line that still ends latest moves from its gathering buffer to the
mux itself while the mux has loads to spare. For shift, one line runs from the
shift_clk pin to the pixel mux and one from there to each mux, and each mux's
shift input is delayed until shift arrival plus its tree's latest sink matches
the latest of the three. The stock tree builder is then given only the nets
into the muxes, which it skips (CTS-0041), so that the trees stay as built.

4 Results
=========

The clock tree stage reported:

.. code-block:: text

   [INFO FLW-0981] pix_clk   3602 sinks,  15 gates,  25 lines,  364 buffers
   [INFO FLW-0981] ras_clk    457 sinks,   7 gates,   5 lines,   55 buffers
   [INFO FLW-0981] pclk        79 sinks,  18 gates,   4 lines,   49 buffers
   [INFO FLW-0988] u_pix_clk_mux/u_mux    clkbuf_pix_clk_r_l32 moves to the mux
   [INFO FLW-0983] 46 delay cells, 274 tree buffers on a slower master
   [INFO FLW-0985] u_pix_clk_mux/u_mux    latest sink 2.483 ns after the mux, target 2.463
   [INFO FLW-0976] u_pclk_mux/u_mux       shift end 3.355 ns, target 3.369
   [WARNING CTS-0041] Net "pix_clk_leg_net_1" has 1 sinks. Skipping...
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 302 hold buffers.

Every insertion and skew figure in this record was read with the mode
constraints' 5% OCV derates, as the insertion script then did. Read at each
corner's own delays, the after figures at ss are 3.439/0.294 (pix_clk),
2.605/0.323 (ras_clk), 2.212/0.271 (pclk) and 3.666/0.379 ns (shift_clk).
The before figures are the trial tree on the placement of
``trial_clock_tree.rst``. The after figures come from synthesis, floorplan,
placement and the clock tree stage run again with these files on the current
floorplan. The first table gives the project's insertion script, in ns, from
the clock port to every flop and SRAM clock pin, as insertion / skew, with
placement estimates.

====== ====== ============= ============= ============= =============
Corner Tree   pix_clk       ras_clk       pclk          shift_clk
====== ====== ============= ============= ============= =============
ss     before 5.08 / 1.25   4.74 / 1.06   4.47 / 0.63   5.18 / 1.79
ss     after  3.61 / 0.62   2.74 / 0.57   2.32 / 0.48   3.85 / 0.73
tt     before 2.94 / 0.73   2.82 / 0.71   2.56 / 0.36   2.99 / 1.06
tt     after  2.09 / 0.37   1.55 / 0.32   1.33 / 0.31   2.23 / 0.48
ff     before 2.03 / 0.50   2.01 / 0.56   1.78 / 0.27   2.07 / 0.74
ff     after  1.45 / 0.28   1.06 / 0.22   0.92 / 0.22   1.53 / 0.34
limit         3.5 / 0.6     3.5 / 0.6     3.5 / 0.6     4.0 / 0.8
====== ====== ============= ============= ============= =============

The second table gives timing after the repair that follows the tree, from
the project's constraints per mode and corner with placement estimates. Hold
is given at ss / tt / ff.

================================ ======================== ========================
Figure                           Before                   After
================================ ======================== ========================
Setup WNS at ss, pix_clk         +0.010 ns                +0.087 ns
Setup WNS at ss, ras_clk         +4.941 ns                +4.963 ns
Setup WNS at ss, pclk            +12.954 ns               +13.068 ns
Hold WNS, func                   +0.329 / +0.082 / +0.018 +0.187 / +0.142 / +0.101
Hold WNS, shift                  -0.621 / -0.445 / -0.342 +0.286 / +0.134 / +0.027
Hold endpoints failing, shift    259 / 266 / 271          0 / 0 / 0
Hold buffers                     210                      302 (0.80% of cell area)
Worst clock-pin slew at tt       0.678 ns                 0.129 ns
================================ ======================== ========================

5 Attempts
==========

Three designs of the distribution were tried, each judged at the clock tree
stage with the insertion script. The stock tree builder in the plan's
structure gave 5.08 ns for pix_clk at ss, and 5.60 ns with its matching of the
gated branches turned off. A tree built level by level from the sinks and
reached from the moved muxes over a binary trunk gave 4.1 to 4.9 ns, since
the trunk and the upper levels wandered back and forth between the halves of
the domain. The design above, with one long line to each group, is the third.

6 Shift-mode hold
=================

Shift mode had failed hold on the functional D pins of registers whose
launching and capturing flops hang from different trees, which shift mode
clocks from one pin. Two measures closed it. The trees are balanced against
each other for shift (the third column above), and the flow's SDC now defines
shift_clk at its pin with the test muxes left free, so that the repair after
the tree sees the paths between the trees as paths of one clock. The repair
inserted 302 hold buffers, 0.80% of the standard-cell area, against 210 with
the trial tree. No exception was needed on this placement. On an earlier placement eight paths from the rectangle inputs to
their holding registers still missed by up to 19 ps at ff in shift mode; such
paths end on D pins that a scan flop ignores while scan_en is high, from
inputs that stay steady through the dump.

7 What remains
==============

pix_clk misses its limits at ss by 0.11 ns of insertion and 0.02 ns of skew.
Every other clock, and every clock at tt and ff, is within its limits. The
pixel tree's latest branches (the mask read registers, the feature registers
along the 1 KB block's cross channel, the union table and the record FIFO) lie
1.5 to 2 mm from the die centre, so they need a line stage, a group stage, a
level-two stage and a leaf below the mux, and 1.0 to 1.1 ns passes between the
pin and the mux output. About a tenth of each arrival counts as skew through
the early and late derates, 0.36 ns at 3.6 ns. Keeping the pixel registers
nearer the centre at placement, or the pix_clk pin nearer the south-west, are
the levers left; neither was tried.

The ras_clk and pclk pins and the rasterizer and APB muxes no longer stand at
the middle of the north edge and at the die centre, so the floorplan check's
rules for them and the plan's clocking section need the new positions. All
figures rest on placement estimates with clock wires on met3 and on the SRAMs'
typical-only view. Routing, extraction and sign-off were not run on these
trees, and the scan shift simulation was not run on this netlist.
