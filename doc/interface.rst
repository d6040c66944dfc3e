Tenino-LDPC interface specification
===================================

This is what is seen at the ports and registers of ``ldpc_decoder`` and of
the partition ``ldpc_processor``. The arithmetic, frames and termination are
in the Tenino-LDPC specification (sections Arithmetic and Frames and
termination). Times are in cycles of the named clock.

Top-level ports
---------------

====================  =====  ==========  ==============================================
port                  dir    clock       function
====================  =====  ==========  ==============================================
``clk``               in                 core clock, 1.125 GHz
``rst_n``             in     async       core reset, active low
``pclk``              in                 APB clock, 100 MHz, asynchronous to ``clk``
``presetn``           in     async       APB reset, active low
``llr_valid``         in     ``clk``     LLR beat valid
``llr_data[95:0]``    in     ``clk``     16 LLRs of 6 bits, lane ``k`` in bits ``6k+5:6k``
``pay_valid``         out    ``clk``     payload word valid
``pay_sof``           out    ``clk``     first payload word of a frame
``pay_data[15:0]``    out    ``clk``     16 payload bits, bit ``i`` is variable ``16w+i``
``apb_psel``          in     ``pclk``    APB select
``apb_penable``       in     ``pclk``    APB enable (access phase)
``apb_pwrite``        in     ``pclk``    APB write
``apb_paddr[11:0]``   in     ``pclk``    APB byte address
``apb_pwdata[31:0]``  in     ``pclk``    APB write data
``apb_prdata[31:0]``  out    ``pclk``    APB read data
``apb_pready``        out    ``pclk``    APB ready
``apb_pslverr``       out    ``pclk``    APB error
``scan_en``           in                 scan shift enable, 0 in functional use
``scan_in[8:0]``      in                 scan chain inputs
``scan_out[8:0]``     out                scan chain outputs
====================  =====  ==========  ==============================================

LLR stream
----------

A beat is a cycle with ``llr_valid`` high. There is no back-pressure.

- A unit is 64 beats. Beat ``2k`` carries A word ``k`` and beat ``2k+1``
  carries B word ``k`` (variables ``16k`` to ``16k+15``, lane ``i`` being
  variable ``16k+i``).
- The type A beats of a frame's last two units (termination units) are
  accepted and counted like any other beat, but their values are replaced by
  +7.
- A frame is ``FRAME_LEN`` units. The first accepted beat after
  ``STATUS.READY`` rises starts a frame, and so does the first accepted beat
  after a frame's last beat.
- Gaps between beats are allowed anywhere inside a frame.
- Between the last beat of a frame and the first beat of the next,
  ``llr_valid`` must stay low for at least 192 cycles.
- A beat is accepted only while ``STATUS.READY`` is 1. While the core is out
  of reset and ``READY`` is 0, beats are discarded and counted in ``DROPPED``.
  While the core is in reset, beats are ignored and not counted.
- A beat that arrives while the entry still holds a complete unit that it has
  not started to send (the pause rule was broken) is discarded and counted in
  ``OVERRUNS``, and ``STATUS.OVERRUN`` is set. The frames around it are then
  not decoded correctly.

Enable and ready
~~~~~~~~~~~~~~~~

- When ``CTRL.ENABLE`` is set, the entry sends the closing unit and two zero
  units (192 cycles) after anything it is still sending, and then sets
  ``READY``. Software should start the stream at a frame boundary only after
  it reads ``READY`` as 1.
- When ``CTRL.ENABLE`` is cleared, ``READY`` falls, and beats are no longer
  accepted, within three ``clk`` cycles of the ``pclk`` edge that ends the
  ``CTRL`` write. ``STATUS.READY`` reads 0 from that write on. A frame in
  progress is completed with erasure units (channel value 0) from its first
  incomplete unit on, the partial unit being discarded, and is then decoded
  and reported like any other frame.

Payload stream
--------------

- One word is 16 type A bits of one unit of a frame. The 32 words of a unit
  come in index order, one every other cycle (``pay_valid`` high for one
  cycle, then low for one), and units come in frame order. A frame of
  ``FRAME_LEN`` units gives ``FRAME_LEN - 2`` units of payload, since its last
  two units are termination units.
- ``pay_sof`` is 1 with word 0 of unit 0 of a frame and 0 otherwise.
- The deframer cannot stall the stream. ``pay_valid`` is 0 during core reset
  and while nothing is to be sent. ``pay_data`` and ``pay_sof`` are 0 when
  ``pay_valid`` is 0.
- Only frame units other than the two termination units produce payload.
  The inserted units produce none.
- A frame's last units leave the chain only as later units enter it, so its
  last payload and its ``FRAMES`` count wait while the next frame's first
  unit is incomplete. After a pause they are out within 32 unit times of the
  frame's last beat.

APB
---

