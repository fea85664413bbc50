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

The picture is the layout of release 1.0.1: the mask SRAMs in the north-east, the
1 KB SRAMs in the south-east, the labeler and union table (green) west of
them, the rasterizer and register file in the north-west and clock cells in
red.

## Results

Release 1.0.1, commit cb4cc37, is signed off. Run rel4
(`runs/signoff_rel4.rst`), one unbroken `make signoff NUM_CORES=8` on a clean
clone of that commit with an empty `build/`, gave SIGNOFF PASS with 32 checks,
and its project checks and the read-back of the hand-off SDCs passed.
`signoff run --release` on its build then gave SIGNOFF PASS with 32 checks.
Its final database equals that of rel3 (`runs/release_1.0.1.rst`), the run
from which the committed views and picture were taken, and the views that it
built equal the committed ones byte for byte. The figures below come from
rel4. `.ci/run` on a clean clone of cb4cc37 gave `ci: 10 passed, 0 failed`
in 13 minutes, with `NUM_CORES=4`. SRAM timing rests on the kit's
typical-only Liberty, so every figure on a path through an SRAM is an
estimate. Insertion and skew are read with the kit's extraction of each
corner, without the 5% OCV derates of setup and hold analysis.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sign-off verdict, one unbroken `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF PASS in rel4, 32 passed; levels and faults with nothing to judge | met |
| Setup, func, ss with 5% OCV | slack >= 0 | +0.078 ns (estimate, to the chip select of a feature SRAM) | met |
| Setup, shift, ss | slack >= 0 | +18.63 ns | met |
| Hold, func, ss / tt / ff | slack >= 0 | +0.315 / +0.167 / +0.095 ns | met |
| Hold, shift, ss / tt / ff | slack >= 0 | +0.363 / +0.177 / +0.086 ns | met |
| Hold at tt, project report, func / shift | slack >= 0 | +0.167 / +0.182 ns | met |
| Slew, load and fanout | kit and design limits | no miss | met |
| Clock-pin slew | <= 150 ps | 123 ps | met |
| Hold-repair buffers, all modes and corners | <= 8% of cell area | 1.12% (443 cells) | met |
| Insertion, functional clocks, ss | <= 3.5 ns | pix 3.291, ras 2.581, pclk 2.127 ns | met |
| Insertion, `shift_clk` through its muxes, ss | <= 4.0 ns | 3.580 ns | met |
| Skew within each functional domain, ss | <= 0.6 ns | pix 0.511, ras 0.402, pclk 0.288 ns | met |
| Skew across all flops in shift, ss | <= 0.8 ns | 0.511 ns | met |
| Starting utilization | 48% | 48.00% at the floorplan | met |
| Outline, fixed at RTL freeze | die <= 4,790,000 um2, aspect <= 1.5 | die 2170.74 x 2205.92 um (4,788,479 um2), core 2150.50 x 2184.16 um, aspect 1.02 | met |
| Static IR drop, VPWR and VGND, fed at the met5 strap ends | <= 3% (block's own share 1.5%) | 0.20% (3.67 mV) | met |
| Throughput | one row per 512 cycles | 512 cycles (bench workload) | met |
| Cells | about 36,000 | 36,658 synthesized (`LABEL_DEPTH` 148) | met |
| Netlist against RTL, equivalence, crossings | pass | pass | met |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | met |
| Scan chains flushed | all eight | all eight | met |
| State dump through the chains | every flop decoded | 3 stop points, 5,798 flops each, all decoded and equal; SRAM contents kept | met |
| Hand-off SDCs read back at ss | sign-off's slack within 1 ps, no unconstrained endpoint | equal to sign-off in both modes, 0 unconstrained | met |
| Bench, coverage, gate-level | pass | pass, coverage 100% of lines and of branches | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | met |

## Closed and open

Release 1.0.1 is signed off: one unbroken `make signoff` from a clean clone
of its commit, run rel4, gave SIGNOFF PASS and its project checks passed.
The five faults found in release 1.0 (a restart by any commit with ENABLE
set, a reset of the other domain while an end starts, a stop between rows, a
counter snapshot through a short reset and the RTL assertions in shift mode)
and the start request that `presetn` could cut are mended in the RTL. Each
has bench cases that fail on the RTL before its mend and pass after it
(`runs/bench_repairs.rst`). The outline is fixed in the flow at r7's figures
and held by the floorplan check, which also holds the starting utilization
within 0.5 point of 48%. The IR analysis feeds each supply only at the west
and east ends of its met5 straps, where the chip can join them. SRAM
read-write collisions and the mask ring rule are RTL assertions that fail the
bench, and the state dump through the scan chains is simulated and decoded on
the routed netlist at three stop points.

`make handoff` builds one folder with every view that chip integration
receives, including an SDC for each mode that needs no other file, and
`make handoff-timing` reads those SDCs back in a fresh timer session against
sign-off's slack (func +0.078/+0.315 ns, shift +18.630/+0.363 ns setup/hold at ss, equal to sign-off, no
unconstrained endpoint).

Release 1.0 used no ECO or metal change outside the flow. Its post-route
repair is the flow's `make eco` stage, which ran again on the new layout, so
no script or patch of release 1.0 was left unneeded.

Open items and weaknesses that fail no check:

- The clock trees are evened out on placement estimates, and the routed
  trees are corrected afterwards by the post-route repair, which puts slower
  buffers on late or slow branches back on stronger masters. The `pix_clk`
  insertion at ss, 3.291 ns, keeps 0.21 ns of its limit.
- The post-route repair rounds do not converge by themselves. Setup at ss
  went from +0.042 ns before round 1 to -0.008 and -0.041 ns after rounds 1
  and 2, and to +0.078 ns after round 3 (`runs/release_1.0.1.rst`, section
  3), so a changed layout may need another number of rounds.
- SRAM timing rests on the kit's typical-only Liberty view, so the setup
  margin at ss, on a path through an SRAM, is an estimate, as are the SRAM
  arcs of the hand-off Liberty views at ss and ff.
- Five mutants survive in rel4. 24 (`left_read` of the feature accumulator
  stuck at 1) and 90 (every mask bank selected for a pixel read) add SRAM
  reads that collide with a write. The RTL assertions `read_write_apart` and
  `mask_word_exclusive` fail the bench runs in which such a collision
  occurs, but sign-off simulates mutants without assertions. 33 and 100
  invert parts of the labeler's `left_smaller` comparison, which changes
  only the order of records within one row end, and the specification
  leaves that order free. 93 changes a bit that is always 0.
  `runs/collision_checks.rst` and `runs/history.rst` give the details.
- The bench's 12 runs, the most that sign-off takes, took 45 s in
  all in rel4's sign-off run and 51 s in its release run, where sign-off
  advises under 40 s.
- The `presetn` sweep of the bench crosses the pixel destination's window
  at one of the three phases of `pix_clk` against `pclk`, and the
  simulations have zero delay, so no synchronizer goes metastable.
- The hand-off SDCs are read back against sign-off at ss only. On r8's
  layout, at tt and ff their `shift` hold was 6.3 and 7.2 ps below
  sign-off's, since sign-off picks its reference registers at each corner
  anew (`runs/handoff_sdc.rst`). That comparison was not repeated on the release layout.
- A state dump does not hold SRAM read data that a macro presented but the
  block had not captured when the clocks stopped, and the SRAM model drives
  its outputs unknown while shifting. A restart from a dump passed at the
  three stop points, but rests on that (integration notes, section 4.2).
- `read_write_apart` has no reset term. The RTL bench starts from zeros, so
  it holds there; a bench from random start values could see it fire before
  reset acts.
- When the RTL refuses a start, the bench can report it as a rectangle taken
  during the mask clear, which misnames the fault. This was seen only on RTL
  with the faults above.

The RTL was frozen at commit 02d0e6a. The changes since, each for a named
reason, are: a587846, which wrote out registers that synthesis had merged
(the sign-off comparison of netlist and RTL); 1a54405, which added the SRAM
collision assertions (mutant survivors 23 and 90) and leaves the netlist
unchanged; fe32307, 97c7d27 and d41da12, which mend the five faults of
release 1.0 and two that bench cases found in the first mends; and c7703e3,
which keeps the start request through `presetn`. `runs/release_1.0.1.rst`
lists what each of the last four changes.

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
| `make eco` | the post-route repair of the routed block in three rounds, as flow variant `eco`, which sign-off judges |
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
