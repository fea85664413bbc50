==============================================
Hand-off SDC read-back on r8
==============================================

1 Run
=====

``make handoff-sdc handoff-reports handoff-timing`` ran at commit a044608 on
r8's build, after the release-bar sign-off run of ``signoff_r8.rst``, whose
``report.json`` held the figures. It took 86 s.

::

   FIGURE func constraints 772 sign-off 772 extra 0 missing 0
   FIGURE func unconstrained_endpoints 0
   FIGURE func setup_slack_ns 0.171628 sign-off 0.171628 difference +0.000 ps
   FIGURE func hold_slack_ns 0.328255 sign-off 0.328255 difference +0.000 ps
   FIGURE shift constraints 801 sign-off 801 extra 0 missing 0
   FIGURE shift unconstrained_endpoints 0
   FIGURE shift setup_slack_ns 19.493822 sign-off 19.493822 difference +0.000 ps
   FIGURE shift hold_slack_ns 0.311388 sign-off 0.311388 difference +0.000 ps
   handoff timing: PASS

In ``func``, ``check_setup`` lists the scan data pins of the eight chains'
first flops as unconstrained. Each is bounded by the path delay from its
``scan_in`` port, so the check counts it as constrained, as the floorplan
check does.

2 Bad inputs
============

Each case below is a copy of the hand-off folder or of the project in a
scratch folder, read back with ``make handoff-timing``. Every one exited 1.

================================================= ==========================================================================================
Bad input                                         Failing line (shortened)
================================================= ==========================================================================================
``-max`` input delay of ``m_rec_tready`` removed  FAIL func: sign-off held 'set_input_delay 6.000000 -clock [get_clocks {pix_clk}] -max ...', the hand-off SDC does not
``pix_clk`` setup uncertainty 0.40 for 0.30       FAIL func setup slack at ss_100C_1v60: 0.0716 ns with the hand-off SDC, 0.1716 ns at sign-off, 100.0 ps apart
``set_max_delay`` from ``scan_in`` removed        FAIL func: u_labeler/u_union_table/entry[0][899]$_SDFFCE_PP0P_/SCD is unconstrained (and seven more)
``constraints/func.sdc`` given as it is           FAIL .../otisco_cag_func.sdc:35 still needs sign-off's SDC procedures ('source')
sign-off report missing                           FAIL .../report.json: missing, sign-off has not run
sign-off report older than the database           FAIL .../report.json is older than .../eco/6_final.odb, so its figures are of another layout
``sta`` not on the path                           FAIL sta is not installed
source constraints newer than the hand-off SDC    FAIL .../otisco_cag_func.sdc is older than .../constraints/func.sdc: run make handoff
================================================= ==========================================================================================

Removing only the ``-max`` delay of ``m_rec_tready`` moved neither worst slack
nor the unconstrained count, which is why the check also compares every
constraint with sign-off's own record of its ss session.

3 Not checked
=============

The read-back is at ss, where sign-off and the hand-off SDCs use the same
reference pins. At tt and ff, one-off sessions outside the check gave
sign-off's setup and ``func`` hold figures within 0.03 ps, and ``shift`` hold
6.3 ps (tt) and 7.2 ps (ff) lower than sign-off's, since sign-off picks the
register nearest the mean arrival at each corner anew (integration notes,
section 8.2).
