Tenino-LDPC verification
========================

The top-level testbench ``ldpc_tb`` (``tb/ldpc_tb.sv``) drives ``ldpc_decoder``
from the reference model's case files in ``tests/cases`` and checks every
payload word, every frame counter and every APB response against the
Tenino-LDPC specification and the Tenino-LDPC interface specification. We wrote
it from those two documents alone. It runs under Verilator (``--binary
--timing``) once per ``+test`` argument, and the sign-off tool runs it the same
way. A short Icarus bench in ``tests/fourstate`` adds a four-state check of
the control outputs in and after reset.

Testbench
---------

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``clk`` runs at the ``+period_ns`` period (0.889 ns in every run) and ``pclk``
at 10 ns. The first ``pclk`` edge is at 3.3 ns, so the two clocks drift
against each other. Both resets are low at time 0 and are released after
100 ns.

The bench drives all inputs at falling clock edges so that they cannot race
the design's rising edges, which matters for the zero-delay gate-level runs.
``pay_*`` is sampled at the falling edge of ``clk``. The APB outputs are
sampled 1 ns before the rising edge of ``pclk``, because ``apb_prdata`` and
``apb_pslverr`` may follow the address combinationally. APB transfers run
back to back, a setup and an access phase in 20 ns, under a lock that the
test sequence and the counter checker both take.

Case files
~~~~~~~~~~

Each array entry carries a flag bit above the data that ``$readmemh`` clears.
A missing file, a short file or a file with extra lines therefore stops the
run with ``BENCH FAIL``. The bench also checks that each frame's length is at
least 3 and equals the ``FRAME_LEN`` of its configuration, and that the beat,
word and frame counts agree with ``meta.hex``. A frame of ``L`` units has
``(L - 2) * 32`` words in ``pay.hex``, because its last two units are
termination units.

Monitors
~~~~~~~~

These run in every test:

- Payload. Every word is compared with ``pay.hex`` in frame order, and a
  frame ends after ``L - 2`` units of words. ``pay_sof`` must be 1 exactly
  with word 0 of unit 0. Within a unit the words must be exactly 2 cycles
  apart. ``pay_valid`` must never be high in two consecutive cycles, and
  ``pay_data`` and ``pay_sof`` must be 0 while it is low. ``pay_valid`` must
  be 0 from the 16th cycle of a core reset on. No ``pay_*`` bit may be
  unknown once the core has been in reset for 32 cycles. A word with no
  frame due is an error, and so is a word without ``pay_sof`` where a
  frame should start; the first three are printed and the run ends with
  their count. A run that does not know a frame's length beforehand
  (``commit_presetn``) only records the words, their count and their
  ``pay_sof`` bits meanwhile, and judges them itself.
- APB. In every access phase ``apb_pready`` must be 1 once the ``pclk``
  logic is out of reset (no wait states) and 0 while it is in reset. The
  ``pclk`` logic counts as in reset from ``presetn`` low up to the second
  rising edge of ``pclk`` after ``presetn`` rises. A wait is reported once
  for each transfer. ``apb_prdata`` must be 0
  outside the access phase of a read. ``apb_pready``, ``apb_pslverr`` and the
  read data must be known.
- Frame counters. From the last payload word of each frame on, the bench
  reads ``FRAMES`` (frames completed since the last core reset) until it
  counts the frame, and then reads ``LAST_UNSAT`` (from ``unsat.hex``).
  Meanwhile only the previous count is accepted, and the frame must be
  counted within 10 us of its last payload word. A run that reads the
  counters back to back itself holds the checker off the bus until it is
  done.

A watchdog ends a run after 150 us of simulated time in one test, and
every wait on a status bit or on frames has its own time-out. Each error
prints a line starting with ``BENCH FAIL``, and a run ends with ``BENCH
PASS`` only when no error was counted. Every bench variable has an initial
value, so the random starts of the gate-level runs only change the design's
state.

Runs
----

``+test`` takes one test or several separated by commas, which then run
one after the other in one simulation. The sign-off tool takes at most
twelve runs, so ``design.json`` runs ``reset_payload`` after ``reset`` in
its fifth run (``+test=reset,reset_payload``), and ``commit_presetn``,
``status_presetn``, ``ready_enable``, ``presetn_busy`` and
``presetn_core_reset`` together as its twelfth,
``+test=commit_presetn,status_presetn,ready_enable,presetn_busy,presetn_core_reset``,
while ``make bench-rtl`` runs them one by one.

