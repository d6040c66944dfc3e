Design review record
====================

The plan was reviewed twice by readers who had only the requirements and the
plan. Each finding below gives the failing case in short, its severity, the
fix or the reason for none, and the test or run that covers it. Bench runs
are named by their ``+test`` argument. Findings R1 to R14 come from the first
review, S1 to S5 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - With a shift that is not a multiple of 16, the last check word of a row
       needs the first storage word again, which has no read slot left.
     - serious
     - Each forward realigner keeps the first word of its pass, and each
       inverse realigner holds the first partial word until the last check
       word completes it.
     - ``shifts`` (37, 1, 15, 511 and multiples of 16), processor unit test
       ``proc_shift``
   * - R2
     - A FIFO in front of the banks lets one late word block the queue, so a
       word of the new unit is written after the check pass has read it.
     - serious
     - Input staging is an indexed buffer that writes by word index once the
       old value has been read. RTL assertions catch an overwrite before the
       variable read and a check read before the handoff write.
     - ``adversarial``, processor unit test ``proc_adversarial``
   * - R3
     - Sending all A words before the B words overruns the A banks of
       processor 0.
     - moderate
     - The LLR stream and the entry alternate A and B words.
     - Tenino-LDPC interface specification, LLR stream; every bench run
   * - R4
     - Eight lanes cannot absorb a full-rate LLR stream.
     - moderate
     - ``LANES`` stays 16. The value 8 is not built and is rejected at
       elaboration.
     - ``workload`` (``FIGURE lanes 16``, payload bits per cycle)
   * - R5
     - A configuration write in mid-frame changes the shift table in the
       middle of a row and differently in each processor.
     - serious
     - Staged and working copies; a commit is broadcast only at a safe point
       and every user loads at the frame start (see S1).
     - ``commit``
   * - R6
     - One reset alone loses or duplicates configuration across the
       handshake.
     - serious
     - Each reset is synchronized into the other domain. The core reset
       clears both ends of the transfer, and an APB reset lets a pending
       commit finish before it clears the registers. Configuration writes
       end with ``apb_pslverr`` while the core is in reset, and the APB side
       commits its registers after either reset.
     - ``reset``, ``presetn``
   * - R7
     - Registers behind a closed clock gate miss their synchronous reset.
     - serious
     - The clock-gate wrapper opens while its reset is asserted.
     - four-state run, ``reset``
   * - R8
     - A gap in ``llr_valid`` breaks the fixed schedule, and the chain never
       drains after the stream stops.
     - serious
     - The entry buffers a whole unit and sends it back to back. Processors
       start a period only when a unit arrives. The entry sends flush units
       after a frame.
     - ``gaps``
   * - R9
     - A scan chain passing from ``clk`` to ``pclk`` flip-flops shifts at an
       arbitrary phase.
     - serious
     - No chain mixes the clocks. The ``pclk`` flip-flops form chain 8.
     - scan-shift simulation and the floorplan and scan check: chain 8 holds
       the 549 ``pclk`` flip-flops alone, and all nine chains shift through
       on the final netlist (run top_backend, third pass)
   * - R10
     - The locked cell counts are twice the estimates, so the size check
       alone does not hold the size.
     - moderate
     - None in the limits, which set a ceiling on purpose. The outline at 50%
       utilization, measured by the project's own script, holds the size.
     - first-synthesis cell count; utilization script
   * - R11
     - A 12 um spine has fewer free tracks than wires once the kit's 0.25
       global-route adjustment applies.
     - serious
     - The spine holds no rows, cells, pins or straps on M2 to M6, and its
       adjustment is at most 0.1.
     - top global-route congestion report: no overflow, the spine's fullest
       gcell at 100% of its tracks (run top_backend, third pass)
   * - R12
     - The SRAM view's clock energy adds about 6 mW per macro on top of the
       specified 2 mW.
     - serious
     - The flow uses a run-time copy of the view without power groups or
       leakage at both levels.
     - processor power report: 16.36 mW for the eight macros, the specified
       16 mW and 0.36 mW of switching on their read-data nets (run
       signoff_power_view)
   * - R13
     - With 50 um bumps the top's IR share does not close.
     - serious
     - Split of 0.6% in the partition and 2.4% at the top, bumps every 40 um
       with 16 um pads, M7 straps as wide as the kit's.
     - ``signoff`` ir at both levels: processor 0.355%, top 2.62% on VDD and
       2.82% on VSS, so 3.18% in sum, open (runs signoff_proc_revised and
       signoff_top_third)
   * - R14
     - Keeping a hard-decision window in the exit costs 3,000 to 4,000
       flip-flops.
     - moderate
     - The exit accumulates syndromes of the three open rows.
     - every bench run compares ``LAST_UNSAT``; ``noisy`` has errors left
   * - S1
     - Processors load the working copy as the frame start passes them, so a
       write during a frame reaches the late processors before this frame
       does. A 48-entry update also spans many units.
     - serious
     - Writes stay in the APB registers until a commit. The commit is
       broadcast in one burst of 51 cycles, only while no frame start is in
       the chain, and the entry loads its staged copy as the burst starts.
     - ``commit``
   * - S2
     - After a core reset in mid-stream, an automatic enable starts counting
       beats in the middle of a unit, and alignment is never regained.
     - serious
     - ``ENABLE`` stays clear after a core reset. Software stops the stream,
       sets ``ENABLE`` and starts the stream at a frame boundary once
       ``READY`` is 1.
     - ``reset``
   * - S3
     - Inserted units need link time while the stream cannot stall, so a
       following frame overwrites the one-unit buffer.
     - serious
     - A pause of at least 192 cycles between frames is required, covering
       the three units the entry must insert. Optional flush units start only
       with an empty buffer. A broken pause is counted in ``OVERRUNS``.
     - ``workload`` (minimum pause), ``gaps``
   * - S4
     - With four groups of input staging, a sender whose pass starts at word
       16 cannot feed a receiver that reads word 0 first, and a word that
       arrives last can be the first that the next check pass reads.
     - serious
     - The staging writes by index once the old value is read, and the check
       pass starts a fixed delay after a unit's first beat. Depth and delay
       are sized over all shifts in the processor design notes.
     - ``adversarial`` (shift 245 against 0 and 245), processor unit test
   * - S5
     - After an APB reset alone, the registers read defaults while the core
       keeps the old configuration.
     - serious
     - The APB side commits its registers after either reset, so after
       ``presetn`` the core adopts the defaults. The core's enable clears,
       and a frame in progress is completed with erasure units. A commit
       pending at the reset completes first, and ``BUSY`` reads 1 until the
       automatic commit is done.
     - ``presetn``, ``presetn_busy``
