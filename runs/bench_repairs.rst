==========================================
Bench cases for the mended rules of 1.0
==========================================

1 Cases
=======

Five rules of the specification changed after release 1.0: the start request,
a stop of an end that is starting, a stop between rows, the counter snapshots
through a short reset and the RTL checks in shift mode. The bench tests each
of them in one of its existing runs, so it keeps its 12 runs. Restarts in the
cases commit ENABLE clear and then ENABLE set.

============ ================ ===========================================================
Rule         Run              Case
============ ================ ===========================================================
Start        ``config``       threshold commit with ENABLE set while a marker error has
                              stopped the ring and the rectangle DMA streams on, then the
                              restart with the DMA restarted at swath 6
Starting end ``reset_pix``    ``pix_rst_n`` for 20 cycles, 3 us into the mask clear
Starting end ``reset_ras``    ``ras_rst_n`` for 6 cycles while the pixel end waits for its
                              first swath marker, and a first start with ``presetn``
                              released first, the commit made, then ``ras_rst_n`` and
                              6 us later ``pix_rst_n``
Between rows ``config``       commit with ENABLE clear after 4 rows with a row after it,
                              and after 3 rows without one
Between rows ``reset_ras``    ``ras_rst_n`` for 5 cycles, the same two ways
Snapshots    ``reset_pix``,   counters read 0 with the domain held in reset, then 20
             ``reset_ras``    pairs of a 1 us reset and a 2 to 29 ns pulse 60 ns later
Snapshots    ``reset_apb``    RECORDS_SENT reads 0 at the first access after ``presetn``
Shift mode   ``registers``    3,000 ``shift_clk`` pulses with random ``scan_in`` in the
                              middle of a row of dense open bars, then every domain reset
============ ================ ===========================================================

2 Release 1.0
=============

The bench of commit 1ba4495 was run with ``+max_errors=100`` on the RTL of
8a40740, built with Verilator as sign-off builds it. The first failing line of
each case is listed below. The first start with late resets and the read after
``presetn`` held on release 1.0 too.

============ ================ =========== ===============================================================
Rule         Run              Time, us    Message
============ ================ =========== ===============================================================
Start        ``config``       1,258.581   APB read of 018 gave 00000003, expected 00000000
Start        ``config``       1,258.710   unexpected record 7800101000004812 (x 18..18, y 0, height 1,
                                          count 1, peak 120) after closing row 133, first of 96
Starting end ``reset_pix``    437.101     APB read of 018 gave 00000001, expected 00000000
Starting end ``reset_ras``    503.421     APB read of 034 gave 00000001, expected 00000002
Between rows ``config``       1,020.630   records closing up to stream row 119 did not all arrive
Between rows ``config``       1,105.866   records closing up to stream row 123 did not all arrive
Between rows ``reset_ras``    600.666     records closing up to stream row 67 did not all arrive
Between rows ``reset_ras``    685.470     records closing up to stream row 71 did not all arrive
Snapshots    ``reset_pix``    684.701     APB read of 020 gave 0000000a, expected 00000000 under mask
                                          0000ffff
Snapshots    ``reset_ras``    932.941     APB read of 030 gave 00000001, expected 00000000 under mask
                                          0000ffff
Shift mode   ``registers``    148.625     assertion ``u_labeler.one_union_per_beat`` failed
============ ================ =========== ===============================================================

A bank load inside the capture window leaves no mark at the ports of a
zero-delay simulation, so the short pulses are judged by the RTL check
``snapshot_bank_steady``. The mended RTL with the ``cag_event_counters`` of
release 1.0 fails it at 688.482 us in ``reset_pix`` and at 895.336 us in
``reset_ras``. A checker bound outside the repository counted bank loads in
the cycle before an APB capture edge on release 1.0: the pulses made them in
14 of the 20 pairs for the pixel domain and 6 of 20 for the rasterizer
domain. After a pixel pulse the handshake also ran on with two transitions
in flight, and the bank then loaded every seven ``pix_clk`` cycles, each time
inside a capture window, until the next long reset (637 such loads in
50 us after one 2 ns pulse that followed a 1 us reset by 60 ns).

