Top design notes
================

The top ``ldpc_decoder`` holds everything outside the eight processors: the
LLR entry, the exit, the APB register file, the clock-domain crossings with
the commit controller, the two reset synchronizers and the column stations
that carry the configuration broadcast and the processors' reset. The
processors are chained ``hout`` to ``hin`` with no logic between them.

=========================  =======================  ===========================================
instance                   module                   content
=========================  =======================  ===========================================
``u_entry``                ``ldpc_entry``           scaling, one-unit buffer, unit sender
``u_exit``                 ``ldpc_exit``            hard decisions, frame tracking, exit copies
``u_exit.u_payload``       ``ldpc_payload``         two-unit payload buffer and output
``u_exit.u_unsat``         ``ldpc_unsat``           three open syndrome rows, popcount, totals
``u_apb``                  ``ldpc_apb``             APB registers on ``pclk``
``u_cdc``                  ``ldpc_cdc``             synchronizers, status copy, commit controller
``u_core_reset_sync``      ``ldpc_reset_sync``      ``rst_n`` into ``clk``
``u_apb_reset_sync``       ``ldpc_reset_sync``      ``presetn`` into ``pclk``
``u_cfg_station0..3``      ``ldpc_cfg_station``     broadcast register, one per column
``u_rst_station0..3``      ``ldpc_reset_station``   processor reset register, one per column
``u_proc0..7``             ``ldpc_processor``       the iteration processors
=========================  =======================  ===========================================

All core flip-flops use synchronous resets. Each unit registers the
synchronized core reset once on entry and resets from that copy. Only the
reset synchronizers have asynchronous resets. Large register groups (the
unit buffer, the payload buffer, the syndrome rows, the configuration
copies) sit behind ``ldpc_clock_gate``, which opens during reset.

Entry
-----

Pipeline
~~~~~~~~

A beat is registered at the pins, decided on in the next cycle and written
into the unit buffer one cycle later.

- Input register: ``llr_valid`` and ``llr_data``, nothing in front of them.
- Decision stage: the beat is accepted, dropped or counted as overrun (see
  below), and each lane is scaled to ``(x * LLR_SCALE + 4) >>> 3`` (7 bits).
- Write stage: saturation to -7 to +7, then the 64-bit word is written into
  buffer slot ``beat_count`` through that slot's clock gate.

The scale multiply is the longest path of the top logic, so saturation was
moved behind the write register.

Unit buffer and sender
~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 64 beats of 64 bits (16 scaled lanes). Once a unit's 64th
beat is accepted the unit is marked pending, and the sender takes it at its
next free cycle. The sender sends every unit as 64 beats back to back in
beat order (A word 0, B word 0, A word 1, ...), with ``hin_ctrl = {sof,
word, type, valid}`` and ``q0 = q1 = q2 = ch``. It is free when it is idle
or sending beat 63, so units follow each other without a gap.

The last two units of a frame (units ``FRAME_LEN - 2`` and ``FRAME_LEN - 1``)
are termination units. Their type A beats are accepted, counted and buffered
as usual, but the sender puts +7 in every lane of those beats (even
``send_count``) in place of the buffered word. The type B beats go out as
received. A flag ``term_unit`` marks the unit being filled as a termination
unit. It is set as the unit index advances, beside the last-unit flag, and
travels to the sender as ``pending_term`` and ``send_term``, so the sending
path sees one registered select and no compare with the frame length.

A single buffer is enough because the sender reads slot ``k`` no later than
the cycle in which beat ``k`` of the next unit is written: the sender starts
a pending unit at the latest in the cycle in which the first beat of the
next unit is decided, and that beat reaches the buffer one cycle later.

At each free cycle the sender picks, in this order:

#. a mandatory inserted unit: the closing unit ``X`` (ch 0) right after a
   frame's last unit, then two zero units ``Z`` (ch +7);
#. the pending frame unit (data, or an erasure unit while padding);
#. the ``X`` that starts a prep sequence (see Enable and READY);
#. a flush ``Z``, only between frames (no beat of the next frame buffered)
   and while fewer than 24 units have followed the frame's last unit;
#. nothing.

A counter ``tail`` holds the number of units sent since the last frame unit
or since the prep ``X``. It saturates at 24 and is 24 after reset, so the
entry sends nothing until it is first enabled.