The runs are listed in the order of the plusargs. Each one resets both
domains, waits for the automatic commit, programs the registers that differ
from the case's configuration, commits, sets ``ENABLE`` and waits for
``READY`` before the first beat. Frames follow each other with the
specification's minimum pause of 192 idle cycles unless the run says
otherwise. The last column names the findings of the design review record
that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 44 26 18

   * - run
     - stimulus and checks
     - interface rules
     - review findings
   * - ``workload``
     - Three frames of 40 units (38 payload units) at full rate. Measures
       the payload rate from the first word of payload unit 4 to the first
       word of payload unit 36 of frame 0, and prints ``FIGURE lanes 16``
       and ``FIGURE payload_bits_per_cycle``. Its activity is used for
       power.
     - LLR stream, payload stream, enable and ready
     - R3, R4, S3
   * - ``shifts``
     - Shift table with 37, 1, 15, 511 and multiples of 16 written through
       APB, two frames of 12 units.
     - registers, commit
     - R1
   * - ``adversarial``
     - Shift table with (A, 0) at 0 against (A, 2) at 0 in phases 0 to 3
       and 37 in phases 4 to 7, and (B, 2) at 245 against (B, 0) at 0 and
       245, written through APB. Two frames of 16 units.
     - registers, commit
     - R2, S4
   * - ``commit``
     - Configuration 1 is written during frame 0 and committed at its unit
       32. ``BUSY`` must read 1 right after the write and clear before frame
       0's last beat. Frame 0 must decode under configuration 0 and frames 1
       and 2 (24 units, ``OFFSET`` 2, ``LLR_SCALE`` 5) under configuration 1.
       A second commit at unit 2 of frame 1 must hold ``BUSY``. Meanwhile
       writes to ``OFFSET``, ``LLR_SCALE``, ``FRAME_LEN``, ``SHIFT[7]`` and
       ``COMMIT`` must end with ``apb_pslverr`` and change nothing, and a
       ``CTRL`` write must be accepted.
     - commit, conflicts
     - R5, S1
   * - ``reset``
     - ``rst_n`` alone is pulsed at unit 8 of frame 1, with the stream
       running through the reset. During the reset ``CORE_RESET`` must read
       1, ``CTRL`` 0, and ``FRAMES``, ``LAST_UNSAT`` and ``DROPPED`` 0, and
       writes to ``CTRL``, ``COMMIT``, ``FRAME_LEN``, ``LLR_SCALE``,
       ``OFFSET`` and ``SHIFT`` must end with ``apb_pslverr`` and change
       nothing. A beat and an APB read of ``STATUS`` are sent in the first
       cycle after ``rst_n`` rises, and the read must complete with no wait
       state. The rest of frame 1 follows 16 cycles later and must be counted
       in ``DROPPED``. ``BUSY`` must be seen for the automatic commit and
       must clear. ``ENABLE`` must read 0. Frames 0 and 2 are compared, and
       frame 1 must produce no payload.
     - resets (``rst_n`` alone), conflicts
     - R6, R7, S2
   * - ``reset_payload``
     - Frames 0 and 1 of the ``reset`` case are streamed, and ``rst_n``
       alone falls after the eighth payload word, at the falling edge of
       ``clk`` where ``pay_valid`` is 1, and in a second pass one cycle
       later, so that the core's reset reaches the payload register in both
       phases of the word rhythm. ``pay_valid`` must be 0 in the 16th to
       47th cycles of each reset. The words before the reset are recorded
       only. After the automatic commit and ``ENABLE``, frame 2 is streamed
       and compared.
     - payload stream, resets (``rst_n`` alone)
     - none
   * - ``presetn``
     - ``presetn`` alone is pulsed after 32 beats of unit 6 of frame 0, with
       a read of ``CTRL`` waiting through the reset. ``apb_pready`` must stay
       0 until the second rising edge of ``pclk`` after ``presetn`` rises
       and be 1 in the next access phase. Every register must then read its
       reset value, ``BUSY`` must read 1 (the automatic commit waits for the
       frame start of frame 0) and ``READY`` 0. Frame 0 is completed with
       erasure units and must match the case. Frame 1 (64 units, the reset
       defaults) is then streamed and compared.
     - resets (``presetn`` alone), enable and ready, conflicts
     - R6, S5
   * - ``disable``
     - As ``presetn``, but the cut is a write of 0 to ``CTRL``. ``READY``
       must read 0, and 7 beats sent afterwards must be counted in
       ``DROPPED``.
     - enable and ready
     - none
   * - ``gaps``
     - Random ``llr_valid`` gaps (70% none, 27% 1 to 6 cycles, 3% 40 to
       130 cycles) with random data on ``llr_data`` while it is low. Frame 1
       starts at least 529 cycles after frame 0, so that it arrives during
       the flush units. A gap of 400 cycles is inside unit 3 of frame 1, and frame 2
       follows frame 1 after exactly 192 idle cycles. The stream then stops,
       and the flush must bring frame 2 out.
     - LLR stream, frames and termination
     - R8, S3
   * - ``noisy``
     - One frame of 16 units with errors left. The case must expect a
       ``LAST_UNSAT`` above 0, and the design must match it.
     - payload, ``LAST_UNSAT``
     - R14
   * - ``settings``
     - Two frames of 16 units at 2.0 dB under the inverted configuration,
       written through APB: every shift ``s`` of the reset table becomes
       ``511 - s``, so every shift bit is the opposite of its reset value,
       and ``OFFSET`` is 0. The case must expect a ``LAST_UNSAT`` above 0,
       so the payload depends on the settings.
     - registers, commit, payload
     - none
   * - ``apb``
     - Reset value of every register. ``apb_pslverr`` for reads and writes
       of 14 unmapped and 8 unaligned addresses, for writes to the five
       read-only registers, and for ``FRAME_LEN`` written with 0, 1, 2,
       0x1000 and 0x1002, after which every register must still hold its
       reset value. Both values of every bit of every read-write field, with
       ones written to the unused bits. ``COMMIT`` reads 0. Five beats while
       not ready must be counted in ``DROPPED``. With ``FRAME_LEN`` at 3, a
       commit made after the first unit of a frame must hold ``BUSY`` and
       refuse writes to ``COMMIT``, ``FRAME_LEN``, ``LLR_SCALE``, ``OFFSET``
       and ``SHIFT``, while a ``CTRL`` write of 0 must be accepted and cut
       the frame. An overrun is made by one beat that arrives while unit 0
       of a 3-unit frame waits behind the inserted units of the frame before
       it. The frame resumes 192 cycles later. ``OVERRUNS`` must then read 1
       and ``OVERRUN`` must stay set until a core reset. During a core reset
       alone, configuration and ``CTRL`` writes must fail. Last, both resets
       together with a read waiting through them, after which every register
       must read its reset value.
     - APB, registers, commit, resets, conflicts
     - R6, S3
   * - ``commit_presetn``
     - With ``ENABLE`` 1 and ``READY`` 1, ``FRAME_LEN`` 3 is written and
       committed. Counting the ``clk`` cycle of the ``pclk`` edge that ends
       the ``COMMIT`` write as cycle 0, a frame starts at cycle 5 with a
       beat every cycle, and ``presetn`` falls at cycle 3, 6, 20, 35, 50,
       56, 66 and last 11 (the broadcast runs in about cycles 3 to 54). It
       is held 3 ``pclk`` cycles, and the stream stops when it falls. Each
       point starts from both resets. The cut frame has no unit in full, so
       it is all erasure units. It must give one ``pay_sof``, with its first
       word, and 32 words, since its first beat comes after the broadcast
       has started and it is framed with the new length 3 at the entry and
       the exit. The words must be the model's payload, and ``FRAMES`` and
       ``LAST_UNSAT`` must count the frame. Cut at cycle 3, before any beat, nothing may come out. After the
       last point two frames of 64 units follow, once the prep and flush
       units have passed the chain; they are compared, no other word may
       come out, and ``FRAMES`` must end at 3.
     - commit, resets (``presetn`` alone), enable and ready, payload stream
     - none
   * - ``status_presetn``
     - Frames of the ``noisy`` case alternate, so that ``FRAMES`` and
       ``LAST_UNSAT`` change with each. Twice ``pclk`` stops for 2 us while
       a frame is completed, once in the setup phase of a read and once
       with the bus idle, and ``FRAMES`` is read back to back from the
       restart. The run prints the ``pclk`` edge after the restart (edge 1
       restarts it) from which every read gave the new count, and fails
       above 8. It is not a sign-off figure, since it moves by a cycle with
       the phase of the runs before it (6 alone, 7 in the sign-off's
       combined run). Then ``presetn`` is held
       low for 765 ns, from 2.6 ns after a ``pclk`` edge, four times with
       the entry idle and ``READY`` 1 and four times while a frame is
       completed at the exit, with 5 beats dropped in each. A read waits
       through the reset, and one register is read back to back for 1 us
       from the first access after the release: ``STATUS`` in the first
       four, which must show ``READY``, ``OVERRUN`` and ``CORE_RESET`` 0 in
       every read, then ``FRAMES``, ``LAST_UNSAT``, ``DROPPED`` and
       ``OVERRUNS``, which must read their new value, or 0 in reads
       sampled up to 200 ns after ``presetn`` rose.
     - registers (status copies), resets (``presetn`` alone)
     - none
   * - ``ready_enable``
     - Frames of the ``gaps`` case. ``ENABLE`` is cleared once with
       ``READY`` 1, and ``STATUS`` is read back to back for 400 ns, with
       ``READY`` 0 in every read. Then, three times with ``READY`` 1 and
       ``ENABLE`` set for 300 cycles or more, 0 and 1 are written to
       ``CTRL`` back to back, and ``STATUS`` is read back to back until
       ``READY`` reads 1. That read must be sampled 192 cycles or more after
       the second write, and a frame starts at once. ``DROPPED`` must not
       change, and the frame is compared.
     - enable and ready, registers (status copies)
     - none
   * - ``presetn_busy``
     - Every configuration register is written with a value unlike its
       reset value, and ``COMMIT`` is written about 270 beats into a frame
       of 64 units, so the commit waits for the frame's start in the chain
       (``STATUS`` must read ``BUSY`` and ``READY``). ``presetn`` then falls
       1.7 ns after a ``pclk`` edge and is low for 36.1 ns, with a
       ``STATUS`` read started while it is low. The read must complete at
       the third rising edge of ``pclk`` after ``presetn`` rises (the first
       access phase after the release) and read ``BUSY`` alone. Twice: first
       the source goes on sending beats back to back, which are dropped and
       hold the pending broadcast back, while every configuration register
       must read its reset value, a ``FRAME_LEN`` and a ``COMMIT`` write
       must end with ``apb_pslverr`` and ``BUSY`` must still read 1; then
       the source stops just before ``presetn`` falls, and ``BUSY`` must
       read 0 within 2 us of ``presetn`` falling. Each cut frame must give
       62 units of payload (32 words each, one ``pay_sof``) and be counted,
       and ``DROPPED`` must grow by at least the beats sent after
       ``presetn`` rose and at most those sent after it fell. Last, a frame
       of 64 units under the reset values is compared.
     - resets (``presetn`` alone), commit, conflicts
     - none
   * - ``presetn_core_reset``
     - Six times, with ``ENABLE`` 1 and no commit pending after one
       automatic commit since the core reset, ``presetn`` is low for 32.6 ns
       and rises 5.7 ns before a ``pclk`` edge, with a ``STATUS`` read
       started while it is low. ``rst_n`` falls 0.3, 1.5, 2.8, 4.2, 5.5 or
       9.0 ns after ``presetn`` rises, before or just after that edge, and
       is low for 18, 40 or 70 ns. The read must complete at the third
       rising edge of ``pclk`` after ``presetn`` rises and read
       ``CORE_RESET`` alone. The automatic commit must end, and
       ``FRAME_LEN`` and ``CTRL`` read their reset values. A frame of 64
       units is then compared.
     - resets (both together), conflicts
     - none

