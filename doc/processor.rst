Processor design notes
======================

``ldpc_processor`` performs one decoding iteration on a window of four units.
It keeps the window in eight ``fakeregfile_128x64`` banks behind
``ldpc_bank`` and runs one pass per period, made of a check pass over row
``u`` and a variable pass over unit ``u - 2``, while unit ``u + 1`` comes in
through the input staging. Ports, handoff format and broadcast are those of
the Tenino-LDPC interface specification (section Processor ports). Only
``LANES = 16`` is built. Any other value instantiates a module that does not
exist, which stops elaboration in Verilator and in Yosys.

Units
-----

=========================  =====================================================
module                     function
=========================  =====================================================
``ldpc_proc_control``      period start, pass timer, window slots, two pass
                           contexts, bank addresses, variable progress
``ldpc_proc_config``       staged and working copies of the shift table and
                           ``OFFSET``
``ldpc_input_staging``     one per type, five entries, written to the banks by
                           deadline
``ldpc_realign_fwd``       one per edge bank, storage words into check order
``ldpc_check_unit``        16 lanes of offset min-sum, two stages
``ldpc_realign_inv``       one per edge bank, messages back into storage words
``ldpc_variable_unit``     32 lanes, input registers and the node arithmetic
``ldpc_output_staging``    four registers and a bypass in front of ``hout``
``ldpc_lane_shift``        lane shifter of both realigners
=========================  =====================================================

Bank ``g_bank[0]`` is ``ch_a``, ``g_bank[1]`` is ``ch_b``, ``g_bank[2..4]``
are ``e_a0`` to ``e_a2`` and ``g_bank[5..7]`` are ``e_b0`` to ``e_b2``. Word
``w`` of unit ``u`` is at address ``(u mod 4) * 32 + w``.

Every ``hin_*`` and ``cfg_word`` input and ``rst_n`` is registered at the
pin, so the core sees the reset one cycle later than the pin. ``scan_out`` is
tied to 0, ``scan_in`` and ``cfg_word[15:9]`` are not read, and ``scan_en``
drives the test enable of all 29 clock gates.

Cycle schedule
--------------

A pass is timed from its check start, cycle 0. The cycle of read slot ``n``
is ``c(n) = 8 * (n / 4) + n mod 4``, so the check reads use phases 0 to 3 of
each 8-cycle frame. For an edge class with shift ``s`` we write
``b = s / 16`` and ``o = s mod 16``.

=====================  ===========================================================
cycle of the pass      event
=====================  ===========================================================
``c(n)``, n = 0 to 31  check read of storage word ``b + n`` in all six edge banks
``c(n) + 1``           read data, with which slot 0 loads the realigner's first
                       word and slot ``n >= 1`` forms check word ``n - 1``
61                     check word 31 from the held first word
``c(k + 1) + 2``, + 3  check unit stages 1 and 2 of check word ``k``
``c(k + 1) + 4``       check word ``k`` leaves the check unit, and for ``k`` = 1 to
                       30 storage word ``b + k`` is complete (update cycle)
64                     check word 31 leaves the check unit
68                     update of word ``b + 31``
69                     update of the wrap word ``b``
``10 + j``             output group ``j`` is loaded into ``hout``
=====================  ===========================================================

An update cycle does three things at once. The d = 0 and d = 1 banks take the
write-back of their word, ``ch``, ``e_v0`` and ``e_v1`` are read at word
``b2 + k`` of unit ``u - 2`` for the variable pass, and the d = 2 message of
that word goes straight from its inverse realigner to the variable unit.
Update cycles fall on phases 4 to 7, and the input staging writes in phases 0
to 3.

The write-back of words ``b + 1`` to ``b + 30`` lands 4 cycles after the read
that completes it. Check word 31 leaves the check unit at cycle 64, which is
phase 0, so words ``b + 31`` and ``b`` go to the next two write-back phases,
68 and 69, that is 9 and 10 cycles after read slot 31. These two phases are
free in the next pass, because its slots 0 and 1 complete no word. Check word
31 stays in the check unit's output register until cycle 68, because the next
pass's first check word reaches it at the end of that cycle, so the inverse
realigner needs no extra register for it.

Periods
~~~~~~~

