Tenino-LDPC specification
=========================

Tenino-LDPC decodes a rate-1/2, (3,6) LDPC convolutional code at 9 Gb/s of
payload for an E-band backhaul modem. Eight identical iteration processors
(``ldpc_processor``, instances ``u_proc0`` to ``u_proc7``) form a chain inside
the top ``ldpc_decoder``, which also holds the LLR entry, the exit and an APB
register file. Each processor performs exactly one decoding iteration on a
sliding window of four time units. The kit is ASAP7 and the core clock ``clk``
runs at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

The ports, registers and transfer rules are given in the Tenino-LDPC
interface specification (sections Top-level ports, LLR stream, Payload
stream, APB and Processor ports). This document gives the code, the
arithmetic, the pipeline and the physical plan. The processor's cycle
schedule is given in the processor design notes (section Cycle schedule),
and the top's in the top design notes (sections Entry and Exit).

Code
----

We use the notation below throughout.

- A time unit ``t`` carries 1,024 code bits: 512 information bits of type A
  (``a_t[i]``) and 512 parity bits of type B (``b_t[i]``), ``i`` = 0 to 511.
- Check row ``t`` holds 512 checks. Check ``j`` of row ``t`` joins, for each
  type ``v`` (A, B) and each delay ``d`` = 0, 1, 2, the variable
  ``(j + s[v][d][p]) mod 512`` of unit ``t - d``, where ``p`` is the phase of
  row ``t``. That gives six edge classes ``(v, d)``, each a circulant
  permutation, and every variable has exactly three checks (rows ``t``,
  ``t+1`` and ``t+2``).
- The phase of a row is its index within its frame modulo 8. The 48 shifts
  ``s[v][d][p]`` (each 0 to 511) form the shift table.
- The encoder is systematic. Because the class (B, 0) is a permutation, the
  parity of unit ``t`` follows from row ``t`` directly:
  ``b_t[(j + s[B][0][p]) mod 512]`` is the XOR of the other five edges of
  check ``j``.

Default shift table
~~~~~~~~~~~~~~~~~~~

The reset value of the shift table is given below, indexed as
``s[v][d][p]``. It was drawn once with a fixed seed and kept because no two
rows within the code's span form a 4-cycle. The model's own test repeats the
4-cycle search.

=========  ===================================================
class      phase 0 to 7
=========  ===================================================
(A, 0)     394, 430, 41, 265, 497, 414, 310, 488
(A, 1)     366, 223, 142, 288, 143, 97, 256, 150
(A, 2)     317, 101, 75, 338, 483, 103, 362, 444
(B, 0)     323, 209, 488, 453, 266, 63, 14, 95
(B, 1)     408, 1, 505, 341, 249, 333, 64, 195
(B, 2)     227, 244, 145, 458, 93, 82, 327, 501
=========  ===================================================

Frames and termination
~~~~~~~~~~~~~~~~~~~~~~

A frame is ``L`` units (``FRAME_LEN``, 3 to 4095, default 64) that the encoder
codes from a zero state, so units ``-1`` and ``-2`` of a frame are taken as
all-zero. The last two units of a frame are termination units: their
information bits are 0 and carry no payload, and only their parity bits are
coded as usual. The stream still carries all 64 beats of them, and the entry
replaces their type A channel values by +7 (a certain 0). Rows ``L`` and
beyond do not exist for the frame. Without the known termination bits, the
last unit's information bits would be covered by a single check, and frames
would need about 11 dB of Eb/N0 to decode in full, against about 3.5 dB with
them (reference model, 40 frames of 64 units).

The decoder enforces both ends with units that it inserts itself:

- a closing unit ``X`` right after the last unit of every frame, whose channel
  values are all 0 (an erasure);
- two zero units ``Z`` ahead of the first unit of every frame, whose channel
  values are all +7 (a certain 0).