With the pause rule kept, the first unit of the next frame never waits for
``X Z Z``. If the last beat of a frame is decided at cycle ``T``, the sender
sends that unit from ``T + 2`` and ``X Z Z`` from ``T + 66`` to ``T + 257``.
The next frame's unit 0 cannot be complete before ``T + 256`` and is sent
from ``T + 258``.

Enable and READY
~~~~~~~~~~~~~~~~

- While the core-side enable is low, ``READY`` is 0.
- When it is high and ``READY`` is 0, a prep sequence is armed. It starts
  once no frame unit is pending or padding and the mandatory units of the
  last frame are out, and sends ``X Z Z``. ``READY`` rises in the cycle
  after the second ``Z``'s last beat.
- Clearing the enable drops ``READY`` at the next clock and cancels a prep
  that has not finished. Its units are still sent.

The core-side enable is ``CTRL.ENABLE`` after its synchronizer, gated by the
synchronized APB reset.

Cut frames
~~~~~~~~~~

When ``READY`` is 0 while a frame is open at the input, the partial unit is
dropped and the entry pads the frame: it queues erasure units from the first
incomplete unit to unit ``FRAME_LEN - 1``, with ``sof`` on unit 0 if the cut
came inside unit 0. A complete unit that was still pending goes out first.
Erasure units that fall on the termination units get +7 on their type A
beats like any other termination unit, so a padded frame still ends in two
known-zero units. The padded frame ends like any other frame, with ``X Z Z``
and the flush.

Dropped and overrun beats
~~~~~~~~~~~~~~~~~~~~~~~~~

- A beat while ``READY`` is 0 is dropped and counted in ``DROPPED``.
- A beat while a complete unit is pending and the sender does not take it in
  the same cycle is discarded, counted in ``OVERRUNS`` and sets the sticky
  ``OVERRUN``. The frame that loses the beat is not repaired.
- During a core reset the input register is held clear, so beats are neither
  accepted nor counted.

The counters take their increments from a register, one cycle after the
decision, to keep the 16-bit increment off the decision path.

Configuration copy
~~~~~~~~~~~~~~~~~~

The entry keeps ``LLR_SCALE`` and ``FRAME_LEN - 1``. The staged copy is
loaded by the commit controller when a broadcast starts (see Commit
controller). The working copy follows the staged copy while no frame is
open, no frame is being padded and no beat waits in the input register, and
holds otherwise. It therefore equals the staged copy at a frame's first beat,
which is the specification's load point, and the first beat is scaled
straight from a register.

Exit
----

Pipeline
~~~~~~~~

=========  ============================================================================
stage      work
=========  ============================================================================
X0         ``hout_data`` and ``hout_ctrl`` of ``u_proc7`` registered; unit tracking
X1         16 hard decisions registered; payload write; shift select for the three rows
X2         per slot: offset ``16w - s`` (mod 512), 16 bits spread over 32 positions
X3         syndrome rows updated
P1 to P4   popcount of a completed row, then the frame total
=========  ============================================================================

A hard decision is ``q0 + q1 + q2 - ch < 0``, computed exactly in 7 bits, so
a sum of 0 gives 0.

Unit tracking
~~~~~~~~~~~~~

The exit counts groups modulo 64 from reset. The first group of a unit with
``sof`` starts a frame at unit 0 and loads the working copy (shift table and
``FRAME_LEN``). Each later first group advances the unit index until unit
``FRAME_LEN - 1`` has passed, and the frame then closes. Groups outside a
frame are ignored, including all groups before the first ``sof`` after
reset. The group count stays aligned because every unit has 64 groups and a
processor hands on only whole units received since its reset, which is
released after the exit's.

A registered flag ``unit_payload`` marks units 0 to ``FRAME_LEN - 3``. It is
set at the frame start and cleared when the index advances from
``FRAME_LEN - 3``, which keeps a 12-bit compare off the payload write
enables.

Payload
~~~~~~~

Type A decisions of the payload units are written by word index into one of
two 32-word banks, chosen by a bank pointer that toggles at each payload
unit. In the cycle after a unit's last group the unit is read out in index
order, one word every other cycle, with ``pay_sof`` on word 0 of unit 0. The
next unit for the same bank starts at least 64 cycles after the read-out
starts, when its last word (read 62 cycles in) is out. Output registers sit
at the pins and drive 0 while ``pay_valid`` is 0.