Beats are counted, and the first of every 64 starts a period. The check pass
starts 6 cycles after that beat was on the pins (``D = 6``), at the earliest.
The previous pass still owns cycles 64 to 69, so the new pass starts at
cycle 64 of the previous one (its cycles 4 and 5 then carry the old update
cycles 68 and 69, which it leaves free) or at cycle 70 or later. The delay
from the first beat to the check start is therefore 6 to 11 cycles. In a
stream without gaps it stays at the value it took after the last gap.

Departure from the bank port schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Tenino-LDPC specification (section Bank port schedule) reads each word of
the variable pass 12 cycles after its completing check read, from the d = 2
bank. We read it 4 cycles after, in the update cycle, and take the d = 2
message from the inverse realigner. The variable pass then spills two words
per type into the next period instead of six, so the input staging holds two
blocked words per type instead of six. A random search with the 12-cycle
schedule needed 8 entries per type even with a bypass from the input
register. The result is unchanged: every stored value is still read by one
check update and one variable update. Bank ``e_v2`` keeps the handed-on
``q2`` after the check pass, since nothing reads it again, and the d = 2 banks
take no write-back.

The hazards of that section still hold for the d = 0 and d = 1 banks, and the
d = 2 message is formed within 10 cycles of its completing read like the
others.

Input staging
-------------

Each type has five entries of one group, its word, slot and priority key. A
beat enters an entry in the cycle after the input register and can be
written to its four banks from the next cycle, in any phase 0 to 3, once it
is released.

- Release: the variable pass over the target slot has read the old word. The
  pass reads ``b2 + 1``, ..., ``b2 + 31``, ``b2``, and the control counts its
  reads for each of the two pass contexts.
- Priority: words of the older unit first, whose check pass has begun, then
  by the slot in which the next check pass reads the word. That slot follows
  from the (v, 0) shift of the unit's own row, taken from the staged copy for
  row 0 of a frame and the row after it.
- An entry written to the banks can take the arriving beat in the same cycle.

Sizing
~~~~~~

A word is late if its check read comes before its handoff write. Only
``b = s / 16`` decides the word orders, so 32 values per shift cover all 512.
The script ``staging_bound.py`` in the unit test folder models the schedule
above per type and searches:

- Every sender rotation against every blocking offset (the d = 2 shift of
  the pass that read the old unit) and every read offset (the d = 0 shift of
  the unit's row), with a gap of 0 to 12 or 40 cycles before one unit of a
  stream, for both types. That makes 28,672 streams.
- 4,000 random streams with arbitrary word orders, shifts that change from
  unit to unit and random gaps.

==========  ==========  ====================  ==================================
delay D     depth       late words            largest occupancy
==========  ==========  ====================  ==================================
5           5           in 656 streams        5
6           5           none                  5
6           4           none                  5, over the depth in 2,291 streams
7           5           none                  6, over the depth in 136 streams
==========  ==========  ====================  ==================================

We take ``D = 6`` with five entries per type. With ``D = 5`` the last B word
of a unit (in an entry 65 cycles after the first beat) misses the last
handoff phase before the next check start when the next row reads it first,
which is finding S4 of the Design review record (a sender that starts at
word 16 against a receiver that reads word 15 first). The largest occupancy comes from the
entry's order against a blocking offset of 1, where the first two words of a
type wait for the previous pass's last two variable reads while the others
keep arriving. A larger delay only lets more words wait.

This is a search, not a proof. It covers every rotation with shifts held over
a stream, and arbitrary orders only at random.

Output staging and handoff timing
---------------------------------

The variable unit makes groups ``2r`` (type A) and ``2r + 1`` (type B) of a
frame in update slot ``r`` = 0 to 3, and group ``i`` of the frame leaves in
the frame's cycle ``i``. Group 0 leaves in the cycle it is made, and four
registers hold the others:

==========  =============  ===============  =============
register    groups         written in slot  read in cycle
==========  =============  ===============  =============
0           1 and 5        0 and 2          1 and 5
1           2 and 6        1 and 3          2 and 6
2           3 and 7        1 and 3          3 and 7
3           4              2                4
==========  =============  ===============  =============

Group ``j`` of a pass is on ``hout`` in cycle ``11 + j`` of the pass. Type A
is on even beats and type B on odd ones, and each type comes in the order
``b2 + 1``, ..., ``b2 + 31``, ``b2`` of the row that completes the unit.
``hout_ctrl`` is 0 between groups, and ``hout_data`` then holds its last
value. A processor hands on only units that it received since reset, and the
slots of the others stay empty.

A receiver can rely on the following, and this design's staging depends on
the first two:

- The 64 beats of a unit come on 64 consecutive cycles.
- Types alternate, type A first.
- The first beat leaves 17 to 22 cycles after the first beat of the unit
  that started the sender's period, and first beats are at least 64 cycles
  apart.

The entry's order (A0, B0, A1, B1, ...) meets the same rules.

Configuration
-------------

The broadcast writes addresses 0 to 47 (shifts) and 48 (``OFFSET``) into the
staged copy. The working copy loads from it at the first beat of the unit
after a frame's first unit, which starts the period of row 0. Each pass
copies its six shifts, slots and offset into its own context at its start,
so a load never disturbs a running pass. Both copies reset to the default
table and ``OFFSET`` 1. The row phase of a unit is 0 for a frame's first unit
and the previous unit's phase plus 1 otherwise. After reset the first unit
gets phase 0.

Rows before a frame
-------------------

The entry can send more than two zero units ahead of a frame, because it
sends flush units while it waits for the frame's first beat. Row -1 of the
frame is then a check over three zero units, and its +6 messages would change
what units -2 and -1 send to rows 0 and 1. The variable pass therefore drops
the messages of rows before a frame's row 0, as the Tenino-LDPC
specification (section One decoding iteration) requires. In the pass of row
``u`` it updates unit ``u - 2`` as follows:

=====================  ==================
frame starts at unit   messages taken as 0
=====================  ==================
``u``                  ``r0`` and ``r1``
``u - 1``              ``r0``
=====================  ==================

Each pass copies the frame-start flags of units ``u`` and ``u - 1`` into its
context at its start. The update cycle takes the two clear bits from the
context it serves, and they reach the variable unit one cycle later, with the
bank read data. The last two words of a pass are updated in the next period
and so still use the flags of their own pass. The clear acts at the D inputs
of ``r0_q`` and ``r1_q``, on the path from the bank read data, so the adders
and the output staging see no extra gate. The ``r2`` message always comes
from row ``u``, which belongs to the frame.

With exactly ``X Z Z`` ahead of a frame both rows are silent and the dropped
messages are 0 anyway, so the results of all earlier cases are unchanged.

Hazards and assertions
----------------------

The assertions are immediate assertions in clocked blocks, with shadow state
that only they read. ``read_slang`` keeps them as ``$check`` cells, with
their shadow state, unless it is given ``--ignore-assertions``. The flow's
synthesis script passes that flag and removes formal cells. Each assertion
was seen failing on a mutated copy of the RTL built by hand under the build
folder.

=====================================================  ===============================  ==================================
assertion                                              module                           seen failing with
=====================================================  ===============================  ==================================
no word overwritten before its variable read           ``ldpc_processor``               release check removed
no word of a received unit read by the check pass      ``ldpc_processor``               staging priority reversed
before its handoff write
write-back (d = 0, 1) and d = 2 message within 10      ``ldpc_processor``               tail moved one cycle later
cycles of the completing read
variable read of a received unit after both of its     ``ldpc_processor``               write-back of word ``b`` dropped
stored messages
no read and write of one address in a cycle            ``ldpc_bank``                    ``D`` = 5 and ``D`` = 4
staging writes only in phases 0 to 3, never with an    ``ldpc_processor``               staging writes in every phase
update
a free staging entry for every arriving word           ``ldpc_input_staging``           four entries per type
no check read in an update cycle                       ``ldpc_proc_control``            start allowed at cycles 64 to 69
output of two passes does not overlap                  ``ldpc_proc_control``            output count loaded a cycle early
every output group made before its cycle and read      ``ldpc_output_staging``          output slot off by one
once
a unit's first beat only after the previous period     ``ldpc_proc_control``            not seen failing
started
=====================================================  ===============================  ==================================

Sizes
-----

Cells were counted with the flow's synthesis script (Yosys, ASAP7 SS, LVT
cells, ``DFFHQN`` flops). The figure includes the inverters behind the
flops. The mapped cell set has no two-input multiplexer, so the realigners
and staging muxes cost about three cells a bit.