3 Mended RTL
============

The mended RTL is commit fe32307. On it every run of the bench of commit
1ba4495 passes. ``signoff run --only design,bench,coverage -j 4`` gave PASS
for all three, with 100 % of lines (1,109) and of branches (379). The gate
simulation of sign-off passed all 48 runs on the synthesized netlist (12 runs,
each from three random starts and from all ones). The final netlist, with its
scan chains, was not simulated, since no layout of the mended RTL existed yet.

4 Bench time
============

The cases add 1.1 ms of simulated time to the bench's 24 ms. The runs that
grew are listed below.

============== =============== ==============
Run            Release 1.0     1ba4495
============== =============== ==============
``config``     0.93 ms         1.40 ms
``registers``  0.21 ms         0.46 ms
``reset_pix``  0.64 ms         0.73 ms
``reset_ras``  0.71 ms         0.94 ms
============== =============== ==============

Sign-off reported that the runs took 73 s in all with the bench and RTL of
release 1.0 and 75 s with those of 1ba4495, each at ``-j 4``. Run one after
another on the same machine, the two benches took 76.5 s and 75.8 s. The
added 1.1 ms, about 3 s at the bench's 300 to 400 us a second, is hidden by
the spread from one run to the next on this shared machine. ``tall_swath``
alone simulates 12.7 ms and takes 33 to 46 s, more than the 40 s that
sign-off advises for all runs together.

5 Start after ``presetn``
=========================

On fe32307 a destination took the start request of the register file alone,
whose committed ENABLE ``presetn`` clears. An end stopped on a fault then
started again on the commit that software repeats after ``presetn``. Commit
97c7d27 also requires the end's own committed ENABLE to be clear, which such
an end keeps set. The ``reset_apb`` run now begins with the case below, so the
bench keeps its 12 runs.

============ ================ ===========================================================
Rule         Run              Case
============ ================ ===========================================================
Start        ``reset_apb``    ``pix_rst_n`` for 6 cycles in swaths of 4 rows while the
                              rectangle DMA streams on, ``presetn`` for 3 cycles, then a
                              new threshold table committed with ENABLE set. STATE must
                              read 0 40 us later, and the DMA must not be held up. The
                              ring is then restarted at swath 4.
============ ================ ===========================================================

The bench was run with ``+max_errors=100`` on the RTL of both commits, built
with Verilator as sign-off builds it. The failing lines on fe32307 are listed
below. The RTL of fe32307 with the ``cag_commit_dest`` of 97c7d27 passes, so
the failure comes from the start rule and not from the union table.

============ ================ =========== ===============================================================
RTL          Run              Time, us    Result
============ ================ =========== ===============================================================
fe32307      ``reset_apb``    190.861     APB read of 018 gave 00000001, expected 00000000
fe32307      ``reset_apb``    210.872     rectangle stream stuck at beat 54 of 78
97c7d27      ``reset_apb``                BENCH PASS, 872 records
============ ================ =========== ===============================================================

On 97c7d27 ``signoff run --only design,bench,coverage -j 4`` gave PASS for all
three, with 100 % of lines (1,109) and of branches (379). The case adds
0.30 ms of simulated time (``reset_apb`` grows from 0.67 ms to 0.97 ms, the
bench from 24.9 ms to 25.2 ms). Sign-off reported that the runs took 88 s and
95 s in all in two runs with the case, against 82 s for the bench before it on
the same machine. ``reset_apb`` itself took 3.7 s and 4.0 s instead of 2.2 s,
and the rest is the spread of this shared machine, under which the unchanged
``tall_swath`` took 36 s, 43 s and 48 s in the three runs.

6 Start while the other end holds a fault
=========================================