The two termination units are decided and counted in the syndromes like
every other frame unit, but they are not written and give no payload.
``FRAMES`` therefore counts a frame about one unit time or more after its
last payload word, since the last payload word is read out while the first
termination unit arrives.

Unsatisfied checks
~~~~~~~~~~~~~~~~~~

Three slots of 512 bits hold rows ``t``, ``t + 1`` and ``t + 2``, row ``r``
in slot ``r mod 3``. A group of unit ``t`` (type ``v``, word ``w``) is XORed
into each of the three rows with ``s = s[v][d][(t + d) mod 8]``: variable
``16w + i`` joins check ``(16w + i - s) mod 512``, so the 16 bits land in
check words ``q`` and ``q + 1`` with ``q = floor(((16w - s) mod 512) / 16)``.
The two halves are routed on an even-word and an odd-word bus, so each
check word sees one bus and is clocked only when hit.

Row ``t`` is complete after the last group of unit ``t``. In the next cycle
its slot is counted and retired. A retired slot is not cleared; instead each
of its 32 words carries a fresh flag, and a fresh word counts as 0 at its
next write. This lets unit ``t + 1`` write row ``t + 3`` into the same slot
in the very cycle the count is taken. Every word of a completed row has been
written during the row, because each edge class is a permutation, so the
count needs no masking. After a frame's last row all three slots retire,
which drops the partial rows ``L`` and ``L + 1``.

The count runs over four stages: 64 popcounts of 8 bits, 8 sums of 8, the
row count (at most 512), and the 21-bit frame total. At the frame's last
row ``LAST_UNSAT`` and ``FRAMES`` update in the same cycle.

APB register file
-----------------

The register map, access rules and reset values are those of the
interface specification (sections APB and Registers). The read data,
``apb_pslverr`` and the write permission are computed in the setup phase
(and in any waited access phase) and registered, so no APB path runs from
an input pin to an output pin, and a write takes effect exactly when its
``apb_pslverr`` is 0. These three
registers are not reset: a transfer that waits out the ``pclk`` reset reads
the reset values in the first access phase after release.

``apb_pready`` is the output of ``u_apb_reset_sync``. It is 0 while the
``pclk`` logic is in reset and 1 from the second ``pclk`` edge after
``presetn`` rises.

An error is raised for an unmapped or unaligned address, a write to a
read-only register, a ``CTRL`` write while ``CORE_RESET``, a write to
``COMMIT``, ``FRAME_LEN``, ``LLR_SCALE``, ``OFFSET`` or ``SHIFT`` while
``CORE_RESET`` or ``BUSY``, and a ``FRAME_LEN`` write whose field is below
3. A read of ``COMMIT`` returns 0 without error.

``STATUS.READY`` is the status copy of the entry's ``READY``, masked by a
2-bit count ``ready_wait``. A ``CTRL`` write that changes ``ENABLE`` sets the
count to 2, and each status copy loaded afterwards takes one off, so
``READY`` reads 0 until the second copy after the write. A copy loaded
before the write may predate it, and the first copy after it may have been
taken before the new enable reached the entry (see Crossings).

Commit request and BUSY
~~~~~~~~~~~~~~~~~~~~~~~

A ``COMMIT`` write toggles ``commit_req``. A flag ``commit_due`` is set by
either reset. While ``CORE_RESET`` is 1, ``commit_req`` is also held at 0.
An APB reset keeps ``commit_req``, so that a commit under way ends with the
values it started with. The flag toggles the request, which is the
automatic commit, in the first cycle with both domains out of reset, no
request pending and no configuration clear owed. ``BUSY`` is
``commit_due`` or a request that the synchronized acknowledge has not yet
matched, and reads 0 while ``CORE_RESET`` is 1. It rises when the core
leaves reset and stays 1 until the automatic commit has been broadcast.

Holding the request at 0 during a core reset keeps both toggles equal: the
core resets its acknowledge to 0, and the ``pclk`` copy of the acknowledge
settles to 0 before ``CORE_RESET`` falls, because both pass two ``pclk``
stages. Until it has settled, a request that was acknowledged before the
core reset reads as pending for up to three ``pclk`` cycles. An APB reset in
that time sets ``clear_owed`` (see Configuration clear), which delays the
clear by those cycles and shows at no port.

Configuration clear
~~~~~~~~~~~~~~~~~~~