Checks in every run
~~~~~~~~~~~~~~~~~~~

Besides the monitors, every run that streams frames ends with ``STATUS``
showing no ``OVERRUN``, ``BUSY`` or ``CORE_RESET``, ``OVERRUNS`` at 0 and
``DROPPED`` at the count of beats that the run sent while the core was not
ready. Every run streams the LLR beats in the stream's order, with A word
``k`` in beat ``2k`` and B word ``k`` in beat ``2k + 1``.

Decisions on the specification
------------------------------

The specifications leave a few points open. The bench settles them as a user
of the block would expect:

- A ``FRAME_LEN`` write is judged by its field ``[11:0]`` alone, so 0x1000
  and 0x1002 count as writes of 0 and 2 and must end with ``apb_pslverr``.
- ``BUSY`` during a core reset is not specified. The bench accepts 0 or 1.
  An early version of the RTL read 1, and the present one reads 0.
- A frame is completed at the exit only once its termination units have
  passed, which is at least about a unit time after its last payload word
  and later when the stream pauses inside them. The bench therefore polls
  ``FRAMES`` from that word on, and allows 10 us. ``LAST_UNSAT`` is read
  right after ``FRAMES`` shows the frame, since a copy holds both.
- A commit made at unit 32 of a 40-unit frame must end before the frame's
  last beat. No frame start is in the chain then, and no frame can start at
  the entry for another 8 units.