The port is APB3 with 32-bit words. ``apb_pready`` is 1 in every access
phase (no wait states) once the ``pclk`` logic is out of reset. It is 0
while that logic is in reset, so no transfer completes then. ``apb_prdata``
is 0 except in the access phase of a read. ``apb_pslverr`` is valid with ``apb_pready`` and is 1 in these cases,
in which a write changes nothing:

- an address that is not in the register map, or not word aligned;
- a write to a read-only register;
- a write to ``CTRL`` while ``STATUS.CORE_RESET`` is 1;
- a write to ``COMMIT``, ``FRAME_LEN``, ``LLR_SCALE``, ``OFFSET`` or
  ``SHIFT`` while ``STATUS.CORE_RESET`` or ``STATUS.BUSY`` is 1;
- a write of a value below 3 to ``FRAME_LEN`` (bits 11:0).

Registers
~~~~~~~~~

Unlisted bits read as 0 and ignore writes.

============  ==========  ======  ==============  ================================================
offset        name        access  reset           fields
============  ==========  ======  ==============  ================================================
0x000         CTRL        RW      0               [0] ENABLE
0x004         STATUS      RO                      [0] CORE_RESET, [1] BUSY, [2] READY, [3] OVERRUN
0x008         COMMIT      WO      reads 0         any write starts a commit
0x010         FRAME_LEN   RW      64              [11:0] frame length in units, 3 to 4095
0x014         LLR_SCALE   RW      4               [3:0] LLR scale, in eighths
0x018         OFFSET      RW      1               [2:0] min-sum offset
0x020         FRAMES      RO      0               [15:0] frames completed at the exit, wraps
0x024         LAST_UNSAT  RO      0               [20:0] unsatisfied checks of the last completed frame
0x028         DROPPED     RO      0               [15:0] beats discarded while not ready, wraps
0x02C         OVERRUNS    RO      0               [15:0] beats discarded by overrun, wraps
0x100-0x1BC   SHIFT[n]    RW      default table   [8:0] shift ``s[v][d][p]``, ``n = 24v + 8d + p``
============  ==========  ======  ==============  ================================================

``v`` is 0 for type A and 1 for type B. ``SHIFT[n]`` is at ``0x100 + 4n``.

- ``CORE_RESET`` is 1 while the core is in reset, as seen on ``pclk``. It
  rises as ``rst_n`` falls and falls on the second ``pclk`` edge after
  ``rst_n`` rises.
- ``BUSY`` is 1 from a ``COMMIT`` write (or the automatic commit after a
  reset) until the core has broadcast every configuration register.
- ``READY`` is 1 while the entry accepts beats. After a ``CTRL`` write that
  changes ``ENABLE`` it reads 0 until the second copy of the core's status
  (see below) that is loaded after the write. That copy is taken after the
  new enable has reached the entry, so ``READY`` reads 0 from a write that
  clears ``ENABLE`` until the prep sequence after a new ``ENABLE`` has
  ended.
- ``OVERRUN`` is sticky until the core is reset.
- ``FRAMES``, ``LAST_UNSAT``, ``DROPPED``, ``OVERRUNS``, ``READY`` and
  ``OVERRUN`` are copied from the core continuously and are at most 200 ns
  old when read while ``pclk`` runs. ``FRAMES`` and ``LAST_UNSAT`` of one
  copy belong together. They read 0 while the core is in reset. After
  ``presetn`` they read 0 until their first copy, at most 200 ns after the
  ``pclk`` logic leaves reset.
- ``pclk`` may be stopped while no transfer is in progress. The copies read
  in the first 8 ``pclk`` cycles after ``pclk`` restarts can be as old as the
  stop.

Commit
~~~~~~

``FRAME_LEN``, ``LLR_SCALE``, ``OFFSET`` and ``SHIFT`` hold what software
wrote. The core uses them only after a commit, which transfers all of them
to the core and broadcasts them to every user. The broadcast starts only
while no frame start is in the chain, and then takes 51 cycles. Frames whose
first beat comes before it starts use the old values, and frames whose first
beat comes after it has started use the new ones. With frames shorter than
the chain (about 27 units) in continuous traffic, a commit waits for a pause
in the stream. With no frame start in the chain and no beat waiting at the
entry, ``BUSY`` falls within 60 ``clk`` and 4 ``pclk`` cycles of the
``COMMIT`` write.

Resets
------

Each reset can act alone while the other domain runs. ``pclk`` must run
while ``rst_n`` is low.

``rst_n`` alone
   The core enters reset within 5 cycles of ``rst_n`` falling and leaves it
   within 8 cycles of ``rst_n`` rising. The entry, processors, exit,
   counters and all configuration copies in the core return to their reset
   values. Bank contents are not reset, and the inserted units make them
   harmless. Frames in flight are lost: payload already sent stays sent, and
   they are not counted. On the APB side, ``STATUS.CORE_RESET`` rises,
   ``CTRL.ENABLE`` is cleared, and configuration writes end with
   ``apb_pslverr``. When the core leaves reset, the APB side commits its
   registers automatically (``BUSY`` is 1 until done). ``ENABLE`` stays 0
   until software sets it.