The core reads ``FRAME_LEN``, ``LLR_SCALE``, ``OFFSET`` and ``SHIFT`` from
the synchronized request until it toggles the acknowledge. With no request
pending, the APB reset clears them while the ``pclk`` logic is in reset. If
a request is pending, the reset sets ``clear_owed`` instead, and the
registers are cleared in the first cycle in which the synchronized
acknowledge matches the request. While ``clear_owed`` is set, the read
multiplexer returns the reset values of these registers, so software sees
the reset values from the release on while the core still broadcasts the
committed ones. No write can reach the registers meanwhile, because
``BUSY`` is 1 until the automatic commit, which follows the clear, has been
broadcast.

Crossings
---------

Every synchronizer is an ``ldpc_sync`` (two plain flip-flops) or an
``ldpc_reset_sync`` instance, and each first stage feeds only its second.

====================================  ====================  ============  ======================================
signal                                direction             scheme        instance
====================================  ====================  ============  ======================================
``rst_n``                             pin to ``clk``        reset         ``u_core_reset_sync``
``presetn``                           pin to ``pclk``       reset         ``u_apb_reset_sync``
``rst_n`` (``CORE_RESET``)            pin to ``pclk``       reset         ``u_cdc.u_core_reset_pclk_sync``
synchronized APB reset                ``pclk`` to ``clk``   synchronizer  ``u_cdc.u_presetn_sync``
``CTRL.ENABLE``                       ``pclk`` to ``clk``   synchronizer  ``u_cdc.u_enable_sync``
commit request toggle                 ``pclk`` to ``clk``   synchronizer  ``u_cdc.u_commit_req_sync``
status acknowledge toggle             ``pclk`` to ``clk``   synchronizer  ``u_cdc.u_status_ack_sync``
commit acknowledge toggle             ``clk`` to ``pclk``   synchronizer  ``u_cdc.u_commit_ack_sync``
status request toggle                 ``clk`` to ``pclk``   synchronizer  ``u_cdc.u_status_req_sync``
configuration registers               ``pclk`` to ``clk``   qualified     broadcast mux and entry staged copy
status snapshot                       ``clk`` to ``pclk``   qualified     ``u_cdc.status_pclk``
====================================  ====================  ============  ======================================

- The configuration registers are stable while ``BUSY`` and are read in the
  ``clk`` domain only between the synchronized request and the
  acknowledge. An APB reset leaves them unchanged until the acknowledge.
- The status copy is reloaded on ``clk`` each time the ``pclk`` side has
  acknowledged the last toggle, and the ``pclk`` side loads it when the
  synchronized toggle differs from what it has seen. A round trip takes
  about three ``pclk`` cycles, well inside the specification's 200 ns. The
  ``pclk`` copy is forced to 0 while ``CORE_RESET`` is 1.
- The core holds its end of the status handshake (snapshot and toggle) in
  reset while the synchronized APB reset is low. The ``pclk`` end resets
  its acknowledge with ``presetn`` and would otherwise load a snapshot taken
  before the reset.
- The ``READY`` mask relies on ``pclk`` (100 MHz) being much slower than
  ``clk``. The second copy after a ``CTRL`` write is taken after an
  acknowledge sent at least one ``pclk`` cycle after the write, and by then
  the new enable has reached the entry, which takes at most three ``clk``
  cycles.
- While ``pclk`` is stopped, the core keeps the snapshot it took after the
  last acknowledge, so the copies loaded in the first ``pclk`` cycles after
  the restart can be as old as the stop.
- ``CORE_RESET`` uses a reset synchronizer on ``pclk`` driven by the
  ``rst_n`` pin, so that even a short core reset is seen and followed by
  the automatic commit.

Commit controller
-----------------

The controller in ``u_cdc`` sees a request when the synchronized request
differs from its acknowledge. A counter ``inflight`` counts frame starts
between the entry's first beat of a frame and the exit's first group of
that frame's unit 0. The broadcast starts in a cycle in which:

- a request is pending and no broadcast runs;
- ``inflight`` is 0;
- no beat waits in the entry's input register outside a frame.

In that cycle the entry's staged copy is loaded with ``LLR_SCALE`` and
``FRAME_LEN`` from the held registers. On the next 51 cycles ``cfg_word``
carries addresses 0 to 50 from the held registers, and with the last word
the acknowledge toggles.

Proof that every frame is decoded under one configuration. Let the start
decision be at cycle ``c`` and consider a frame whose first beat is decided
at cycle ``F``.

