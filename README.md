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

The picture is the signed-off layout of run r7:
the mask SRAMs in the north-east, the 1 KB SRAMs in the south-east, the
labeler and union table (green) west of them, the rasterizer and register
file in the north-west and clock cells in red.

## Status

The block is signed off. Run r7 is one unbroken `make signoff` on a clean
checkout of commit 95ce660 with an empty `build/`: synthesis, the base flow,
the two-round post-route repair, the hand-off views, the project's scripts
and the whole `signoff run`, which gave SIGNOFF PASS with 31 checks passed
and three with nothing to judge (lock, levels, faults).
Commit 95ce660 narrowed the post-route repair's rule for buffers at SRAM
input pins (`runs/input_buffers_e3.rst`), which raised the setup margin at
ss from 36 ps to 172 ps. r7's repaired database equals that of development
run e4 byte for byte, on which `signoff run --record` from a checkout of
95ce660 also gave SIGNOFF PASS and wrote the figures of `runs/signoff.csv`.
`signoff run --release` on r7's build from the project's checkout at commit
03c046f compared the locked limits as well and gave SIGNOFF PASS with 32
checks passed, lock, rebuilt and record among them, and levels and faults
with nothing to judge; so did the same run on e4's layout at commit a46d5e9.
`.ci/run` on a clean clone of 03c046f passed (8 passed, 0 failed). At commit
c3ff2c5 the same release run on r7's build gave SIGNOFF PASS again with 32
checks and r7's figures, and `.ci/run` passed on a clean clone of 483dcdb. The figures below come
from r7 and from the project's scripts in it. `runs/signoff_r7.rst` records
the run, `runs/signoff_r5.rst` and `runs/input_buffers_e3.rst` the changes
that led to its layout, and `runs/index.rst` lists every run.

SRAM timing rests on the kit's typical-only Liberty, so every figure on a path
through an SRAM is an estimate. Insertion and skew are read with the kit's
extraction of each corner, without the 5% OCV derates of setup and hold
analysis.