- "The first cycle after the reset ends" is the first ``clk`` cycle after
  ``rst_n`` rises for the LLR beat, and the first ``pclk`` cycle for the
  setup phase of the APB transfer. That beat may be ignored or counted, so
  ``DROPPED`` may be one above the count of later beats.
- A frame that starts during a commit's broadcast and is cut by
  ``presetn`` may be framed with the committed length or with the one
  before, since the specification says which frames use the new values
  only for a broadcast that ends. The bench accepts either length, as long
  as entry and exit agree, and prints which it saw.
- Right after ``presetn`` the copies may read their reset value 0 for
  200 ns, as old as the release. Later reads must show the values of the
  core, which stay put during those reads.
- After ``pclk`` restarts, the copies may be as old as the stop for a few
  cycles. The bench measures how many and bounds them at 8.
- ``READY`` set again after ``ENABLE`` is cleared and set cannot read 1 in
  a read sampled less than 192 cycles after the write that sets it, since
  the entry's prep takes that long.
- The overrun case assumes that the entry starts to send a complete unit
  within 20 cycles and sends the three inserted units in 192 cycles, so the
  waiting unit has gone when the frame resumes 192 cycles after the overrun
  beat. The payload and ``LAST_UNSAT`` of the two frames around the overrun
  are not compared, because the interface specification says they are not
  decoded correctly. ``FRAMES`` must still count both.

Four-state run
--------------

``make fourstate`` builds ``tests/fourstate/fourstate_tb.sv`` with Icarus
Verilog 13 (``-g2012``) and the behavioural SRAM model. All inputs are driven
from time 0 and both resets are held for 100 ns. The bench then writes
``FRAME_LEN``, commits, sets ``ENABLE``, sends 160 cycles of random beats and
makes a few reads, 840 ns in all. It writes a length of 2, which the register
now refuses, so the run keeps the length of 64. That changes nothing that the
run checks, because no frame reaches the exit in 840 ns. It fails if
``pay_valid``, ``pay_sof``, ``pay_data``, ``apb_pready`` or ``apb_pslverr`` is
X or Z at any sample from the fourth ``pclk`` edge after reset, or
``apb_prdata`` is in the access phase of a read. It also fails unless
``pay_valid``, ``pay_sof`` and ``pay_data`` read 0 at every falling edge of
``clk`` from the 16th cycle of the reset to its release, and if an
assertion message appears after the reset release.

Icarus 13 cannot elaborate the processor RTL, so the target takes the
processor from a Yosys (``read_slang``) conversion of the processor's RTL
into plain Verilog. The SRAM is kept as a black box. The top-level RTL is
compiled as written, with the package moved ahead of its users.
``FOURSTATE_PROCESSOR=rtl`` compiles the processor RTL directly. The
converted processor keeps every flip-flop's reset and the latch of every
clock gate. It is more pessimistic about X than the RTL, because its muxes
propagate an unknown select while an ``if`` takes the else branch.

The processor's own assertions see unknown state until their registered
reset arrives. In this run they print messages in the first six ``clk``
cycles of reset only, and those are not judged.

To show that the check fails, we removed the reset of ``out_active`` (which
drives ``pay_valid``) in a copy of ``ldpc_payload.sv`` under ``build/tb``.
We then ran ``make fourstate FOURSTATE_TOP="..."`` with that copy in place of
the original. The run reported ``FOURSTATE FAIL ... pay_valid unknown`` from
144 ns on, and make exited with an error. The check in reset was shown to
fail the same way, on a copy of the sources with the reset of ``pay_valid``
itself removed (``ldpc_payload.sv`` line 96): ``pay_valid`` read X at 97
samples in reset, the first at 20.5 ns, and make exited with an error.

Results
-------

These results are from run bench_rtl_tests, ``make bench-rtl`` on the
present RTL and case files, which builds the bench with Verilator 5.046
(``-j 4``) and runs every test at 0.889 ns. Every run passes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 14 12

   * - run
     - result
     - simulated (us)
     - wall (s)
     - words compared
     - frames
   * - ``workload``
     - pass
     - 9.9
     - 0.66
     - 3648
     - 3
   * - ``shifts``
     - pass
     - 5.2
     - 0.28
     - 640
     - 2
   * - ``adversarial``
     - pass
     - 5.4
     - 0.29
     - 896
     - 2
   * - ``commit``
     - pass
     - 8.1
     - 0.49
     - 2624
     - 3
   * - ``reset``
     - pass
     - 9.0
     - 0.52
     - 896
     - 2 of 3
   * - ``presetn``
     - pass
     - 9.2
     - 0.58
     - 2432
     - 2
   * - ``disable``
     - pass
     - 6.6
     - 0.36
     - 896
     - 2
   * - ``gaps``
     - pass
     - 9.7
     - 0.47
     - 576
     - 3
   * - ``noisy``
     - pass
     - 5.6
     - 0.33
     - 1408
     - 2
   * - ``settings``
     - pass
     - 5.7
     - 0.33
     - 896
     - 2
   * - ``apb``
     - pass
     - 17.2
     - 0.82
     - 32
     - 3

