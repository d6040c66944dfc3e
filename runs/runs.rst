Run table
=========

One row per run that reached a stage. Timing is at SS (0.63 V, 100 C) against
889 ps with 25 ps of setup uncertainty and 5% derates. Hold is at ideal
clocks until a clock tree exists. Each run's record gives its causes and
fixes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - flow_place, first top
     - a6ab0f0
     - ldpc_decoder
     - placement
     - -1,594
     - -43,077
     - +19.7
     - not routed
     - not routed
     - 902.7 x 214.4 um
   * - flow_place, top with wires on M6/M7
     - a6ab0f0
     - ldpc_decoder
     - placement
     - -356
     - -9,384
     - +19.7
     - not routed
     - not routed
     - 902.7 x 214.4 um
   * - flow_place
     - a6ab0f0
     - ldpc_processor
     - placement
     - +5.8
     - 0
     - +19.6
     - not routed
     - not routed
     - 199.6 x 100.7 um, 49.9%
   * - flow_place
     - a6ab0f0
     - ldpc_decoder
     - placement
     - +43.7
     - 0
     - +19.7
     - not routed
     - not routed
     - 902.7 x 214.4 um

Records
-------

- Placement run of both levels (flow_place): the scan enable left unbuffered,
  repair buffers legalized far from their nets at the top, and the fixes.
- Noise sweep without and with termination units (model_termination): the
  frame format gained two termination units.
- Bench run at 1.5 dB (bench_noisy): zero units ahead of a frame changed its
  decoding, and the processor now ignores rows before a frame.