Every check row that contains ``X`` holds two erased variables (its A and B
bits of that unit), so every message it sends is 0 under offset min-sum, and
``X`` itself never receives anything but 0. Rows ``L``, ``L+1`` and ``L+2``
of a frame are therefore silent, and the frame's last units see exactly the
rows of their own frame. The two ``Z`` units make rows 0 and 1 real checks on
units 0 and 1. As a result a frame decodes to the same result whatever came
before or after it in the chain, and the reference model decodes frames one
at a time.

The LLR stream carries only frame units. Between the last beat of a frame and
the first beat of the next, ``llr_valid`` must stay low for at least 192
cycles (three unit times), which is the time the entry needs to send ``X``
and the two ``Z`` units. When the stream pauses after a frame, the entry
sends further zero units (flush units) until 24 units have followed the
frame's last unit, so that the frame leaves the chain (each processor holds
three units). A flush unit starts only while no beat of the next unit is
buffered, which keeps the pause rule sufficient.

The entry may send more than two zero units ahead of a frame, since it
sends flush units while it waits for the first beat of the next frame. Those
make row -1 an active check of zero units, which would change what the two
``Z`` units send to rows 0 and 1. To keep the result independent of their
number, the variable update of the two units right before a frame's first
unit ignores the check messages of rows before the frame's row 0 (see One
decoding iteration). With exactly ``X Z Z`` ahead of a frame those rows are
silent anyway.

Termination overhead is five unit times per frame (two termination units and
three inserted units), so the payload rate over a long run is
``9 * (L - 2) / (L + 3)`` Gb/s. The throughput figure of the bench is measured
inside a frame body, where it is 8 payload bits per cycle.

Arithmetic
----------

All stored values are 4-bit two's complement, saturated to -7 to +7 (the
code -8 never occurs). A positive LLR favours bit 0. ``sat7(x)`` clamps
``x`` to -7 to +7.

Entry
   Each 6-bit input LLR ``x`` (-32 to +31) becomes the channel value
   ``ch = sat7((x * LLR_SCALE + 4) >>> 3)``, where ``>>>`` is an arithmetic
   shift (floor division by 8). ``LLR_SCALE`` is 0 to 15 (default 4).
   Processor 0 receives each group with ``q0 = q1 = q2 = ch``.

Check node (offset min-sum)
   A check has six inputs ``q_k``, ordered (A,0), (A,1), (A,2), (B,0), (B,1),
   (B,2). Let ``min1`` be the least ``|q_k|``, ``idx`` the first ``k`` that
   reaches it, and ``min2`` the least ``|q_k|`` over ``k != idx``. The output
   to edge ``k`` has the magnitude ``max((k == idx ? min2 : min1) - OFFSET,
   0)`` and is negative exactly when the magnitude is not 0 and an odd number
   of the other five inputs are negative. ``OFFSET`` is 0 to 7 (default 1).
   A zero input counts as positive.

Variable node
   For a variable with channel value ``ch`` and check messages ``r0``,
   ``r1``, ``r2`` (from rows ``t``, ``t+1``, ``t+2``), the sum is
   ``total = ch + r0 + r1 + r2`` (-28 to +28, kept exact) and the outgoing
   messages are ``q_d = sat7(total - r_d)``. The processor hands on
   ``{ch, q0, q1, q2}``.

Hard decision
   The exit decides each variable from the last processor's output as
   ``bit = (q0 + q1 + q2 - ch) < 0``. A sum of exactly 0 gives bit 0.

Unsatisfied checks
   For each row ``t`` = 0 to ``L-1`` of a frame, the exit forms the syndrome
   of every check from the hard decisions of units ``t``, ``t-1`` and
   ``t-2`` of that frame (units before 0 count as 0) and counts the checks
   whose syndrome is 1. The sum over the frame is reported in
   ``LAST_UNSAT``.

One decoding iteration
~~~~~~~~~~~~~~~~~~~~~~

Each processor stores, for every variable of its window, the channel value
and one 4-bit value per edge. A location of edge class ``(v, d)`` for unit
``u`` is written by the handoff with ``q_d`` from the previous processor,
then read and overwritten with the check message by row ``u + d``, then read
by the variable update of unit ``u``. In the period in which unit ``u + 1``
arrives, the processor:

1. stores unit ``u + 1`` as it arrives;
2. updates check row ``u`` from the ``q`` values of units ``u``, ``u - 1``
   and ``u - 2`` and writes the check messages back in place;
3. updates the variables of unit ``u - 2``, whose three check messages are
   now complete, and hands ``{ch, q0, q1, q2}`` of unit ``u - 2`` to the next
   processor.

In step 3, if unit ``u`` is the first unit of a frame, the messages of rows
``u - 2`` and ``u - 1`` to unit ``u - 2`` are taken as 0, and if unit
``u - 1`` is the first unit of a frame, the message of row ``u - 2`` to unit
``u - 2`` is taken as 0 (see Frames and termination).

Every stored value is read by exactly one check update and one variable
update, so the result does not depend on the order of operations inside a
period as long as the hazards below are kept. The reference model computes
exactly these steps.

Configuration
-------------

Each user of the configuration (entry, every processor, exit) holds a staged
copy, written by the configuration broadcast, and a working copy, which it
loads from the staged copy when a frame starts:

- the entry, at the first beat of a frame (scale, frame length);
- a processor, at the start of the period in which it updates row 0 of a
  frame (shift table, offset);
- the exit, at the first beat of a frame's first unit (shift table, frame
  length).

The broadcast of a commit starts only while no frame start is between the
entry and the exit. Frames whose first beat comes before it starts use the
old values, and frames whose first beat comes after it has started use the
new ones. Every user therefore loads the same values for a given frame, and
every frame is decoded under one configuration.

Processor
---------

The processor keeps a window of four units in eight ``fakeregfile_128x64``
macros (1R1W, 128 words of 64 bits) behind one wrapper. ``ch_a`` and ``ch_b``
hold channel values, and ``e_a0``, ``e_a1``, ``e_a2``, ``e_b0``, ``e_b1`` and
``e_b2`` hold the edge classes. A word holds 16 lanes of 4 bits. Lane ``k``
of word ``w`` of a type holds variable ``16 w + k``, and the word address is
``(unit mod 4) * 32 + w``.

Units
~~~~~

- address generators, one per bank, from the working shift table and the
  row phase;
- forward realigners, one per edge bank, which turn storage words into check
  order. Check word ``k`` of class ``(v, d)`` with shift ``s`` needs lanes
  ``s mod 16`` to 15 of storage word ``floor(s/16) + k`` and lanes 0 to
  ``(s mod 16) - 1`` of the next word. The pass reads 32 words starting at
  ``floor(s/16)``, so the last check word needs the first word again, which
  the realigner keeps;
- the check-node unit, 16 lanes;
- inverse realigners, one per edge bank, which turn check order back into
  whole storage words. The first storage word of the pass is completed only
  by the last check word, so its first part is held until then;
- the variable-node unit, 32 lanes (16 of type A and 16 of type B), which
  reads the four banks of a type at one word address;
- input staging (an indexed buffer) and output staging;
- configuration copies.

Bank port schedule
~~~~~~~~~~~~~~~~~~

An 8-cycle frame of phases repeats 8 times in a period of 64 cycles. The read
port serves the check pass in phases 0 to 3 and the variable pass in phases 4
to 7. The write port serves the check pass's write-back in phases 4 to 7 and
the input staging in phases 0 to 3. Each bank therefore does at most 64 reads
and 64 writes in a period.

A storage word of an edge bank is complete once the check pass has read the
storage word after it (the wrap word is completed by the last read). The
write-back of a complete word, the variable read of the same word in the
channel, ``d = 0`` and ``d = 1`` banks of its type, and the hand-over of its
``d = 2`` message to the variable unit happen in one update cycle, 4 cycles
after the completing read (9 and 10 cycles for the last two words of a
pass). The ``d = 2`` message is not written back, because nothing reads it
again. The variable pass of a type thus follows the check order of its
``d = 2`` bank, and the last two words of a pass are updated at the start of
the next period. The check pass starts at least 6 cycles after the first beat
of a unit. The cycle-by-cycle schedule and its derivation are in the
processor design notes (section Cycle schedule).

