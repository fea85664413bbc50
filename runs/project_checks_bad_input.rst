==============================================
Project checks on bad inputs, run b1
==============================================

1 Purpose
=========

Each of the project's own checks must fail when its input is wrong, not only
pass on the signed-off layout. Run b1 gave each check one bad input and read
its verdict. The checks ran from a checkout of commit ce89452 on the build of
run r7 (``signoff_r7.rst``), with the scripts exactly as committed. Every bad
input was a copy made outside the checkout, and none of them is kept in the
repository.

2 Bad inputs and verdicts
=========================

The table below lists the input that was changed, how, and what the check
printed. Every check ended with exit code 1.

==================== ============================================ ==============================================
Check                Bad input                                    Verdict line
==================== ============================================ ==============================================
clock insertion      ss func report, ``pix_clk`` skew edited      ``FAIL ss pix_clk: skew 0.650 ns over 0.6 ns``
                     from 0.565 to 0.650 ns (``--check-only``)
clock insertion      ff shift report with its closing             ``FAIL ...clock_shift_ff.txt: no closing
                     ``unclocked`` line cut (``--check-only``)    line, the measurement stopped early``
hold-buffer share    copy of the flow's logs without the global   ``FAIL the database holds 398 cells named
                     route's "Inserted 20 hold buffers" line      hold<N>, but the logs report only 378
                                                                  inserted``
tt hold report       ``func.sdc`` with hold uncertainty raised    ``FAIL hold at tt: worst slack -0.076 ns,
                     from 0.05 to 0.30 ns                         177 endpoints failing``
scan shift           chain file with two neighbouring cells of    ``FAIL chain 3: SCD of
                     chain 3 swapped                              u_ras_counters/count[10]... comes from
                                                                  .../count[13]..., not .../count[11]...``
                                                                  (three such lines)
four-state reset     RTL copy with the resets of ``status`` and   ``FAIL apb_irq unknown at 304 clock edges,
                     ``irq_mask`` in the register file removed    the first at 380 ns after release``
floorplan check      flow settings with ``MAX_ROUTING_LAYER``     ``FAIL signal routing on met1 to met5, not
                     set to met5                                  met1 to met4``
==================== ============================================ ==============================================

The floorplan check had also failed once before, at commit c3a2cf2, on a
placed database with the rasterizer's clock mux moved 300 um west.

3 Commands
==========

The checks were started as ``make`` starts them, with the bad input in place
of the real one:

.. code-block:: sh

   python3 scripts/clock_insertion.py --check-only --out <edited reports>
   python3 scripts/hold_share.py --odb <eco>/6_final.odb --logs <edited base logs> --logs <eco logs> --out ...
   HOLD_SDC=<edited func.sdc> ... openroad -no_init -exit scripts/hold_report.tcl
   python3 scripts/scan_shift.py --odb <eco>/6_final.odb --chains <edited chain file> --out ...
   python3 scripts/reset_xcheck.py --root <RTL copy> --out ...
   python3 scripts/check_floorplan.py --odb <base>/3_place.odb --start <base>/2_floorplan.odb --config <edited config.mk> ...

3.1 Missing and unreadable inputs
---------------------------------

A second set of runs gave each check a missing file or an unparsed line.
The table below lists them. Every one ended with exit code 1.

==================== ============================================ ==============================================
Check                Bad input                                    Verdict line
==================== ============================================ ==============================================
clock insertion      tt func report removed                       ``FAIL ...clock_func_tt.txt: missing``
hold-buffer share    database path that does not exist            ``FAIL .../6_final_missing.odb: missing``
tt hold report       extraction path that does not exist          ``Error: hold_report.tcl, 30 HOLD_SPEF ...
                                                                  does not exist``
scan shift           chain file with the line                     ``FAIL ...:10: cannot parse
                     ``chain three pix_clk`` added                'chain three pix_clk'``
four-state reset     RTL copy without ``cag_regs.sv``             ``FAIL .../rtl/cag_regs.sv: missing``
floorplan check      flow settings without                        ``...: no setting for FLOORPLAN_UTILIZATION``
                     ``FLOORPLAN_UTILIZATION``
==================== ============================================ ==============================================

An unparsed line in the reports that the hold-buffer share and the tt hold
checks read themselves was not tried, since those reports are written by the
checks' own OpenROAD scripts in the same run.
