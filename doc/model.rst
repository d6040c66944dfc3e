Tenino-LDPC reference model
===========================

The reference model is a bit-exact Python description of the decoder. It
follows the Tenino-LDPC specification (sections Code, Frames and termination,
Arithmetic, One decoding iteration and Configuration) and the Tenino-LDPC
interface specification, and it produces every expected result that the
benches compare against. It needs only ``python3`` and ``numpy``.

Structure
---------

``model/ldpc_model.py`` holds one function per step of the specification,
named after it. ``model/gen_cases.py`` writes the test cases and
``model/test_model.py`` is the model's own test.

=========================  ==============================================================
step                       model
=========================  ==============================================================
encoder                    ``encode_frame``, systematic, units -1 and -2 all zero
syndrome, 4-cycles         ``syndrome``, ``unsatisfied_checks``, ``four_cycles``
channel                    ``bpsk_awgn``, ``quantize_llr``
entry                      ``entry_quantize``, ``entry_stream`` (X, Z and flush units)
check node                 ``check_node``, offset min-sum over (A,0) to (B,2)
variable node              ``variable_node``
processor period           ``Processor.period``: ``store_unit``, ``update_check_row``,
                           ``update_variables``
chain                      ``run_processor``, ``run_chain``
exit                       ``hard_decision``, ``payload_words``, ``exit_frames``
frame-level decode         ``decode_frames`` (entry, eight processors, exit)
=========================  ==============================================================

A processor keeps the units it has received in a window and works on a unit
stream exactly as the hardware does. When unit ``u + 1`` arrives it stores
the unit, updates check row ``u`` in place and then updates and hands on unit
``u - 2``. The row phase counts from the last unit with ``sof`` at or before
the row, and the configuration is the one that arrived with that unit. A
processor hands on only units that it received, so it returns three units
fewer than it gets.

Each unit carries the configuration of the frame that starts with it. This
stands for the staged and working copies of the hardware, which load the
same values for a given frame.

Channel and noise model
-----------------------

Information bits come from numpy's ``default_rng`` with a fixed seed per case.
Code bits are sent as BPSK (bit 0 as +1) over AWGN with
``sigma^2 = 1 / (2 R Eb/N0)`` and ``R = 1/2``.

The demapper scales the channel LLR ``2y/sigma^2`` by ``5 sigma^2``, so the
6-bit LLR is ``x = round(10 y)`` saturated to -32 to +31. A noiseless sample
gives ``x = +/-10``, which the default ``LLR_SCALE`` of 4 turns into
``ch = +/-5``. That leaves two steps of headroom before ``ch`` saturates at
``|y| >= 1.25``, and ``x`` itself saturates only beyond ``|y| = 3.15``. We
compared steps of 8, 10, 12 and 14 per unit of amplitude and a fixed step of
half a nat in a one-off run of 30 frames of 40 units at 4, 5, 9 and 10 dB
(the script was not kept). The decoder did about equally well with 10 to 14
and worse with 8, and 10 keeps the typical value in the middle of the 4-bit
range.

The table below was produced by ``python3 noise_sweep.py`` in ``model/``.
Each row is 40 frames of 64 units with the default configuration, whose last
two units are termination units. The raw BER counts every code bit whose
``x`` is not on the correct side of 0, and payload errors count the
information bits of units 0 to 61.

========  ========  ==============  ==========================
Eb/N0     raw BER   payload errors  frames with LAST_UNSAT > 0
========  ========  ==============  ==========================
3.0 dB    7.90 %    21              37 of 40
3.5 dB    6.75 %    0               27 of 40
4.0 dB    5.69 %    0               13 of 40
4.5 dB    4.70 %    0               5 of 40
5.0 dB    3.81 %    0               2 of 40
6.0 dB    2.35 %    0               1 of 40
========  ========  ==============  ==========================

The frames with ``LAST_UNSAT`` above 0 and no payload error keep a wrong
parity bit in their last units, whose parity bits have only one or two
checks. Before the termination units were added to the frame format, the
information bits of the last unit also had a single check, and the same run
left payload errors in the last two units up to about 10 dB.

The cases use four noise levels:

- 6 dB for ``workload``, where every frame decodes with ``LAST_UNSAT`` 0.
- 5 dB for the cases that test control and configuration.
- 2.5 dB (raw BER about 9 %) for the processor cases, so
  that the values cover both signs and every magnitude.
- 2.0 dB for ``settings``, where decoding leaves a few hundred unsatisfied
  checks, so that the payload depends on ``OFFSET`` and on every shift.
- 1.5 dB for ``noisy``, where decoding fails and the output depends on every
  message, so that a fault deep in one processor reaches the payload.

Test cases
----------

``make cases`` regenerates every case under ``tests/cases/<case>/`` from fixed
seeds, and running the generator twice gives identical files. The files
depend on numpy's PCG64 stream for ``integers`` and ``standard_normal``, so a
numpy release that changed that stream would show up as a mismatch in
``make model``.