- ``F < c``: the frame's start was counted, and ``inflight = 0`` at ``c``
  means its unit 0 has reached the exit. Every processor loads its working
  copy at the start of the period in which it updates row 0, which comes
  before it hands unit 0 on, so every user, the exit included, loaded before
  ``c``. No staged copy changes before ``c + 1``.
- ``F = c``: excluded, since the beat waits in the entry's input register.
- ``F > c``: the entry loads the new values, present from ``c + 1``.
  Processor 0 cannot update row 0 before unit 1 has reached it, which needs
  128 accepted beats, so it loads after ``F + 128``. The last broadcast word
  reaches the pin registers of the column 3 processors at ``c + 57`` (51
  words, four stations, one pin register) and the exit's staged copy at
  ``c + 54``. Every later user loads later still, so all users load the new
  values.

A frame that starts during the broadcast therefore uses the new values, and
every frame that started before it the old ones. An APB reset changes
neither, because the controller is reset only with the core and the
``pclk`` side holds the registers until the acknowledge.

``inflight`` is 5 bits. A frame start stays in flight for about 27 unit
times (one unit in the entry, three periods and the output delay in each
processor), and frame starts are at least six unit times apart (``L`` = 3
plus ``X Z Z``), so at most 5 are in flight.

Resets
------

=====================  ==============================================================
reset                  effect
=====================  ==============================================================
``rst_n``              entry, exit, commit controller, status copy and counters
                       reset; processors through the reset stations. ``CORE_RESET``
                       reads 1, ``CTRL.ENABLE`` clears, configuration writes fail;
                       afterwards the automatic commit runs.
``presetn``            ``pclk`` registers to their reset values, the configuration
                       registers only after a pending commit is acknowledged (they
                       read their reset values meanwhile). In the core the
                       synchronized APB reset clears the enable (a frame in
                       progress is padded) and holds the core's end of the status
                       handshake. A commit under way completes. Afterwards the
                       automatic commit sends the defaults.
both                   both of the above, then one automatic commit.
=====================  ==============================================================

The core enters reset 1 cycle after ``rst_n`` falls (the synchronizer
asserts at once, then the local register) and leaves it 3 cycles after
``rst_n`` rises (two synchronizer stages and the local register). The
processors of column ``c`` follow ``c + 1`` cycles later through the
stations and their own register, so column 3 enters at 5 and leaves at 7,
inside the specification's 8.

``pclk`` must run while ``rst_n`` is low, because the ``pclk`` side clears
``commit_req`` only on ``pclk`` edges while ``CORE_RESET`` is 1.

The APB reset reaches the core through ``u_cdc.u_presetn_sync``, which
samples the output of ``u_apb_reset_sync`` rather than the pin. The core
therefore leaves its APB reset only after the cleared ``ENABLE`` has reached
it and after the ``pclk`` end of the status handshake has left reset, so
its first snapshot is taken after the release. The commit controller does
not see the APB reset.

A commit pending at an APB reset still waits for ``inflight`` to reach 0,
and ``BUSY`` stays 1 until the automatic commit after it has been
broadcast. With ``llr_valid`` low, the bound on ``BUSY`` is as follows.

- The cleared enable reaches the entry within 3 cycles of ``presetn``
  falling, so the last frame start is decided by then.
- The cut sends that frame's unit 0 as an erasure unit within another 68
  cycles, the sender being busy with a flush unit at worst.
- The entry then sends units back to back. Each processor hands unit 0 on
  at most 214 cycles after receiving it (three periods and the 22-cycle
  output delay given in the processor design notes, section Output staging
  and handoff timing), so ``inflight`` is 0 within
  1,785 cycles of ``presetn`` falling.
- The broadcast adds 52 cycles and the acknowledge up to 3 ``pclk``
  cycles, at the end of which the registers are cleared.
- The automatic commit toggles the request one ``pclk`` cycle later. The
  request takes 3 cycles to reach the controller, the broadcast 52 and the
  acknowledge 3 ``pclk`` cycles.

That makes 1,892 ``clk`` and 7 ``pclk`` cycles, under 1.76 us, so ``BUSY``
falls within 2 us of ``presetn`` falling. After a longer reset the pending
commit and the clear are done by the release, and ``BUSY`` falls within
6 ``pclk`` cycles (the release, the toggle and the acknowledge) and 55
``clk`` cycles of ``presetn`` rising, under 200 ns. Beats that arrive in
the meantime are dropped, but each one outside a frame holds the broadcast
back for its cycle.

