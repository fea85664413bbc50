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

The picture is the signed-off layout: the mask SRAMs in the north-east, the
1 KB SRAMs in the south-east, the labeler and union table (green) west of
them, the rasterizer and register file in the north-west and clock cells in
red.

## Results

Release 1.0 is commit 8a40740. The figures below come from its run rel1
(`runs/release_1.0.rst`): one unbroken `make signoff` on a clean clone of
8a40740 with an empty `build/`, which gave SIGNOFF PASS with 32 checks and
passed the read-back of the hand-off SDCs, then `signoff run --release`,
which gave SIGNOFF PASS with 32 checks, lock, goals and record among them.
`.ci/run` on a clean clone of 8a40740 gave 8 passed, 0 failed. rel1's
databases equal those of run r8 (`runs/signoff_r8.rst`), which fixed the
outline and first fed the IR analysis at the strap ends. SRAM timing rests on
the kit's typical-only Liberty, so every figure on a path through an SRAM is an
estimate. Insertion and skew are read with the kit's extraction of each corner,
without the 5% OCV derates of setup and hold analysis.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sign-off verdict, release bars with the locked limits | SIGNOFF PASS | SIGNOFF PASS, 32 passed, levels and faults with nothing to judge | met |
| Setup, func, ss with 5% OCV | slack >= 0 | +0.172 ns (estimate, to the chip select of a feature SRAM) | met |
| Setup, shift, ss | slack >= 0 | +19.49 ns | met |
| Hold, func, ss / tt / ff | slack >= 0 | +0.328 / +0.174 / +0.099 ns | met |
| Hold, shift, ss / tt / ff | slack >= 0 | +0.311 / +0.128 / +0.056 ns | met |
| Hold at tt, project report, func / shift | slack >= 0 | +0.174 / +0.092 ns | met |
| Slew, load and fanout | kit and design limits | no miss | met |
| Clock-pin slew | <= 150 ps | 124 ps | met |
| Hold-repair buffers, all modes and corners | <= 8% of cell area | 1.02% (398 cells) | met |
| Insertion, functional clocks, ss | <= 3.5 ns | pix 3.374, ras 2.552, pclk 2.160 ns | met |
| Insertion, `shift_clk` through its muxes, ss | <= 4.0 ns | 3.686 ns | met |
| Skew within each functional domain, ss | <= 0.6 ns | pix 0.565, ras 0.363, pclk 0.296 ns | met |
| Skew across all flops in shift, ss | <= 0.8 ns | 0.565 ns | met |
| Starting utilization | 48% | 47.92% at the floorplan | met |
| Outline, fixed at RTL freeze | die <= 4,790,000 um2, aspect <= 1.5 | die 2170.74 x 2205.92 um (4,788,479 um2), core 2150.50 x 2184.16 um, aspect 1.02 | met |
| Static IR drop, VPWR and VGND, fed at the met5 strap ends | <= 3% (block's own share 1.5%) | 0.20% (VGND 3.65 mV, VPWR 3.52 mV), against a hand estimate of 3.7 mV | met |
| Throughput | one row per 512 cycles | 512 cycles (bench workload) | met |
| Cells | about 36,000 | 35,899 synthesized (`LABEL_DEPTH` 148) | met |
| Netlist against RTL, equivalence, crossings | pass | pass | met |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | met |
| Scan chains flushed | all eight | all eight, also with resets asserted | met |
| State dump through the chains | every flop decoded | 3 stop points, 5,786 flops each, all decoded and equal; SRAM contents kept | met |
| Hand-off SDCs read back at ss | sign-off's slack within 1 ps, no unconstrained endpoint | equal to sign-off in both modes, 0 unconstrained | met |
| Bench, coverage, gate-level | pass | pass, coverage 99.8% of lines and 99.7% of branches | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 (27 of 30 where sign-off set 23 aside, in r8 and CI) | met |

## Closed and open

The block is signed off at the release bars, and release 1.0 is recorded. The outline is
fixed in the flow at r7's figures and held by the floorplan check, which
also holds the starting utilization within 0.5 point of 48%. The IR analysis
feeds each supply only at the west and east ends of its met5 straps, where
the chip can join them. SRAM read-write collisions and the mask ring rule
are RTL assertions that fail the bench, and the state dump through the scan
chains is simulated and decoded on the routed netlist at three stop points.

`make handoff` builds one folder with every view that chip integration
receives, including an SDC for each mode that needs no other file, and
`make handoff-timing` reads those SDCs back in a fresh timer session against
sign-off's slack (func +0.172/+0.328 ns, shift +19.494/+0.311 ns setup/hold
at ss, equal to sign-off, no unconstrained endpoint).