On 97c7d27 an end took a start request while the other end held a fault.
``ras_rst_n`` clears the rasterizer's own ENABLE, so after a ring stopped by
that reset a commit repeated after ``presetn`` started the rasterizer. It held
``s_rect_tready`` low for the mask clear and then stopped again on the pixel
end's fault level, counting a ring stop that nothing had caused. After
``pix_rst_n`` the pixel end armed in the same way. Commit d41da12 refuses a
start while the other end's fault level is up, and a commit with ENABLE clear
ends the fault. The cases below are placed in ``reset_apb``, so the bench
keeps its 12 runs.

============ ================ ===========================================================
Rule         Run              Case
============ ================ ===========================================================
Start        ``reset_apb``    the case of section 5 with ``ras_rst_n`` for 6 cycles
                              before the restart. RING_STOPS must then read 0, since the
                              reset clears the rasterizer half and an armed pixel end
                              would stop on it and count one.
Start        ``reset_apb``    ``ras_rst_n`` for 6 cycles after two swaths of 4 rows while
                              the rectangle DMA streams on, ``presetn`` for 3 cycles,
                              then a new threshold table committed with ENABLE set.
                              4 of the beats given to the DMA at the commit must be taken
                              within 10 us, and STATE and RING_STOPS must read 0 and
                              00000001 every 5 us for 40 us. The ring is then restarted
                              at swath 2.
============ ================ ===========================================================

The bench was run with ``+max_errors=100`` on the RTL of both commits, built
with Verilator as sign-off builds it. The first case fails on 97c7d27 and
carries its extra count into the second, so the second was also run with the
``ras_rst_n`` pulse of the first left out. The failing lines on 97c7d27 are
listed below.

============ ================ =========== ===============================================================
RTL          Case             Time, us    Result
============ ================ =========== ===============================================================
97c7d27      first            206.261     APB read of 034 gave 00000001, expected 00000000
97c7d27      second, alone    450.072     only 124 rectangles taken, expected 128
97c7d27      second, alone    476.501     APB read of 034 gave 00010001, expected 00000001
d41da12      both                         BENCH PASS, 1,064 records
============ ================ =========== ===============================================================

Two variants of the ``cag_gate`` of d41da12 were run on ``reset_apb`` and
``reset_ras``. With the pixel end armed despite the rasterizer's fault,
``reset_apb`` fails at 206.261 us and ``reset_ras`` passes, so the first case is
the only one that holds that term. With the pixel end's fault ended only by a
start, both runs fail, ``reset_apb`` first at 596.821 us, where the restart of
the second case never sees STATE bit 0 rise.

On d41da12 ``signoff run --only design,bench,coverage -j 4`` gave PASS for all
three, with 100 % of lines (1,109) and of branches (379). The cases add 0.29 ms
of simulated time (``reset_apb`` grows from 0.97 ms to 1.26 ms, the bench from
25.2 ms to 25.5 ms). Sign-off reported that the runs took 101 s and 87 s in
all in two runs, with 4.4 s and 5.8 s for ``reset_apb`` and 54 s and 38 s for
the unchanged ``tall_swath``.

7 Start request cut by ``presetn``
==================================

On c2a994f ``presetn`` cleared the staging bit that carries the start request,
although the other staging bits are not reset. A destination whose request
synchronizer had already sampled the commit request took the abandoned commit
with ENABLE 1 and no start pulse. The commit repeated after ``presetn`` then
found that end's own ENABLE at 1 and did not start it, so the ring never ran,
with no RING_STOPS count and no STATUS.RING_STOP. Commit c7703e3 keeps the
start request through ``presetn``. The case below now begins ``reset_apb``, so
the bench keeps its 12 runs. It needs the new script operation RESET_AFTER,
which times a reset pulse from the ``pclk`` edge that completed the last APB
access, because RESET_NS counts from the next edge.

