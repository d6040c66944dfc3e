Bench run at 1.5 dB: zero units ahead of a frame
================================================

The ``noisy`` case was moved from one frame at 2.5 dB to two frames of 24
units at 1.5 dB, where decoding fails and every message reaches the output,
so that mutants deep in one processor become visible. The top-level bench
then failed on the RTL:

::

   BENCH FAIL at 2231.390 ns: frame 0 unit 0 word 18: pay_data 4524, expected 4424
   BENCH FAIL at 3613.300 ns: LAST_UNSAT reads 00000457, expected 0000045b after frame 0
   BENCH FAIL at 5633.300 ns: 7 payload words differ from the model

Diagnosis: each processor alone, and a chain of eight processors fed in the
entry's order, matched the model exactly on the same frames (a debugging
harness outside the repository). A monitor on ``u_proc0``'s input then showed
a fourth zero unit ahead of frame 0: the entry sends flush units while it
waits for the first beat after ``READY``, and between frames after a long
pause. Row -1 of the frame then held three zero units instead of the closing
unit, became an active check, and changed what the zero units send to rows 0
and 1. The model assumed exactly ``X Z Z`` ahead of a frame. At 5 and 6 dB
error correction had hidden the difference.

Fix: the variable update of the two units ahead of a frame start ignores the
messages of rows before the frame, in the processor RTL and in the model, so
a frame decodes the same whatever number of zero units precedes it. A new
processor case ``proc_zeros`` (extra zero units, 1.5 dB) fails on the old RTL
and passes on the new one.

======================================  ============  =========
figure                                  before        after
======================================  ============  =========
bench runs passing                      9 of 10       10 of 10
processor unit-test runs passing        14 of 14      17 of 17
mutants caught (overall, control)       28/30, 20/20  29/30, 20/20
processor cells after synthesis         52,223        53,432
======================================  ============  =========

The mutant figures come from the sign-off mutants check before the case
change and from a clean-checkout CI run after it.