The eleven runs take 5.1 s together on this machine. The runs
``commit_presetn``, ``status_presetn``, ``ready_enable``, ``presetn_busy``
and ``presetn_core_reset`` came later, each for a fault of the top RTL, and
each fails on the RTL before its repair (run records rtl_repair and
pready_repair). ``reset_payload`` came later still, for a lost reset of
``pay_valid`` that no run showed (section Mutants). On the present RTL all
seventeen runs pass, in 21.1 s together on a machine busy with a layout
run (``reset_payload`` 0.77 s). In run
pready_repair the sign-off tool's bench check passes all 16 of its items
and confirms both clock periods. It reads these figures
from the ``workload`` run:

======================================  =====
figure                                  value
======================================  =====
``bench_lanes``                         16
``bench_payload_bits_per_cycle``        8.0
======================================  =====

The rate is 16,384 payload bits over the 2,048 cycles between the first
words of payload units 4 and 36 of frame 0, which is one unit every 64
cycles.

The ``gaps`` run also passes with seeds 2, 3, 7, 12345 and 99999. The
sign-off coverage check reaches 100% of the lines (942 of 942) and 99.5% of
the branches (367 of 369). The two branches left are the ``else`` arms at
``ldpc_proc_config.sv`` line 56 and ``ldpc_processor.sv`` line 405.

The four-state run passes: no control output is unknown from the fourth
``pclk`` edge after reset to the end at 840 ns.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the benches against each one. The top's check
(``signoff/ldpc_decoder.toml``) draws from every module of
``ldpc_decoder`` and puts a processor mutant into one copy. The processor's
check (``signoff/ldpc_processor.toml``) draws from the processor's modules
alone and puts each mutant into all eight copies. Besides ``ldpc_tb`` it runs
two settings of the processor unit test as an extra bench:

- ``proc_tb +case=proc_zeros +order=chain +gaps=none +seed=1``
- ``proc_tb +case=proc_first +order=entry +gaps=none +seed=1 +abort=47``

An extra bench counts in the check but not at a release, where ``ldpc_tb``
alone must meet the bars.

Survivors and their tests
~~~~~~~~~~~~~~~~~~~~~~~~~

The last whole sign-off runs left six survivors. Five were in the
processor's run (signoff_proc_revised, 27 of 30 and 18 of 20 caught) and one
in the top's runs of the third pass (signoff_top_third and its repetition,
29 of 30 and 20 of 20). A seventh, a compare stuck at 0 in one check lane of
``u_proc5``, had survived a top-level run on the RTL before the termination
units. That run used a copy with the configuration package imported in the
module headers of ``ldpc_apb`` and ``ldpc_cdc``, and caught 28 of 30 and
20 of 20.

We then ran the mutant check of each level on the present RTL with the new
tests, ``signoff run ... --only lock,design,bench,mutants -j 4``, with the
output folders ``mut_proc`` and ``mut_top`` as the run names. The numbers in
the first column are those of the draw, which the new tests did not move.