Stations and scan
-----------------

Column ``c`` holds ``u_proc<c>`` and ``u_proc<7-c>``. ``cfg_word`` and the
synchronized core reset run east through one ``ldpc_cfg_station`` and one
``ldpc_reset_station`` per column, so only one copy of each crosses a
column gap. The broadcast stations have no reset: they run in step with the
reset stations, so words in flight at a reset reach processors that are
still in reset. The exit takes ``cfg_word`` from the controller and
registers it at its input.

Scan chain ``c`` (0 to 7) runs from ``scan_in[c]`` through ``u_proc0`` to
``u_proc7`` and leaves at ``scan_out[c]``. The top's own flip-flops are
added to the chains in layout, ``clk`` ones on chains 0 to 7 and ``pclk``
ones on chain 8. In the RTL ``scan_in[8]`` is unused and ``scan_out[8]`` is
0. ``scan_en`` is the test enable of every clock gate.

Sizes
-----

=============================  =================  ==========================================
item                           size               reason
=============================  =================  ==========================================
entry unit buffer              64 x 64 bits       one unit of 16 scaled 4-bit lanes per beat
payload buffer                 2 x 32 x 16 bits   one unit read out while the next arrives
syndrome rows                  3 x 512 bits       rows ``t`` to ``t + 2`` are open at once
exit shift table               2 x 48 x 9 bits    staged and working copies
``LAST_UNSAT``, frame total    21 bits            512 x 4095 = 2,096,640 < 2^21
``inflight``                   5 bits             at most 5 frame starts in flight
=============================  =================  ==========================================

Cell count from the quick Yosys mapping onto the SS RVT libraries
(``make -f tests/top/top.mk top-cells``), with processors and the 321 clock
gates left out:

====================  ======  ==========  ========================
unit                  cells   flip-flops  specification's estimate
====================  ======  ==========  ========================
entry                 8,991   4,499       5,500
exit                  14,234  4,468       4,500
APB and crossings     2,656   672         1,500
stations and glue      100     100         1,500 (other)
total                 25,981  9,739       10,000 to 13,000
====================  ======  ==========  ========================

The exit splits into ``ldpc_unsat`` 9,451, ``ldpc_exit`` 2,943 and
``ldpc_payload`` 1,840. The specification's estimates leave out most of the
logic per stored bit: the 64-way read of the unit buffer (about 2,100
cells), the update of each syndrome bit (two cells per bit, 3,072), the
512-bit popcount with its slot select (about 2,300) and the reset values of
the exit's staged table. The total is under 1.5 times the specification's
planned 20,000 cells, the bound for the synthesized netlist, but above
20,000.

Timing
------

``make -f tests/top/top.mk top-timing`` maps the top flat onto the SS RVT
libraries with the flow's ICG mapping, buffers the high-fanout nets with
OpenROAD and reports setup with zero wire load, 25 ps uncertainty and the
specification's port budgets. The worst ``clk`` path has +54 ps, from
``p4_first`` through the 21-bit frame total adder of ``ldpc_unsat``,
followed by the entry's scale multiply at +69 ps. Placement and wires are
not included, so these margins are only a first check, and they move by a
few tens of picoseconds between Yosys runs on small RTL changes.

The termination logic is not on these paths. A separate OpenROAD report on
the same netlist, to the endpoints that the termination units touch, gives
+88 ps at the entry's handoff register ``hin_word`` (the 64-way slot read
with the +7 select behind it), +157 ps at ``term_unit``, +284 ps at the
exit's ``unit_payload`` and +481 ps at the payload buffer's clock gate
enables.

Decisions on open points
------------------------

- **Safe point.** The broadcast waits only for frame starts in the chain.
  Waiting also for a time when no frame can start at the entry before the
  broadcast ends would never end while the entry is ready and idle, so a
  commit would wait forever in a pause after short frames. We load the
  entry's staged copy when the broadcast starts instead, and a frame that
  starts during the broadcast then uses the new values at every user (see
  Commit controller).
- **Entry staged copy.** The entry takes ``LLR_SCALE`` and ``FRAME_LEN``
  from the held registers at the start of the broadcast instead of from
  addresses 49 and 50, which carry the same values.
- **BUSY during a core reset** reads 0. It rises with the automatic commit
  when the core leaves reset.
- **APB reset into the core** is taken from the ``pclk`` reset synchronizer
  output, not from the ``presetn`` pin (see Resets).