Open items and weaknesses that fail no check:

- `pix_clk` skew at ss is 0.565 ns against 0.6 ns.
- SRAM timing rests on the kit's typical-only Liberty view, so the setup
  margin of 172 ps at ss, on a path to an SRAM's chip select, is an
  estimate, as are the SRAM arcs of the hand-off Liberty views at ss and ff.
- Seven mutants survive in rel1, with no test that acts in a mutant run. 23 and 90
  add SRAM reads that collide with a write; the RTL assertions
  `read_write_apart` and `mask_word_exclusive` fail every bench run in which
  such a collision occurs, but sign-off simulates mutants without
  assertions. 32 and 99 change only the order of records within one row end,
  which the specification leaves free. 93 changes a bit that is always 0.
  31 needs 65,536 rows, far beyond the bench's time. 6 moves a counter
  snapshot by one cycle, which the specification does not fix.
  `runs/collision_checks.rst` and `runs/history.rst` give the details.
- The hand-off SDCs are read back against sign-off at ss only. At tt and ff
  their `shift` hold is 6.3 and 7.2 ps below sign-off's, since sign-off picks
  its reference registers at each corner anew (`runs/handoff_sdc.rst`).
- A state dump does not hold SRAM read data that a macro presented but the
  block had not captured when the clocks stopped, and the SRAM model drives
  its outputs unknown while shifting. A restart from a dump passed at the
  three stop points, but rests on that (integration notes, section 4.2).
- `read_write_apart` has no reset term. The RTL bench starts from zeros, so
  it holds there; a bench from random start values could see it fire before
  reset acts.
- The bench's 12 runs, the most that sign-off takes, take about 55 s
  together, where sign-off advises under 40 s.

The RTL was frozen at commit 02d0e6a. Two changes followed, each for a named
reason: a587846 wrote out registers that synthesis had merged (the sign-off
comparison of netlist and RTL), and 1a54405 added the SRAM collision
assertions (mutant survivors 23 and 90), which leave the netlist unchanged.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. The flow uses OpenROAD-flow-scripts
(`/opt/orfs/flow`), OpenROAD, Yosys 0.69 with its built-in slang front end,
Verilator 5.046, Icarus Verilog 13, KLayout and Python 3, with the sky130A PDK
in `/opt/pdk`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS, the post-route repair, the hand-off folder, the project's own checks and the whole `signoff` run, then the read-back of the hand-off SDCs |
| `make place`, `make cts`, `make final` | the flow to a stage, each stage saved as a database in `build/flow/results` |
| `make eco` | the post-route repair of the routed block in two rounds, as flow variant `eco`, which sign-off judges |
| `make handoff` | the hand-off folder `build/handoff`: GDS, LEF, netlist and chain file, SPEF for each corner, Liberty of both modes at each corner, a self-contained SDC for each mode, and the hold reports |
| `make project-checks` | scan shift, state dump, four-state reset check, hold-buffer share and tt hold report |
| `make check-floorplan`, `make clock-insertion`, `make ir-feeds` | the floorplan and scan targets, insertion and skew at ss, tt and ff, and the IR feed points from the layout |

The flow runs at 8 threads (`NUM_CORES`), at which its layout repeats exactly.
`build/` may be a link to a folder elsewhere. After a checkout laid anew over
a kept `build/`, `make restore-mtimes` gives each committed file the time of
its last commit, so that only stages whose inputs changed run again.
`.ci/run` installs what it needs and calls `make ci`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, generated cases and their generator |
| `tests/scan/`, `tests/dump/`, `tests/xcheck/` | benches of the scan shift, the state dump and the four-state reset check |
| `constraints/` | `func.sdc` and `shift.sdc`, as sign-off reads them |
| `flow/` | ORFS configuration and the project's Tcl hooks: floorplan, pins, macros, grid, scan, clock legs and roots, repair |
| `scripts/` | SRAM views, floorplan check, clock insertion, scan shift, state dump, reset check, hold share, IR feeds, hand-off views and SDCs, pictures |
| `signoff/` | sign-off configuration, the IR feed points (generated) and the locked limits; the pending list is empty and removed |
| `views/` | the committed hand-off LEF and Liberty views |
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), integration notes and the design review |
| `runs/` | the run table (`index.rst`), a record of each run that decided something, and the history of sign-off (`history.rst`) |
