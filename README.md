# Otisco-CAG

Otisco-CAG (`otisco_cag`) is the care-area gating and defect-labeling engine of
one sensor tap of a patterned-wafer inspector's image processor. It draws a mask
of sensitivity codes from care-area rectangles ahead of the pixels, thresholds
two difference pixels per `pix_clk` cycle against the code of their 2x2 mask
cell, labels connected defect pixels in one streaming pass, and sends one 64-bit
record per defect when it closes. The block is one flat level on sky130hd
(sky130_fd_sc_hd cells and eight sky130_sram_macros SRAMs), with four clocks
(`pix_clk` 83.3 MHz, `ras_clk` 62.5 MHz, `pclk` 25 MHz, `shift_clk` 20 MHz) and
two modes (`func`, `shift`).

![Routed layout](runs/otisco_cag_routed.png)

The picture is the routed design of `runs/signoff_r4.rst`: the mask SRAMs in
the north-east, the 1 KB SRAMs in the south-east, the labeler and union table
(green) west of them, the rasterizer and register file in the north-west and
clock cells in red.

## Status

The design is not signed off. The latest whole sign-off run, recorded in
`runs/signoff_r4.rst`, judged the layout that `make eco` builds from commit
0098ead: the flow from synthesis to GDS on a clean checkout (RTL of commit
a587846, the project's own clock trees) and the post-route repair on its
routed database. It gave SIGNOFF FAIL. Two checks fail on the layout,
electrical (62 slew misses at ss) and slack (setup at ss by 55 ps on three
endpoints), and both now stand in `signoff/pending` with their causes. The
rtl and clocks checks failed only on rows of the pending list that nothing
failed under any more, which are removed. The other 27 checks passed, and
three had nothing to judge. SRAM timing rests on the kit's typical-only Liberty, so
every figure on a path through an SRAM is an estimate. Insertion and skew are
read at each corner's own delays, without the 5% OCV derates of setup and hold
analysis.

The run was made in steps on one clean checkout (`make final`, then
`make eco`, then the project's checks and `signoff run`), which are the steps
of `make signoff`; `make signoff` itself was not run end to end on this
commit. The table gives each target against that run and the project's
scripts on the same database.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, func, ss with 5% OCV | slack >= 0 | -0.055 ns (3 endpoints); +0.039 ns before the post-route repair | open |
| Setup, shift, ss | slack >= 0 | +19.45 ns | met |
| Hold, func, ss / tt / ff | slack >= 0 | +0.322 / +0.170 / +0.097 ns | met |
| Hold, shift, ss / tt / ff | slack >= 0 | +0.314 / +0.129 / +0.056 ns | met |
| Hold at tt, project report, func / shift | slack >= 0 | +0.171 / +0.086 ns | met |
| Slew, load and fanout | kit and design limits | 62 slew misses at ss, 1 at tt, no load or fanout miss | open |
| Clock-pin slew | <= 150 ps | 124 ps | met |
| Hold-repair buffers, all modes and corners | <= 8% of cell area | 1.11% (430 cells) | met |
| Insertion, functional clocks, ss | <= 3.5 ns | pix 3.29, ras 2.53, pclk 2.11 ns | met |
| Insertion, shift_clk through its muxes, ss | <= 4.0 ns | 3.59 ns | met |
| Skew within each functional domain, ss | <= 0.6 ns | pix 0.58, ras 0.40, pclk 0.30 ns | met |
| Skew across all flops in shift, ss | <= 0.8 ns | 0.58 ns | met |
| Starting utilization | 48% | 47.92% at the floorplan | met |
| Outline aspect ratio | <= 1.5 | 1.02 (2150.50 x 2184.16 um core) | met |
| Static IR drop, VPWR and VGND | <= 3% (block's own share 1.5%) | 0.039% (0.70 mV) | met |
| Throughput | one row per 512 cycles | 512 cycles (bench workload) | met |
| Cells | about 36,000 | 35,899 synthesized (LABEL_DEPTH 148) | met |
| Netlist against RTL, equivalence, crossings | pass | pass | met |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | met |
| Scan chains flushed | all eight | all eight, also with resets asserted | met |
| Bench, coverage, mutants, gate-level | pass | pass (coverage 99.8% of lines, mutants 26/30 and 17/20) | met |

The mutant draws catch 26 of 30 and 17 of 20. The survivors were examined
against the specification and no test was found that the specification can
judge: 23 and 90 add SRAM reads whose data is never used, 32 and 99 change
which root wins a merge, which the specification leaves free, 31 and 93 need
counts 32,768 rows apart, which no bench run reaches, and 6 moves a snapshot
handshake one cycle earlier after a pixel reset with the same counts.

Closed in this round: the netlist-to-RTL comparison, shift-mode hold, clock
insertion and skew, clock-pin slew, SRAM read-data load, the scan-input port
buffer and the project's tt hold report. Open: the slew misses and the setup
miss above. The repair's own timer reads the setup path about 0.27 ns better
than sign-off, and antenna repair after its last repair_design adds the diodes
behind most of the slew misses.

## RTL freeze

The RTL was frozen at commit 02d0e6a (`LABEL_DEPTH` = 148). A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in its
commit. One change followed, at commit a587846: the sign-off comparison of the
netlist with the RTL failed on registers that synthesis had merged, flattened
or rewritten as constant, so those registers were written out of the RTL
(*Otisco-CAG plan*, section 1).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, pipelines, ring protocol, labeling rules, registers, floorplan and clocking |
| `doc/interface.rst` | ports, streams, registers and the outcome of every collision |
| `doc/integration.rst` | notes for the chip team: clocks, resets, test-mode order, software start and restart, IR budget, hand-off views |
| `doc/design_review.rst` | the plan's review findings, their fixes and the run that covers each |
| `runs/` | the run table and a record of each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, generated cases and their generator |
| `tests/scan/`, `tests/xcheck/` | benches of the scan shift simulation and the four-state reset check |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's Tcl hooks: floorplan, pins, macros, grid, scan, clock legs and roots, repair |
| `scripts/` | run-time SRAM views, floorplan check, clock insertion and skew, scan shift, reset check, hold share, pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. The flow uses OpenROAD-flow-scripts
(`/opt/orfs/flow`), OpenROAD, Yosys 0.69 with its built-in slang front end,
Verilator 5.046, Icarus Verilog 13 (`/usr/local/bin/iverilog`), KLayout and
Python 3, with the sky130A PDK in `/opt/pdk`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make final` | the flow to a stage, each stage saved as a database in `build/flow/results` |
| `make eco` | the post-route repair of the routed block, as flow variant `eco`, which sign-off judges |
| `make signoff` | the flow to GDS, the post-route repair, the project's own checks and the whole `signoff` run |
| `make project-checks` | scan shift simulation, four-state reset check, hold-buffer share and tt hold report |
| `make check-floorplan`, `make clock-insertion` | the floorplan and scan targets, and insertion delay and skew at ss, tt and ff |

`build/` may be a link to a folder elsewhere. `.ci/run` installs what it needs
and calls `make ci`.