- **presetn during a commit** does not cut it. The ``pclk`` side keeps the
  request and holds the configuration registers until the core acknowledges,
  then clears them, and the automatic commit follows. Every frame is framed
  and decoded under one whole configuration at every user, the entry
  included, and no configuration register changes while the core can read
  it. Software reads the reset values from the release on, through the read
  multiplexer, and the port has no wait states. ``BUSY`` stays 1 until the
  chain has drained and both commits are done (see Resets).
- **Short core reset.** ``CORE_RESET`` clears ``commit_req`` on a ``pclk``
  edge, so a ``rst_n`` pulse shorter than a ``pclk`` cycle can let the core
  leave reset while the request still differs from its reset acknowledge.
  The core then broadcasts the held registers once or twice more before the
  automatic commit, which sends the same values, so no frame changes. We
  found this by reading the RTL and have not simulated it.
- **Prep after a cut frame.** The padded frame ends with its own ``X Z Z``
  and the prep sends ``X Z Z`` again, so ``X`` may appear twice. This
  changes no frame.
- **Flush after prep.** The prep's ``X`` restarts the count of 24, so an
  enabled entry with no stream sends ``X`` and 23 ``Z`` units.
- **Frames shorter than 3 units** cannot reach any copy, because the
  ``FRAME_LEN`` register refuses them and resets to 64. The entry therefore
  starts every frame with its last-unit and termination flags clear, and the
  exit starts every frame with ``unit_payload`` set. A length of 1 or 2 is
  not handled.
- **Cut inside a termination unit.** The partial unit is dropped like any
  other, and the erasure unit that replaces it still gets +7 on its type A
  beats, as the interface specification (section LLR stream) asks for the
  termination units of every frame.

Verification
------------

``make -f tests/top/top.mk top-test`` builds three Verilator benches and
fails unless each prints ``PASS`` with no ``ERROR`` line within its
time-out. ``top-lint`` runs ``verilator --lint-only -Wall`` with the waivers
in ``tests/top/lint.vlt``. The benches take about 40 s together, builds
included.

==============  ===============================================================================
bench           covers
==============  ===============================================================================
``tb_entry``    beat order and back-to-back beats of every unit; ``sof`` on all beats of unit 0;
                scaled data of every frame unit; +7 on the A beats of the two termination units,
                of data and of erasure units, for lengths 3 to 6; ``X`` after each frame and
                ``Z Z`` before each; exactly 24 units after a frame in a long pause; frames at the
                minimum pause and at full rate; gaps inside frames; a staged configuration used
                only by the next frame; ``READY`` right after ``X Z Z``; cuts in unit 0, unit 2
                and each termination unit with erasure padding; enable returning during padding;
                ``DROPPED``; a broken pause counted in ``OVERRUNS`` and ``OVERRUN``
``tb_exit``     payload order, spacing and ``pay_sof`` for units sent in random word order,
                back to back and with gaps; no payload from the termination units, whose A
                decisions are random in the non-codeword frames; inserted units ignored before
                and between frames; ``LAST_UNSAT`` and ``FRAMES`` against a reference syndrome
                count over all rows, for codewords (0 expected) and random decisions, with the
                reset table, a table of shifts 0, 1, 15, 16, 37, 240, 245, 496, 511 and random
                tables; a broadcast during a frame that changes only the next frame; a reset
                that drops a frame and restores the reset table and ``FRAME_LEN``
``tb_decoder``  ``ldpc_decoder`` with processors that hand groups on unchanged: ``apb_pready``
                release edge; reset values of every register; every writable register with
                unlisted bits; every ``apb_pslverr`` case, with ``FRAME_LEN`` written as 0, 1, 2,
                0x1000 and 0xfffff002; ``apb_prdata`` 0 outside read access phases; ``BUSY``;
                all 51 broadcast words against a register model, and their arrival at column 3;
                no broadcast start with a frame start in flight; a commit waiting for a frame
                start to reach the exit; a frame starting during a broadcast; payload through
                the chain; cut by ``CTRL``; no overrun; ``rst_n`` alone, ``presetn`` alone and
                both, with the automatic commits; ``DROPPED`` age under 200 ns; scan chain
                connection
==============  ===============================================================================

Not covered here: the real processors (the chain bench is the top-level
testbench), the model's case files, gate-level and four-state simulation,
and timing after placement.