.. list-table::
   :header-rows: 1
   :widths: 22 32 28 18

   * - mutant
     - why no run caught it
     - answer
     - run and result
   * - ``ldpc_proc_config.sv`` line 67, processor 5: bit 0 of the staged
       ``OFFSET`` inverted on its hold path
     - The bit toggles at every staged write of a shift. A whole broadcast
       writes 48 shifts and then ``OFFSET``, so the toggles cancel and
       address 48 loads the right value before any working copy loads.
     - ``proc_tb +abort=47`` sends the case's own words 0 to 46 once more
       after the first broadcast, as an APB reset during a commit leaves a
       cut broadcast at the processors. The output must not change. The
       top's bench cannot cut a broadcast at a chosen word.
     - mut_proc: caught by ``proc_first`` with ``abort=47``
   * - ``ldpc_proc_control.sv`` line 431, processor 17: ``var_stage_valid``
       stuck at 1
     - The processor then hands on the three units of its first periods
       after a reset, whose slots it never received. In the top they go
       out ahead of the closing unit, and nothing downstream uses units
       before a frame, so no port of ``ldpc_decoder`` shows them.
     - ``proc_tb`` expects input unit 0 as the first output unit, in every
       setting.
     - mut_proc: caught by ``proc_zeros``
   * - ``ldpc_proc_config.sv`` line 74, processor 20: bit 8 of the working
       ``s[0][2][2]`` (``SHIFT[18]``) stuck at 0
     - No case sets that bit. The entry is 75 in the reset table, 15 in the
       shift test table, 0 in the adversarial table and 60 in configuration
       1 of ``commit``.
     - ``ldpc_tb +test=settings``, where ``SHIFT[18]`` is 436.
     - mut_proc: caught by ``settings``
   * - ``ldpc_proc_control.sv`` line 406, processor 92: ``next_update``
       inverted as the load condition of ``update_ignore_r1``
     - The flag then loads between update cycles and holds through them.
       Only the two tail words of a pass change, when the next pass starts
       at cycle 64, and only in the unit two ahead of a frame with active
       rows before it. In the top such a change reaches a frame's payload
       only for particular message signs, which no case has.
     - ``proc_tb`` with ``proc_zeros`` (more than two zero units ahead of
       each frame) compares every handed-on group.
     - mut_proc: caught by ``proc_zeros``
   * - ``ldpc_proc_config.sv`` line 56, processor 98: ``staged_write``
       inverted as the condition of the staged ``OFFSET`` load
     - The staged ``OFFSET`` then keeps its reset value 1. Only ``commit``
       decodes with another value (2), at 5 dB, where the payload does not
       depend on it.
     - ``ldpc_tb +test=settings`` decodes at 2.0 dB with ``OFFSET`` 0.
     - mut_proc: caught by ``settings``
   * - ``ldpc_unsat.sv`` line 143, top 31: bit 0 of the write data of word
       1 of row slot 1 inverted
     - Every whole unit writes that word four times, so the inversion
       cancels before the row is counted.
     - No test. The argument below shows that no input at the ports of
       ``ldpc_decoder`` that the interface specification allows reveals
       it, including a core reset at any point of a unit.
     - mut_top: survived, as argued. The mutated model passes all eleven
       runs with this mutant on.
   * - ``ldpc_check_lane.sv`` line 35, top 30: compare
       ``magnitude[k] <= t`` stuck at 0 in lane 12 of ``u_proc5``
     - Only a lane in which one edge alone holds a magnitude at or below
       the compare's threshold reaches it.
     - No new test. ``noisy``, moved from 2.5 dB to 1.5 dB after that
       run, reaches it.
     - signoff_top_third: caught by ``noisy``; mut_top: caught by
       ``settings``
   * - ``ldpc_payload.sv`` line 96: the reset of ``pay_valid`` removed
       (not a mutant of the draw)
     - ``pay_valid`` then keeps its last value through a core reset. The
       monitor requires 0 from the 16th cycle of reset, but no run reset
       the core while payload words were leaving, so the value kept was
       always 0. Verilator starts it at 0, so the power-up reset showed
       nothing either.
     - ``reset_payload`` resets the core in both phases of the word rhythm
       while words leave. The four-state run requires ``pay_*`` to read 0
       in the power-up reset.
     - Sources copied with the line removed: ``reset_payload`` fails
       (``pay_valid is high during core reset``) and the other sixteen runs
       pass; the four-state run fails. Both pass on the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 18 26

   * - run
     - level
     - all modules
     - control logic
     - survivors
   * - signoff_proc_revised
     - processor
     - 27 of 30
     - 18 of 20
     - 5, 17, 20, 92, 98
   * - mut_proc
     - processor
     - 30 of 30 (28 by ``ldpc_tb`` alone)
     - 20 of 20 (19 by ``ldpc_tb`` alone)
     - none
   * - signoff_top_third
     - top
     - 29 of 30
     - 20 of 20
     - 31
   * - mut_top
     - top
     - 29 of 30
     - 20 of 20
     - 31
   * - mut_top_2
     - top
     - 30 of 30
     - 20 of 20
     - none

In mut_top three mutants were proved equivalent and replaced, as in the
earlier top runs. A check stops at the first run that fails and tries the
runs in its own order, so the run named for a caught mutant need not be the
only one that catches it. In mut_top, mutant 30 was caught by ``settings``
first. The mutant part of mut_proc took 102 s and that of mut_top 608 s,
with four jobs while other jobs ran on the machine. Run mut_top_2 is the
top's check on the present RTL with the bench run ``reset_payload``
(``signoff run signoff/ldpc_decoder.toml --only lock,design,bench,mutants
-j 3``): bench 16 of 16, and its draw, in which three mutants were proved
equivalent and replaced, was caught whole, in 961 s for the mutant part
beside a layout run. Its draw does not hold the line-96 mutant of
``ldpc_payload.sv``, which was tried by hand (table above). The top's
sign-off run of run eco_verdict passed its mutant check too.

Syndrome word argument
~~~~~~~~~~~~~~~~~~~~~~

``ldpc_unsat`` counts a row only after the last group of the unit that
completes it, so the stored word is wrong at a count only after an odd
number of writes since it was last cleared. Every whole unit writes each
word of each slot exactly four times:

- A unit reaches the exit as 64 groups, each word of each type once
  (Tenino-LDPC interface specification, section Handoff). The exit's unit
  state changes only at a unit's first group, so a unit counts as a frame
  unit in all of its groups or in none.
- A group of word ``w`` writes words ``q`` and ``q + 1`` (mod 32) of a slot
  whose row has the shift ``s``, where ``q`` is the upper five bits of
  ``(16w - s) mod 512``. The shift
  stays fixed within a unit, because the working copy loads only at a
  frame's first group. ``q`` therefore takes each of the 32 values once per
  type, and each word is written twice per type.
- A count retires the slot, and its words are cleared at their next write,
  which belongs to a later unit. A reset clears every word at its next write
  too.

The toggles between a clear and a count are therefore a multiple of four,
and the counted word is right. The clearing write toggles the bit too, so
it counts among them. The same holds for every bit of every word.

The argument rests on whole units at the exit, that is, on the exit's group
count (modulo 64 from its reset) being 0 at the first group of every unit.
Every unit has 64 groups, so only a core reset could misplace the count,
and the reset timing keeps it aligned:

- ``u_core_reset_sync`` releases ``core_rst_n`` through two flip-flops, so
  however short the ``rst_n`` pulse, ``core_rst_n`` is low at two or more
  consecutive rising edges of ``clk``. Call the first of them ``a`` and the
  last ``b``, with ``b`` at least ``a + 1``.
- ``ldpc_exit`` registers the reset once. Its registers therefore reset at
  edges ``a + 1`` to ``b + 1``, and it first loads ``x0_valid`` from
  ``hout_ctrl`` at edge ``b + 2``.
- ``u_proc7`` takes the reset through ``u_rst_station0`` and its own pin
  register, so its ``hout_ctrl`` register is cleared at edges ``a + 2`` to
  ``b + 2``. The last group that it sent before its reset left at edge
  ``a + 1`` and reached the exit at edge ``a + 2``, while the exit was in
  reset. What the exit loads at edge ``b + 2`` left at edge ``b + 1``,
  which is a cleared value.
