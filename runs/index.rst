==========
Run table
==========

Every run of the flow that decided something is listed below, newest last.
WNS and TNS are setup at ss on pix_clk, the binding clock, from the flow's own
timer (placement estimates before routing) or, for a routed run, from the
sign-off run with extracted parasitics. Hold is the worst hold slack over
both corners in the func mode. Area is the standard-cell area from the flow.

======== ======== ============ ========= ========= ========== ========== ===== ========== ====================================
Run      Commit   Stage        WNS, ns   TNS, ns   Hold, ns   Overflow   DRC   Area, um2  Record
======== ======== ============ ========= ========= ========== ========== ===== ========== ====================================
run1     e84b862  placement    -3.04     -121.1    n/a        n/a        n/a   350,238    trial_clock_tree.rst
run2     e84b862  placement    +0.13     0         n/a        0          n/a   n/a        trial_clock_tree.rst
trial    e84b862  clock tree   +0.01     0         +0.02      n/a        n/a   362,021    trial_clock_tree.rst
r1       1bd2db0  global route n/a       n/a       n/a        78         n/a   n/a        route_r1_congestion.rst
r2       2fb9b9c  GDS, signoff -0.022    -0.022    +0.041     0          0     399,499    signoff_r2.rst
d3       a67b07a  clock tree   +0.087    0         +0.101     n/a        n/a   378,696    clock_trees.rst
r3       b8c79d6  global route n/a       n/a       n/a        n/a        n/a   n/a        signoff_r4.rst
r4       5df7bcb  GDS, signoff +0.039    0         +0.011     0          0     392,410    signoff_r4.rst
eco1     r4       GDS, signoff -0.007    -0.007    n/a        0          0     n/a        signoff_r4.rst
eco      0098ead  GDS, signoff -0.055    -0.129    +0.056     0          0     395,140    signoff_r4.rst
e2       bdb0989  GDS, signoff +0.002    0         +0.055     0          0     396,507    signoff_r5.rst
r5       4b19041  GDS, signoff +0.036    0         +0.056     0          0     396,330    signoff_r5.rst
r6       4c5e275  GDS, signoff +0.036    0         +0.056     0          0     396,330    signoff_r6.rst
e3       4c5e275  GDS, signoff +0.172    0         +0.056     0          0     393,869    input_buffers_e3.rst
e4       6a4a231  GDS, signoff +0.172    0         +0.056     0          0     393,869    input_buffers_e3.rst
r7       95ce660  GDS, signoff +0.172    0         +0.056     0          0     393,869    signoff_r7.rst
r8       f2a5e22  GDS, signoff +0.172    0         +0.056     0          0     393,869    signoff_r8.rst
rel1     8a40740  GDS, signoff +0.172    0         +0.056     0          0     393,869    release_1.0.rst
rel2     2c278ed  GDS, clocks  n/a       n/a       n/a        0          0     n/a        release_1.0.1.rst
rel3     cb4cc37  GDS, signoff +0.078    0         +0.086     0          0     398,421    release_1.0.1.rst
rel4     cb4cc37  GDS, signoff +0.078    0         +0.086     0          0     398,421    signoff_rel4.rst
======== ======== ============ ========= ========= ========== ========== ===== ========== ====================================

d3 ran with the clock hooks of commit 6661629 on the files of a67b07a, through
the clock tree only, with placement estimates. run1 and run2 synthesized ``LABEL_DEPTH`` = 256 before it was set to 148, which
``synthesis_label_depth.rst`` records.

r3 stopped twice in global routing's repair on the SRAM pin buffers. r4 is the
base flow on a clean checkout; eco1 is a first post-route repair round on r4
without the margins, and eco the committed repair stage on r4. e2 is the
two-round repair on r4's routed base, and r5 the run of
``make signoff`` on a clean checkout, whose base stages equal r4's and whose
repair stage ran at commit 4b19041; r5 gave SIGNOFF PASS. r6 is one unbroken
``make signoff`` on a clean checkout of commit 4c5e275, whose databases equal
r5's byte for byte; it gave SIGNOFF PASS. Hold for the
routed runs is the worst over both modes and all three corners, from
sign-off.

e3 is a development run of a narrower SRAM input-buffer rule on r5's routed
base, at three threads and judged on 25 checks. e4 is the same repair at
eight threads with the whole sign-off, which failed only rebuilt, since the
committed views are r6's. Commit 95ce660 made their rule part of the flow,
and r7 is one unbroken ``make signoff`` on a clean checkout of it, whose
repaired database equals e4's byte for byte.

``project_checks_bad_input.rst`` records run b1, which gave each of the
project's own checks a bad input on r7's build at commit ce89452. It ran no
flow stage and has no row above.

r8 is the flow with the outline fixed at RTL freeze, on a clean clone of
f2a5e22; its layout equals r7's, and its sign-off ran at the release bars
at commit 3690b54 with the IR analysis fed at the met5 strap ends.
``collision_checks.rst`` records mutant run m1 on the RTL of 1a54405, which
ran no flow stage and has no row above.

rel1 is release 1.0: one unbroken ``make signoff`` on a clean clone of
8a40740, whose databases equal r8's byte for byte, followed by
``signoff run --release``.

``bench_repairs.rst`` records the bench cases of the rules mended after
release 1.0, their failures on the RTL of 8a40740 and their pass on the
mended RTL of fe32307. It ran no flow stage beyond synthesis and has no row
above.

rel2 is the first layout of the RTL mended after release 1.0, on a clean clone
of 2c278ed. It routed and passed its repair rounds, but the clock check failed
at ss, and no sign-off run was made on it. rel3 is release 1.0.1: the flow on
a clean clone whose checkout was advanced before the clock tree and before
each new post-route repair, as ``release_1.0.1.rst`` records, then the steps
of ``make signoff`` run one at a time on its build, and ``signoff run
--release``. It is not an unbroken ``make signoff`` from a clean clone. rel4
is that run: ``make signoff`` on a clean clone of cb4cc37 with an empty
``build/``, then ``signoff run --release``. Its final database equals rel3's.