============ ================ ===========================================================
Rule         Run              Case
============ ================ ===========================================================
Start        ``reset_apb``    33 first starts on swaths of 2 rows. ``presetn`` is low
                              for 80 ns from 1.5 to 97.5 ns after the ``pclk`` edge that
                              completes the COMMIT write, in steps of 3 ns. COMMIT.BUSY
                              must then read 0, and the commit repeated with the staging
                              ENABLE still set must end with COMMIT_DONE. STATE must read
                              bit 0 set 2,300 ``ras_clk`` cycles later and 3 after one
                              swath of two rows, with RING_STOPS 0 and STATUS holding
                              COMMIT_DONE alone. A commit with ENABLE clear stops the
                              ring before the next offset.
============ ================ ===========================================================

The bench of commit d4f879c was run with the ``cag_regs`` of c2a994f in a copy
outside the repository, where sign-off finds no lock to compare, and gave the
lines below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        17 of 18 items passed, 32 s
           fail run/test=reset_apb: BENCH FAIL at 106.541 us reset_apb: APB read
           of 018 gave 00000001, expected 00000003 under mask ffffffff

The bench binary that sign-off built there was then run on ``reset_apb`` with
``+max_errors=100``. It failed at 15 of the 33 offsets and passed at 1.5 ns,
37.5 ns and from 46.5 ns on. At 4.5 and 10.5 ns STATE read 00000001 after the
swath, so the pixel end never started. At 7.5 ns, from 13.5 to 34.5 ns and at
40.5 and 43.5 ns STATE read 00000000 at both reads, and the rasterizer took the
swath's rectangle 61 or 64 ``ras_clk`` cycles after the first commit, which a
stopped rasterizer does at once. The bench of 90c1c10, without the case, passes
on the same RTL.

A copy of the bench outside the repository printed each capture of a commit
destination. On c2a994f the pixel destination took the abandoned commit without
its start request at every offset from 4.5 to 25.5 ns, capturing 26 ns after
the edge, and the rasterizer destination at 7.5 ns, from 13.5 to 34.5 ns and at
40.5 and 43.5 ns, capturing 36 or 44 ns after it. On c7703e3 every one of these
captures carried the start request.

============ ================ =========== ===============================================================
RTL          Run              Time, us    Result
============ ================ =========== ===============================================================
c2a994f      ``reset_apb``    106.541     APB read of 018 gave 00000001, expected 00000003
c2a994f      ``reset_apb``    147.541     APB read of 018 gave 00000000, expected 00000001 under mask
                                          00000001
c7703e3      ``reset_apb``                BENCH PASS, 1,064 records
============ ================ =========== ===============================================================

On the RTL of c7703e3, which main still carries, ``signoff run --only
lock,design,bench -j 4`` gave PASS for all three in both of two runs. The case
adds 1.76 ms of simulated time (``reset_apb`` grows from 1.26 ms to 3.02 ms, the
bench from 26.0 ms to 27.7 ms). Two runs of each bench, one after the other on
this shared machine, gave the times below.

======================== =============== ===============
Figure                   90c1c10         d4f879c
======================== =============== ===============
``reset_apb``            1.7 s, 3.1 s    4.5 s, 7.4 s
runs in all              35 s, 50 s      43 s, 50 s
bench check              30 s, 38 s      36 s, 39 s
======================== =============== ===============

At the same simulation speed the case costs 2.4 to 4.3 s. Sign-off now notes
that the runs took over 40 s in all, as it did for the bench of 90c1c10 in the
busier second run. The simulations have zero delay, so a synchronizer never
goes metastable, and the half-nanosecond offsets never meet a clock edge. The
pixel window was crossed only with ``pix_clk`` sampling 2 ns after the ``pclk``
edge, one of its three phases against ``pclk``, and the rasterizer window at
both of its phases. These phases follow from the lengths of the steps and are
not set by the case. Coverage, gate-level simulation and mutants were not run.