- After its reset a processor hands on only units that it received since
  the reset (Processor design notes, section Output staging and handoff
  timing), and the entry sends only whole units. The exit's first group
  after a reset is therefore the first group of a whole unit.

An APB reset and a cleared ``ENABLE`` reset nothing in the processors or the
exit, and a frame cut by either is completed with whole erasure units
(Tenino-LDPC interface specification, section Enable and ready). In the
RTL, ``scan_en`` at 1 opens the clock gate of every syndrome word, which
would then be written in every cycle, and the inversion could reach the
count. The interface specification holds ``scan_en`` at 0 in functional use
and gives no result to compare with, so no test uses it.

We checked the argument on two copies of ``ldpc_tb`` outside the
repository. The first counted the writes to every syndrome word between its
clear and its count, and checked that every unit at the exit holds each
word of each type once. It found no fault in the eleven runs. Nor did it in
three runs (seeds 1, 2 and 3) of 128 core resets each, two at each of the
64 group positions of a unit at the exit, with pulses of 0.05 ns and of 0.1
to 3 ns. Each of these runs ends with two frames compared with the model.

The second copy reads only the ports and was built with the sign-off's
mutated model. It streams a whole frame 1 of the ``reset`` case and reads
``LAST_UNSAT``, then cuts frame 0 with a core reset 0 to 127 cycles after
one of its payload words, 128 times in all. ``LAST_UNSAT`` read 1 every
time, as the model gives, with mutant 31 on and with no mutant, and with
seeds 1 and 2.

A repeat of the top's check after this (``signoff run
signoff/ldpc_decoder.toml --only mutants -j 4``) drew the same mutants and
again caught 29 of 30 and 20 of 20 in 644 s, with 31 the survivor. The
bench check of the same tree passed its 15 items.

