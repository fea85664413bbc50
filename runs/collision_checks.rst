==============================================
SRAM collision checks and mutant run m1
==============================================

1 Cause
=======

Mutant survivors 23 and 90 of the sign-off draw add SRAM reads whose data is
never used, and each such read meets a write to the same word on the other
port. The kit's SRAM model only prints a warning for that, which the bench
does not read, so neither mutant failed a run.

2 Change
========

Commit 1a54405 adds assertions, which the bench reads as failures.
``read_write_apart`` in the 1 KB wrapper compares both ports on the
``pix_clk`` edge, which every instance shares, so it is exact. The mask SRAMs
have their ports on two clocks, so each end checks the ring rule in its own
domain: ``read_only_complete`` and ``read_not_released`` in the gate (a read
lies within rows R to C-1), ``rectangle_not_complete`` and
``write_outside_read_rows`` in the rasterizer (no write lands in rows R to
C-1). ``mask_word_exclusive`` now compares each macro's own selects, since its
old form compared the 11-bit addresses and missed a read that the select logic
adds in another macro.

The synthesized netlist of 1a54405 is byte-identical to that of f2a5e22
(``cmp`` on ``1_2_yosys.v``, 4,834,983 bytes), since synthesis ignores
assertions.

3 Bad inputs
============

Each case below is a hand-made copy of the RTL outside the repository, run
with ``signoff run --only design,bench``. Every one ended with FAIL bench.

============ ============================================= ===================================================== ==========
Copy         Change                                        Failing assertion                                     Runs
============ ============================================= ===================================================== ==========
bad_23       survivor 23, ``left_read`` stuck at 1        ``u_labeler.u_feature_a.read_write_apart``            2 of 12
bad_1kb      unused label-row read at the write address    ``u_labeler.u_label_row.read_write_apart``            12 of 12
bad_90       survivor 90, macro 0 selected on every read   ``u_mask_ring.mask_word_exclusive``                   7 of 12
bad_90_old   the same, with the old ``mask_word_exclusive`` none (PASS, 18 of 18)                                0 of 12
bad_ring     gate reads the released row                   ``u_gate.read_not_released``                          12 of 12
bad_raster   rasterizer clears rows not yet released       ``u_raster.write_outside_read_rows``                  12 of 12
============ ============================================= ===================================================== ==========

4 Mutant run m1
===============

``signoff run --only design,bench,coverage,mutants -j 4`` on the RTL of
1a54405 took 10 minutes:

::

   all:     86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught
   coverage 99.816 % of lines, 99.735 % of branches

The survivors are the same seven as before: 6, 23, 31, 32 in the first draw
and 90, 93, 99 in the control draw. Sign-off simulates mutants on the RTL as
Yosys reads it, without assertions ('signoff help function', mutants), so the
new assertions cannot catch 23 and 90 there. They catch the same changes in
every ordinary bench run, as section 3 shows.

5 Not checked
=============

``read_write_apart`` has no reset term. The RTL bench starts every flop at
zero, so it holds there; a bench that started the RTL from random values
could see it fire before reset acts. The rasterizer's check and
``mask_word_exclusive`` see a row only modulo 32, as the address carries it;
the gate's checks compare exact rows.