===============================  =======  =====  ==============
unit                             cells    flops  plan estimate
===============================  =======  =====  ==============
control and address generators   3,147    389    1,500
forward realigners (6)           8,850    1,128  2,700
check unit                       7,671    672    4,000
inverse realigners (6)           8,160    744    2,900
variable unit                    8,216    640    3,800
input staging (2)                8,103    2,700
output staging and ``hout``      3,652    1,316
configuration copies             4,019    870
pin registers, bank ports        1,606    282
**total**                        53,432   8,741  24,000
===============================  =======  =====  ==============

The same script on the RTL before the clear of ``r0`` and ``r1`` gave
52,223 cells and 8,733 flops, with 7,665 cells in the variable unit and 3,034
cells and 381 flops in the control. The clear therefore costs about 660
cells (550 in the variable unit) and 8 flops. Note that single modules move
by several hundred cells between runs: the input staging, whose RTL did not
change, came out 593 cells larger than in the run before the clear.

Staging and hop registers are 4,298 flops against the plan's 3,600. The
specification's planned size for the partition is 48,000 cells, and the
synthesized netlist may hold 1.5 times that.

A static timing run on that netlist (OpenSTA, SS, ideal clocks, no wires,
25 ps of uncertainty, ``hin_*`` and ``hout_*`` at 0.60 T outside) met 889 ps
with at least 160 ps of slack. The worst path is the min-sum offset net with
a fanout of 65, unbuffered before placement, and had 165 ps on the netlist
without the clear. The staging's write address to a bank has 217 ps and the
handoff ports 248 ps. The bank read data reach ``r0_q`` at 237 ps (218 ps
without the clear), and the path from the variable unit's input registers
through the adders to ``hout`` arrives at 423 ps in both netlists.
Placement, clock tree and wires were not run.

Unit test
---------

``proc_tb`` drives one processor with a processor-level case, compares every
output group with the case, and checks that each output unit comes on 64
consecutive cycles with each word once and the right frame-start flag. A
second processor takes the first one's output, so its staging sees a real
sender under the same assertions. Its output is checked for form only.

=============================  ====================================================
setting                        meaning
=============================  ====================================================
``+order=entry``               A0, B0, A1, B1, ... back to back
``+order=chain``               the rotated order of an upstream processor, computed
                               from the case's shift table and frame starts
``+gaps=none``                 units back to back
``+gaps=slip``                 gaps of 1 to 12 cycles before a third of the units
``+gaps=random``               gaps of 0 to 99 cycles before half of the units
``+reset_after=N``             N units, a reset of both processors in the middle of
                               the stream, then the whole case again on the old
                               bank contents
``+commit=1``                  a scrambled table and offset broadcast inside the
                               first frame once its start has passed, and the
                               case's table again before the second frame
``+abort=N``                   after the first broadcast, the case's words 0 to
                               ``N - 1`` once more, a cut broadcast that the top
                               no longer sends; the output must not change
``+period_ns=T``               clock period, 1 ns by default
=============================  ====================================================

``make -f tests/proc/proc.mk proc-test`` runs 19 settings over the five
cases, which all passed, in under a second after a build of about 10
seconds. Two of them cut a broadcast after 47 and 20 words.
``proc-bound`` runs the staging search and ``proc-lint`` the lint with its
two waivers. The runs reach five entries in a staging and delays of
6 to 11 cycles. A wider sweep of 1,200 runs (every case, order and gap
setting, seeds 1 to 10, with and without a reset after 10 units and the
broadcast) also passed outside the make target.

The case ``proc_zeros`` puts four zero units ahead of its first frame and
three ahead of its second, at 1.5 dB, as processor 3 sees them. Its three
settings failed on a build of the processor without the clear of ``r0`` and
``r1``, each at output unit 3, the first unit whose messages are dropped.

A run fails on a mismatch, on a missing or short case file and on a
time-out, and each of these was seen failing once on a hand-made bad case or
a silenced processor under the build folder. The reset setting caught a
processor that keeps its window flags over a reset, and the broadcast
setting caught one that loads the working copy at every unit. Neither fault
shows in the other settings.

The processor's sign-off runs two settings of ``proc_tb`` as an extra
bench beside the top's bench, ``proc_zeros`` (chain order, no gaps) and
``proc_first`` with a broadcast cut after 47 words. Each run ends with
``BENCH PASS``. Under the sign-off's random start the bench holds the
processors' assertions off until their registered reset has acted.

Every case loads its table at the first frame start over the default table
of the reset. Not covered by the unit test: a second table change between
two frames, and the values of the second processor's output.