Hand check of the new tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new test was built from the specifications and then run on a copy of
the RTL outside the repository with one mutant applied by hand. Every run
below failed on its mutant and passes on the unchanged RTL
(``make -f tests/proc/proc.mk proc-test``, ``make bench-rtl``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - edit in the copy
     - run
     - first message
   * - ``staged_offset[0]`` inverted at every staged write other than
       address 48
     - ``proc_tb``, ``proc_first``, ``proc_mid`` and ``proc_zeros`` with
       ``+abort`` 47, 23 and 9
     - ``proc_first``: ``unit 1 type 0 word 20: got ..., expected ...``
   * - ``var_stage_valid`` loaded with 1
     - every ``proc_tb`` setting
     - ``proc_zeros``: ``unit 0 type 0 word 28: got ddd..., expected ...``
   * - ``working_shift[0][2][2][8]`` held at 0
     - ``ldpc_tb +test=settings``
     - ``frame 0 unit 0 word 0: pay_data f422, expected 7862``
   * - ``update_ignore_r1`` loaded only when ``next_update`` is 0
     - ``proc_tb`` with ``proc_zeros`` (all three settings); the other
       cases pass
     - ``unit 3 type 0 word 18: got ..., expected ...``
   * - staged ``OFFSET`` never loaded after reset
     - ``ldpc_tb +test=settings``
     - ``frame 0 unit 0 word 0: pay_data 7c62, expected 7862``

The top-level runs were made with the sign-off's random start
(``+verilator+rand+reset+1``), and the ``proc_tb`` runs with and without
it. With an even cut (``+abort=20`` in ``proc-test``) the first mutant
passes, as its toggles cancel, so only an odd cut answers it.

The checks that came with the tests were each seen failing once. A copy of
the ``settings`` case with ``LAST_UNSAT`` 0 in ``unsat.hex`` stopped the
bench with ``settings case frame 0 expects no unsatisfied check``, and
``+abort=60`` stopped ``proc_tb`` with ``+abort=60 is not a broadcast cut``.

Failures found
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - failure
     - cause
     - status
   * - ``presetn`` read ``DROPPED`` as 1629 and then lost frame 1.
     - bench
     - The bench left ``llr_valid`` high after the last beat of frame 0.
       It now drops ``llr_valid`` before the reset pulse.
   * - ``apb`` read ``STATUS`` as 3 (``BUSY`` with ``CORE_RESET``) during a
       core reset.
     - specification gap
     - The specifications do not say what ``BUSY`` reads during a core
       reset. The bench now accepts either value. The present RTL reads 1
       (``CORE_RESET`` alone).
   * - Icarus 13 cannot elaborate the processor RTL.
     - RTL portability
     - ``ldpc_proc_config.sv`` lines 51, 61 and 79 index a multi-dimensional
       packed array with loop variables on the left of a nonblocking
       assignment ("Array index expressions must be constant here").
       ``ldpc_proc_control.sv`` line 287 (``context_q[current].unit_valid``)
       stops Icarus with an internal assertion. An earlier version also
       used an unpacked array ``localparam`` and ``'{default: ...}`` on an
       unpacked array, both refused. The four-state run uses a conversion
       of the processor until the RTL parses.
   * - Yosys (``read_slang``) cannot read the RTL, so the sign-off mutant
       check does not run.
     - RTL portability
     - ``ldpc_apb.sv`` and ``ldpc_cdc.sv`` used ``SHIFTS`` in the port list
       but imported ``ldpc_config_pkg`` in the module body, after the ports.
       Verilator accepts it, slang does not. The import is now in the module
       headers, and ``read_slang`` reads the design's files.
   * - The processor's design file does not list ``ldpc_config_pkg.sv``,
       which ``ldpc_proc_config.sv`` imports.
     - design file
     - It builds only because the bench's file list names the package.
   * - Every test of the top's gate-level runs stops at time 0 on the
       processor's assertion "class (0,1) word 0 read before its handoff
       write" in ``u_proc2``, on the synthesized and the final netlist.
     - simulation start-up
     - The partitions run as RTL with their assertions inside the top's
       netlist, whose reset stations have no reset of their own. Their
       outputs and the partition's registered reset start random, so the
       shadow checks ran before a reset had arrived. The bench now holds the
       design's assertions off (``$assertoff``) for its first 32 ``clk``
       cycles, by which time the reset has passed the synchronizer and the
       stations, and turns them on again with its own checks. The RTL is
       unchanged. The gate-level check then passed every run on both
       netlists (run gatesim_bench_fix).

The bench has found no functional disagreement between the RTL and the
specifications.

Bench validation
----------------

To check that the bench catches what it claims, we planted one fault at a
time in copies of the RTL under ``build`` and ran the runs named below.
Each of them failed with the message shown, which is the first message of
the first run named.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - fault
     - runs
     - first message
   * - ``apb_pready`` tied to 1
     - ``presetn``, ``apb``
     - ``apb_pready is 1 in an access phase while the pclk logic is in
       reset``
   * - no ``apb_pslverr`` for a ``FRAME_LEN`` below 3
     - ``apb``
     - ``write of 00000000 to FRAME_LEN ended with pslverr 0``
   * - ``apb_pslverr`` for a ``FRAME_LEN`` of 0 only
     - ``apb``
     - ``write of 00000001 to FRAME_LEN ended with pslverr 0``
   * - configuration writes accepted while ``BUSY``
     - ``commit``, ``apb``
     - ``write of 00000001 to OFFSET ended with pslverr 0``
   * - ``apb_prdata`` also driven in writes
     - ``apb``
     - ``apb_prdata is 0000018a outside the access phase of a read``
   * - ``DROPPED`` never counts
     - ``disable``, ``reset``, ``apb``
     - ``DROPPED reads 00000000, expected 00000007 after 7 beats while not
       ready``
   * - ``OVERRUNS`` never counts
     - ``apb``
     - ``OVERRUNS reads 00000000, expected 00000001 after one beat behind a
       waiting unit``
   * - ``pay_sof`` at word 0 of every unit
     - ``workload``
     - ``pay_sof is 1 at word 0 of unit 1 of frame 0``
   * - ``FRAMES`` never counts
     - ``workload``
     - ``FRAMES reads 00000000, expected 00000001 after frame 0``
   * - ``FRAMES`` counts by 2
     - ``workload``
     - ``FRAMES reads 00000002, expected 00000001 after frame 0``
   * - ``LAST_UNSAT`` one too high
     - ``workload``, ``noisy``
     - ``LAST_UNSAT reads 00000001, expected 00000000 after frame 0``
   * - termination units sent with their channel values (no +7)
     - ``workload``, ``noisy``, ``presetn``
     - ``LAST_UNSAT reads 00000001, expected 00000000 after frame 0``, and
       in ``noisy`` ``frame 0 unit 7 word 13: pay_data 8e3f, expected
       8e3d``
   * - payload from the termination units
     - ``workload``, ``gaps``
     - ``pay_sof is 0 at word 0 of unit 0 of frame 1``

A short ``pay.hex``, a missing ``llr.hex`` and a missing case directory each
stop the run at time 0 with ``BENCH FAIL ... cannot be used``. So does a
``pay.hex`` with a word count of the earlier format (``L * 32`` words per
frame, ``tests/cases/workload/pay.hex has 3840 data lines, the case needs
3648``) and a frame of 2 units in ``meta.hex`` (``frame 0 has 2 units,
FRAME_LEN is at least 3``). The bench runner ``tb/run_bench.sh`` fails
``make bench-rtl`` whenever a run's last line is not ``BENCH PASS``, as it
did for the ``presetn`` failure above. Both make targets stop with an error
when ``design.json`` cannot be read.

Not covered
-----------

- Scan. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not
  checked.
- Wrap of the 16-bit counters, ``FRAME_LEN`` above 64 or at 4095, and
  ``LLR_SCALE`` 0 and 15 or ``OFFSET`` 7 with channel data. Those values are
  written and read back, but no frame is decoded with them. ``OFFSET`` 0 is
  decoded in ``settings``.
- Frames of 3 to 7 units with channel data. The shortest frames of the
  cases have 8 units, and the ``apb`` run decodes 3-unit frames of zero
  LLRs only.
- A cut inside a termination unit. The cut frames of the cases are cut in
  unit 6 of 16. The entry's unit test covers such cuts.
- More than one overrun beat, and the payload and ``LAST_UNSAT`` of the
  frames around an overrun.
- A commit that waits across several short frames in continuous traffic.
  The ``commit`` run holds one across frames 1 and 2 only.
- ``presetn`` while the core is in reset, and ``rst_n`` during a commit
  broadcast.
- The 200 ns age limit of the ``STATUS`` copies. The bench polls
  ``FRAMES`` and allows 10 us from a frame's last payload word, so a late
  copy within that time passes.
- APB transfers that break the protocol (``apb_penable`` without a setup
  phase, or signals that change during the access phase).
- ``LANES`` = 8. The bench cannot override parameters.
- The four-state run is 840 ns long and produces no payload, so
  ``pay_data`` is only checked while ``pay_valid`` is 0. Its processor is a
  conversion, not the RTL.
- The gate-level, power and processor-level runs are the sign-off tool's.
  The design's own assertions are off for the first 32 ``clk`` cycles of
  every run, so a hazard in that window would only show in the bench's own
  checks.