| Target | Limit | Measured (run r7) | State |
|---|---|---|---|
| Setup, func, ss with 5% OCV | slack >= 0 | +0.172 ns (to the chip select of a feature SRAM) | met |
| Setup, shift, ss | slack >= 0 | +19.49 ns | met |
| Hold, func, ss / tt / ff | slack >= 0 | +0.328 / +0.174 / +0.099 ns | met |
| Hold, shift, ss / tt / ff | slack >= 0 | +0.311 / +0.128 / +0.056 ns | met |
| Hold at tt, project report, func / shift | slack >= 0 | +0.174 / +0.092 ns | met |
| Slew, load and fanout | kit and design limits | no miss | met |
| Clock-pin slew | <= 150 ps | 124 ps | met |
| Hold-repair buffers, all modes and corners | <= 8% of cell area | 1.02% (398 cells) | met |
| Insertion, functional clocks, ss | <= 3.5 ns | pix 3.37, ras 2.55, pclk 2.16 ns | met |
| Insertion, shift_clk through its muxes, ss | <= 4.0 ns | 3.69 ns | met |
| Skew within each functional domain, ss | <= 0.6 ns | pix 0.565, ras 0.36, pclk 0.30 ns | met |
| Skew across all flops in shift, ss | <= 0.8 ns | 0.565 ns | met |
| Starting utilization | 48% | 47.92% at the floorplan | met |
| Outline aspect ratio | <= 1.5 | 1.02 (2150.50 x 2184.16 um core) | met |
| Static IR drop, VPWR and VGND | <= 3% (block's own share 1.5%) | 0.039% (0.70 mV) | met |
| Throughput | one row per 512 cycles | 512 cycles (bench workload) | met |
| Cells | about 36,000 | 35,899 synthesized (LABEL_DEPTH 148) | met |
| Netlist against RTL, equivalence, crossings | pass | pass | met |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | met |
| Scan chains flushed | all eight | all eight, also with resets asserted | met |
| Bench, coverage, mutants, gate-level | pass | pass (coverage 99.8% of lines, 99.7% of branches, mutants 26/30 and 17/20) | met |

The mutant draws catch 26 of 30 and 17 of 20. Each survivor was also made by
hand in a scratch copy of the RTL (not kept in the repository) and run through
11 of the 12 bench runs (`tall_swath` left out for its length), with every
port compared cycle by cycle against the true RTL. No port differed, and no
test was found that the specification can judge:

- 23 and 90 add SRAM reads whose data is never used, and each such read
  meets a write to the same word on the other port. The kit's SRAM model only
  prints a warning for that, so RTL assertions now fail the bench on it.
  `read_write_apart` in the 1 KB wrapper compares both ports at each
  `pix_clk` edge, and `mask_word_exclusive` compares the selects of each
  mask macro. Each end of the ring checks the ring rule in its own domain
  (`read_only_complete` and `read_not_released` in the gate,
  `rectangle_not_complete` and `write_outside_read_rows` in the rasterizer).
  Made by hand, 23 fails `read_write_apart` in 2 of the 12 bench runs and 90
  fails `mask_word_exclusive` in 7. Sign-off simulates mutants on the RTL as
  Yosys reads it, without assertions, so both still survive there, and the
  mutant run after the change again gave 26 of 30 and 17 of 20.
- 32 and 99 let the larger root win a merge. Records, their cycles and the
  counters stay the same, and only the order of records within one row end
  changes, which "Otisco-CAG ports and registers", section 8, leaves free.
- 93 can't change an output: rows are cleared only once complete, and the
  complete count stays within 32 of the cleared count, so the changed bit is
  always 0 (sign-off's equivalence proof ran out of time on it).
- 31 differs only when the gate's row count reaches 32,768 before a start,
  which takes 65,536 rows of fixed length, about 1,000 s of bench time
  against the 40 s that sign-off advises for all bench runs together.
- 6 moves the first snapshot after a pixel reset one `pix_clk` cycle earlier
  with the same counts (in a sweep of 30 reset times, `apb_irq` rose one
  `pclk` cycle early in 9). The specification sets no exact snapshot cycle.

The bench already has 12 runs, the most that sign-off takes, and they took
92 s together in r7 on a loaded machine, where sign-off advises under 40 s
since gate-level simulation and mutants repeat them, so a new test has to
join an existing run.

Closed in the last rounds: the narrower SRAM input-buffer rule is part of the
flow, with its Liberty views in `views/` and its figures in
`runs/signoff.csv`, and `make signoff` built its layout unbroken from a clean
checkout (r7). Each of the project's own checks (scan shift, four-state
reset, hold-buffer share, tt hold, clock insertion and the floorplan check)
was then given bad inputs on r7's build and failed on every one
(`runs/project_checks_bad_input.rst`, run b1). After r7 the Makefile's rule
for the run-time SRAM views became one grouped target, since `make -j2` in CI
ran their generator twice at once; the views it writes are unchanged.

Weaknesses that fail no check:

- `pix_clk` skew at ss is 0.565 ns against 0.6 ns.
- SRAM timing rests on the kit's typical-only Liberty view, so the setup
  margin of 172 ps at ss, on a path to an SRAM's chip select, is an
  estimate.
- The mutant survivors above have no test that acts in a mutant run.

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
| `tests/scan/`, `tests/dump/`, `tests/xcheck/` | benches of the scan shift simulation, the state dump and the four-state reset check |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's Tcl hooks: floorplan, pins, macros, grid, scan, clock legs and roots, repair |
| `scripts/` | run-time SRAM views, floorplan check, clock insertion and skew, scan shift, state dump, reset check, hold share, pictures |
| `signoff/` | sign-off configuration and the locked limits (the pending list is empty and removed) |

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
| `make eco` | the post-route repair of the routed block in two rounds, as flow variant `eco`, which sign-off judges |
| `make handoff` | the hand-off views of the eco layout: GDS, LEF, netlist, SPEF and Liberty in both modes for each corner, SDC for both modes |
| `make signoff` | the flow to GDS, the post-route repair, the project's own checks and the whole `signoff` run |
| `make project-checks` | scan shift simulation, state dump through the chains, four-state reset check, hold-buffer share and tt hold report |
| `make check-floorplan`, `make clock-insertion` | the floorplan and scan targets, and insertion delay and skew at ss, tt and ff |

`build/` may be a link to a folder elsewhere. After a checkout laid anew over
a kept `build/`, `make restore-mtimes` gives each committed file the time of
its last commit, so that only stages whose inputs changed run again. `.ci/run` installs what it needs
and calls `make ci`.