Every file is read with ``$readmemh``. Its first line is the comment
``// generated by model/gen_cases.py; do not edit``, and every other line is
one hexadecimal number without prefix.

===========  ======  ==========================================================
file         digits  content
===========  ======  ==========================================================
cfg.hex      4       51 lines per configuration in broadcast address order
                     (48 shifts at ``24v + 8d + p``, ``OFFSET``, ``LLR_SCALE``,
                     ``FRAME_LEN``), configuration 0 first
llr.hex      24      one beat per line (``llr_data[95:0]``), every frame in
                     stream order without gaps
pay.hex      4       expected payload words, 32 per unit, ``FRAME_LEN - 2``
                     units per frame, every frame in order
unsat.hex    6       expected ``LAST_UNSAT``, one line per frame
meta.hex     8       number of frames ``F``, then ``L``, ``S`` and ``C`` for
                     every frame
===========  ======  ==========================================================

``L`` is the decoded length in units, ``S`` the number of units streamed in
full and ``C`` the configuration index. ``S`` is smaller than ``L`` only for a
frame that is cut. Its ``llr.hex`` entry holds the ``S`` whole units and then
the 32 beats of the partial unit that the bench sends before it cuts the
frame. The expected results treat units ``S`` to ``L-1`` as erasures
(channel value 0), so ``pay.hex`` still has the full length.

The processor cases (``tests/cases/proc_<name>/``) test one
``ldpc_processor`` on its own.

===========  ======  ==========================================================
file         digits  content
===========  ======  ==========================================================
cfg.hex      4       one configuration, 51 lines
hin.hex      64      input groups (``hin_data[255:0]``), 64 per unit, A word 0
                     to 31 and then B word 0 to 31
sof.hex      1       1 for every input unit that is the first unit of a frame
hout.hex     64      expected output groups in the same layout
meta.hex     8       number of input units, number of output units
===========  ======  ==========================================================

Output unit ``k`` is input unit ``k`` after one iteration, and the last three
input units stay in the processor.

A "default configuration" in a case is the reset shift table with ``OFFSET``
1 and ``LLR_SCALE`` 4, and ``FRAME_LEN`` set to the frame length of the case.

==================  =====  =====  ======  ====  ============================================
case                F      L      Eb/N0   seed  configuration and notes
==================  =====  =====  ======  ====  ============================================
workload            3      40     6 dB    1     default, LAST_UNSAT 0 for every frame
shifts              2      12     5 dB    2     shift test table
adversarial         2      16     5 dB    3     adversarial table
commit              3      40/24  5 dB    7     frame 0 default, frames 1 and 2 configuration 1
reset               3      16     5 dB    5     default
disable             2      16     5 dB    6     default, frame 0 cut after 6 units
presetn             2      16/64  5 dB    9     frame 0 default and cut after 6 units,
                                                frame 1 with the register reset values
commit_presetn      4      3/64   5 dB    12    frame 0 ``FRAME_LEN`` 3 and frame 1 64, both cut
                                                in unit 0; frames 2 and 3 with the register
                                                reset values
gaps                3      8      5 dB    8     default
noisy               2      24     1.5 dB  10    default, LAST_UNSAT 1,115 and 1,035
settings            2      16     2.0 dB  11    inverted table, ``OFFSET`` 0, LAST_UNSAT 160
                                                and 361
==================  =====  =====  ======  ====  ============================================

- Configuration 1 of ``commit`` is a table drawn with seed 7 and kept only if
  it has no 4-cycle, with ``OFFSET`` 2, ``LLR_SCALE`` 5 and ``FRAME_LEN`` 24.
- The cut frames of ``disable`` and ``presetn`` list 6 whole units and then
  the first 32 beats of unit 6 as drawn from the channel. The model decodes
  them with units 6 to 15 as erasures.
- Frames 0 and 1 of ``commit_presetn`` are two readings of one cut frame,
  cut in unit 0 before any unit is whole: all erasure units, framed with 3
  or with 64 units. Each lists the first 32 beats of its unit 0, and both
  decode to payload 0 with LAST_UNSAT 0.
- The inverted table of ``settings`` holds ``511 - s`` for every shift ``s``
  of the reset table, so every bit of every shift is the opposite of its
  reset value. Negating every shift keeps the table free of 4-cycles.
  ``OFFSET`` is 0 and ``LLR_SCALE`` stays 4.
- The generator refuses to write ``workload`` if a frame has unsatisfied
  checks, and ``noisy`` or ``settings`` if one has none.

The shift test table places 37, 1, 15, 511, 0, 16, 240 and 496 at two phases
of every class and draws the other entries with seed 16 until the table has
no 4-cycle.

=========  ===================================================
class      phase 0 to 7
=========  ===================================================
(A, 0)     37, 290, 421, 220, 511, 48, 270, 178
(A, 1)     6, 1, 237, 11, 152, 0, 37, 437
(A, 2)     453, 22, 15, 410, 23, 94, 16, 356
(B, 0)     266, 79, 110, 511, 133, 490, 223, 240
(B, 1)     496, 339, 95, 83, 0, 202, 386, 142
(B, 2)     2, 37, 486, 153, 454, 16, 208, 208
=========  ===================================================