``presetn`` alone
   The ``pclk`` logic leaves reset on the second rising edge of ``pclk``
   after ``presetn`` rises. Every register reads its reset value from then
   on, which clears ``ENABLE``. In the core, the synchronized ``presetn``
   clears the enable (a frame in progress is completed with erasure units,
   as for a cleared ``ENABLE``) and restarts the status copies. When the
   ``pclk`` logic leaves reset, it commits the default registers
   automatically, so that the registers describe what the core will use. The
   core's counters are not affected.

   A commit that is pending when ``presetn`` falls is not cut. If its
   broadcast has not started, it waits for no frame start in the chain like
   any commit, and the chain drains because the enable is cleared. The core
   broadcasts the values that were committed, although ``FRAME_LEN``,
   ``LLR_SCALE``, ``OFFSET`` and ``SHIFT`` read their reset values from the
   release on. The automatic commit of the reset values follows, and
   ``BUSY`` stays 1 until it has been broadcast, so configuration writes end
   with ``apb_pslverr`` until then. With ``llr_valid`` low after ``presetn``
   falls, ``BUSY`` falls within 2 us of ``presetn`` falling or 200 ns of its
   rising, whichever is later. Beats that arrive meanwhile are dropped, and
   each one outside a frame holds the broadcast back for its cycle, so a
   source that sends without a pause keeps ``BUSY`` at 1.

   A frame is therefore framed and decoded under one whole configuration at
   every user, whatever cycle of a broadcast ``presetn`` falls in.

Conflicts
---------

=====================================================  ==========================================================
case                                                   outcome
=====================================================  ==========================================================
configuration write during traffic                     held in the register until a commit, see Commit
commit while a frame start is in the chain             waits, ``BUSY`` stays 1
``CTRL`` write while ``BUSY``                          accepted, the enable acts within three ``clk`` cycles
configuration write while ``BUSY`` or core in reset    ``apb_pslverr``, register unchanged
APB transfer while ``presetn`` logic is in reset       not completed (``apb_pready`` 0)
``presetn`` while a commit is pending                  commit completes with its values, registers read their
                                                       reset values, ``BUSY`` until the automatic commit
LLR beat while core in reset                           ignored, not counted
LLR beat while not ready                               discarded, counted in ``DROPPED``
two resets together, in any order                      both domains reset, then the automatic commit, and
                                                       ``apb_pready`` as after ``presetn`` alone
=====================================================  ==========================================================

Processor ports
---------------

====================  =====  ==============================================
port                  dir    function
====================  =====  ==============================================
``clk``               in     core clock
``rst_n``             in     synchronous reset, active low, registered in the top
``hin_data[255:0]``   in     handoff group in
``hin_ctrl[7:0]``     in     handoff control in
``hout_data[255:0]``  out    handoff group out
``hout_ctrl[7:0]``    out    handoff control out
``cfg_word[23:0]``    in     configuration broadcast
``scan_en``           in     scan shift enable
``scan_in[7:0]``      in     scan chain inputs
``scan_out[7:0]``     out    scan chain outputs
====================  =====  ==============================================

That makes 571 pins. Every ``hin_*`` and ``cfg_word`` input is registered
right at the pin, and every ``hout_*`` output is driven by a flip-flop, so
the hop between processors is flop to flop.

Handoff
~~~~~~~

One beat carries one group: 16 variables of one type and word.

- ``hin_data[63:0]`` is the channel word, ``[127:64]`` is ``q0``,
  ``[191:128]`` is ``q1`` and ``[255:192]`` is ``q2``. Lane ``i`` of each
  word is in bits ``4i+3:4i`` and is variable ``16w+i``.
- ``hin_ctrl[0]`` is valid, ``[1]`` is the type (0 for A), ``[6:2]`` is the
  word index ``w`` and ``[7]`` marks every beat of a frame's first unit.
- A unit is 64 beats, each word of each type once, in any order. Every beat
  of a unit comes before any beat of the next unit, and the first beats of
  two units are at least 64 cycles apart.
- The first beat of a unit starts the receiver's period. Further timing that
  a receiver relies on is given in the processor design notes (section
  Output staging and handoff timing).

Configuration broadcast
~~~~~~~~~~~~~~~~~~~~~~~

``cfg_word[23]`` is valid, ``[22:16]`` the address and ``[15:0]`` the data.
A commit sends addresses 0 to 50 on 51 consecutive cycles, and each user
writes what it uses into its staged copy.

=========  =====================================================  ====================
address    content                                                users
=========  =====================================================  ====================
0 to 47    ``s[v][d][p]`` in ``[8:0]``, address ``24v + 8d + p``  processors, exit
48         ``OFFSET`` in ``[2:0]``                                processors
49         ``LLR_SCALE`` in ``[3:0]``                             entry
50         ``FRAME_LEN`` in ``[11:0]``                            entry, exit
=========  =====================================================  ====================
