==========================
Sign-off history
==========================

The README keeps the current state of the block. This record keeps how it got
there, in the words the README gave at each step. ``index.rst`` lists every
run.

1 Sign-off to r7
================

Run r7 signed the block off. It is one unbroken ``make signoff`` on a clean
checkout of commit 95ce660 with an empty ``build/``: synthesis, the base flow,
the two-round post-route repair, the hand-off views, the project's scripts
and the whole ``signoff run``, which gave SIGNOFF PASS with 31 checks passed
and three with nothing to judge (lock, levels, faults).
Commit 95ce660 narrowed the post-route repair's rule for buffers at SRAM
input pins (``runs/input_buffers_e3.rst``), which raised the setup margin at
ss from 36 ps to 172 ps. r7's repaired database equals that of development
run e4 byte for byte, on which ``signoff run --record`` from a checkout of
95ce660 also gave SIGNOFF PASS and wrote the figures of ``runs/signoff.csv``.
``signoff run --release`` on r7's build from the project's checkout at commit
03c046f compared the locked limits as well and gave SIGNOFF PASS with 32
checks passed, lock, rebuilt and record among them, and levels and faults
with nothing to judge; so did the same run on e4's layout at commit a46d5e9.
``.ci/run`` on a clean clone of 03c046f passed (8 passed, 0 failed). At commit
c3ff2c5 the same release run on r7's build gave SIGNOFF PASS again with 32
checks and r7's figures, and ``.ci/run`` passed on a clean clone of 483dcdb. The figures below come
from r7 and from the project's scripts in it. ``runs/signoff_r7.rst`` records
the run, ``runs/signoff_r5.rst`` and ``runs/input_buffers_e3.rst`` the changes
that led to its layout, and ``runs/index.rst`` lists every run.

Closed in the last rounds: the narrower SRAM input-buffer rule is part of the
flow, with its Liberty views in ``views/`` and its figures in
``runs/signoff.csv``, and ``make signoff`` built its layout unbroken from a clean
checkout (r7). Each of the project's own checks (scan shift, four-state
reset, hold-buffer share, tt hold, clock insertion and the floorplan check)
was then given bad inputs on r7's build and failed on every one
(``runs/project_checks_bad_input.rst``, run b1). After r7 the Makefile's rule
for the run-time SRAM views became one grouped target, since ``make -j2`` in CI
ran their generator twice at once; the views it writes are unchanged.

2 Mutant survivors
==================

The mutant draws catch 26 of 30 and 17 of 20. Each survivor was also made by
hand in a scratch copy of the RTL (not kept in the repository) and run through
11 of the 12 bench runs (``tall_swath`` left out for its length), with every
port compared cycle by cycle against the true RTL. No port differed, and no
test was found that the specification can judge:

- 23 and 90 add SRAM reads whose data is never used, and each such read
  meets a write to the same word on the other port. The kit's SRAM model only
  prints a warning for that, so RTL assertions now fail the bench on it.
  ``read_write_apart`` in the 1 KB wrapper compares both ports at each
  ``pix_clk`` edge, and ``mask_word_exclusive`` compares the selects of each
  mask macro. Each end of the ring checks the ring rule in its own domain
  (``read_only_complete`` and ``read_not_released`` in the gate,
  ``rectangle_not_complete`` and ``write_outside_read_rows`` in the rasterizer).
  Made by hand, 23 fails ``read_write_apart`` in 2 of the 12 bench runs and 90
  fails ``mask_word_exclusive`` in 7. Sign-off simulates mutants on the RTL as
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
- 6 moves the first snapshot after a pixel reset one ``pix_clk`` cycle earlier
  with the same counts (in a sweep of 30 reset times, ``apb_irq`` rose one
  ``pclk`` cycle early in 9). The specification sets no exact snapshot cycle.

The bench already has 12 runs, the most that sign-off takes, and they took
92 s together in r7 on a loaded machine, where sign-off advises under 40 s
since gate-level simulation and mutants repeat them, so a new test has to
join an existing run.

3 RTL freeze
============

The RTL was frozen at commit 02d0e6a (``LABEL_DEPTH`` = 148). A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in its
commit. One change followed, at commit a587846: the sign-off comparison of the
netlist with the RTL failed on registers that synthesis had merged, flattened
or rewritten as constant, so those registers were written out of the RTL
(*Otisco-CAG plan*, section 1).