The adversarial table is the default table with these classes replaced. It
has 4-cycles, which does not matter for a bit-exact comparison.

=========  ===================================================
class      phase 0 to 7
=========  ===================================================
(A, 0)     0 in every phase
(A, 2)     0 in phases 0 to 3, 37 in phases 4 to 7
(B, 0)     0 in phases 0 to 3, 245 in phases 4 to 7
(B, 2)     245 in every phase
=========  ===================================================

The processor cases use the stream ``X Z Z``, a frame of 12 units,
``X Z Z``, a frame of 12 units, ``X Z Z`` (33 units in, 30 out), except
``proc_zeros``.

- ``proc_first`` is the input of processor 0, seed 101.
- ``proc_mid`` is the input of processor 3 for the same frames. The model
  feeds processor 0 with nine more flush units, so that processor 3 receives
  the same 33-unit layout.
- ``proc_shift`` (seed 102, shift test table) and ``proc_adversarial``
  (seed 103, adversarial table) are also inputs of processor 3, so that
  ``q0``, ``q1`` and ``q2`` differ from ``ch`` and from each other.
- ``proc_zeros`` (seed 104, 1.5 dB) is the input of processor 3 for the
  stream ``X Z Z Z Z``, a frame of 12 units, ``X Z Z Z``, a frame of 12
  units, ``X Z Z`` (36 units in, 33 out). Its extra zero units make rows
  before each frame active, which the variable update of the two units ahead
  of a frame must ignore.

Decisions
---------

A few points were open when the cases were defined. We settled them as follows.

- After ``presetn`` every APB register returns to its reset value and the
  automatic commit loads it, so frame 1 of ``presetn`` has ``FRAME_LEN`` 64.
  It is configuration 1 of the case (``cfg.hex`` has 102 lines and
  ``meta.hex`` gives ``L`` = 64 and ``C`` = 1). A bench need not write any
  register for it.
- The adversarial table pairs ``s[v][2]`` = 245 with ``s[v][0]`` values of 0
  and 245 in different phases. Type A already carries the pairing of 0 and 37
  with 0, so we put this second pairing on type B.
- Rows that a processor updates before the first frame start after reset use
  the reset configuration and a phase counted from reset. They all contain
  the closing unit and are silent. The model reads 0 for units that were never
  received and rejects a stream that does not begin with a closing unit.
- The expected files of ``reset`` hold frame 1 decoded in full. The bench
  loses that frame to the reset and compares frames 0 and 2 only.
- After a pause the model sends ``X`` and 23 flush units, and then ``X Z Z``
  ahead of the next frame. The hardware may send a different number of zero
  units there, which changes no frame, because the variable update of the
  two units ahead of a frame ignores the rows before it (Tenino-LDPC
  specification, One decoding iteration). ``test_zero_units`` shows a frame
  decoded after ``X Z Z`` and after ``X Z Z Z Z Z`` to be equal, and unequal
  in 14 bits without that rule.

Own test
--------

``make model`` runs ``model/test_model.py`` and then
``model/gen_cases.py --check tests/cases``. Each prints one line per check
and exits with 1 if any check fails, which fails the make target. The logs go
to ``build/model/``. The run takes about 16 s on one core.

============================================================  =========================================
check                                                         result of the last run
============================================================  =========================================
brute-force 4-cycle search, default table, 24-unit frame      0 check pairs share two variables
model's 4-cycle search agrees with the brute force            yes
check node against a scalar version of its definition         6,000 inputs, OFFSET 0 to 7, equal
entry quantization, every LLR and LLR_SCALE                   equal
encoder, three tables                                         systematic, LAST_UNSAT 0
noiseless frame                                               decodes to its codeword
window processor against a row-by-row iteration, 8 stages     equal
5 frames in one stream against one at a time                  equal, with and without pauses
4 dB, 40 frames of 64 units                                   raw BER 5.69 %, 0 payload errors
replay of every committed case from its own files             equal
committed cases against a fresh generation                    equal
============================================================  =========================================

The independence test mixes two configurations, frame lengths of 20 and 7 and
a cut frame, and its frames keep residual errors, so equal results are not
trivial. The replay reads ``cfg.hex``, ``meta.hex`` and ``llr.hex`` (or
``hin.hex`` and ``sof.hex``) back and compares the model's result with
``pay.hex`` and ``unsat.hex`` (or ``hout.hex``). It checks the file formats
from the reader's side.

Every check fails the run when it cannot complete. A missing or unparsable
file stops the test with an exception, and a missing case folder, a missing
file or an extra file fails ``--check``. ``test_model.py --table CFG`` runs the
4-cycle search on the first table of a ``cfg.hex`` instead of the default,
and ``--cases DIR`` replays another case folder.

The test does not cover ``LANES`` = 8, the cycle schedule of the processor or
the register file. Those belong to the RTL benches.