Hazards
~~~~~~~

These are kept by the schedule, asserted in the RTL and exercised by the
bench:

- the write-back of a word lands within 10 cycles of the read that completes
  it, and the variable read of a word never comes before both of its stored
  messages are written (write before read on one word);
- the wrap word is read first and updated last, so the variable order of a
  type trails its check order by one word and the last words of a pass are
  updated at the start of the next period;
- the input staging never overwrites a word before the variable pass has
  read its old value, and never lets the check pass read a word before the
  handoff has written it;
- no bank address is read and written in the same cycle.

Top logic
---------

- Entry: takes ``llr_valid`` and ``llr_data``, scales and saturates into a
  one-unit buffer of 64 beats of 64 bits in flip-flops, and sends each
  complete unit to ``u_proc0`` as 64 groups back to back, in beat order
  (A word 0, B word 0, A word 1, ...). It inserts ``X``, ``Z`` and flush units
  as above.
- Exit: takes groups from ``u_proc7``, forms hard decisions, accumulates the
  syndromes of the three open rows (3 x 512 flip-flops, XORing each group in
  at its rotated positions) and reorders the type A bits through a two-unit
  buffer into 16-bit payload words, one every other cycle.
- APB register file on ``pclk``, with the crossings to ``clk`` described in
  the interface specification (sections Registers and Commit).
- The broadcast ``cfg_word`` and the processors' reset are registered once
  per column in the column gaps, clear of the spine. The handoff hop between
  processors has no station: it runs flop to flop in one cycle.

Clocks, resets and modes
------------------------

===========  ===========================  ===============================================
name         kind                         value
===========  ===========================  ===============================================
``clk``      core clock                   0.889 ns in ``func``, 10 ns in ``shift``
``pclk``     APB clock, asynchronous      10 ns in both modes
``rst_n``    core reset                   asynchronous assert, synchronized in the top
``presetn``  APB reset                    asynchronous assert, synchronized on ``pclk``
===========  ===========================  ===============================================

- Processors get a registered synchronous reset. Core flip-flops use
  synchronous resets only, so every one of them can be a scan flip-flop. Only
  the reset synchronizers have asynchronous resets.
- Each reset is also synchronized into the other domain. What each reset
  alone does is given in the interface specification (section Resets).
- Clock gates are ICG cells behind the wrapper ``ldpc_clock_gate``. The gate
  opens while its synchronous reset is asserted, so gated registers reset
  too, and its test enable is ``scan_en``.
- Full scan uses SDFH flip-flops. Each processor has 8 chains, from
  ``scan_in[7:0]`` beside the handoff input pins to ``scan_out[7:0]`` beside
  the handoff output pins. The top has 9 chains: chains 0 to 7 run through
  ``u_proc0`` to ``u_proc7`` and then through the top's ``clk`` flip-flops,
  and chain 8 holds the ``pclk`` flip-flops, so no chain mixes the clocks.
- Sign-off modes: ``func``, and ``shift`` with ``scan_en`` held at 1 and both
  clocks at 100 MHz.

Sizing
------

``LANES`` is 16, the planned value. The only other legal value, 8, would halve
the unit rate and require ``llr_valid`` at most one beat in two. It is not
built; the RTL rejects it at elaboration.

At 16 lanes one unit passes every 64 cycles: 16 LLRs per cycle in, 8 payload
bits per cycle out, which is 9 Gb/s at 1.125 GHz and 0.5625 Gb/s per lane.

Outline
-------

The outlines were fixed at RTL freeze and are limits of sign-off from then
on. The processor's die is 200.448 x 101.250 um (20,295.4 um2), its core
198.288 x 99.090 um at 50% utilization, as measured on the placed
partition, and its limit is 20,296 um2.
The top's limit is 195,395 um2: the measured die of 897.048 x 216.540 um
(194,247 um2), with the spine (11.88 um) and the four column gaps (10.8 um)
each allowed to grow to the 12 um channel limit of the requirements.
