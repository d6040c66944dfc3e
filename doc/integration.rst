Integration notes
=================

These notes are for the team that places ``ldpc_decoder`` in the modem die.
The ports, registers and reset behaviour are given in the Tenino-LDPC
interface specification, and the constraint notes give the budgets.

Hand-off views
--------------

The hand-off is each level's GDS and netlist, the partition constraint set
and the budget record, with LEF, Liberty, SPEF and SDC views. So far the
flow writes them for the partition only: ``make backend-proc`` leaves the
GDS, the final netlist and SPEF under ``build/ldpc_processor/`` and the LEF
abstract and the Liberty views at SS, TT and FF under ``build/views/``. The
views of ``ldpc_decoder`` and a single target that gathers both levels are
not built yet.

The partition's LEF gives each of its M6 supply straps as 18 overlapping
pieces of about 11 um, which together cover the strap exactly. The pieces
are for the IR analysis at the top, which attaches a hardened block's current
to one point of each supply pin shape. The top's grid generator placed the
same 5,510 vias onto the pieces as onto whole straps.

The SRAM macro ``fakeregfile_128x64`` has only a typical timing view, which
the constraints derate by 10%. Its timing, power and IR figures are
estimates.

Clocks and resets
-----------------

- ``clk`` must be a 1.125 GHz clock (889 ps) with 25 ps of setup and 8 ps of
  hold uncertainty at the decoder's pin. The decoder builds its own tree from
  that pin.
- ``pclk`` is 100 MHz and asynchronous to ``clk``. Every crossing is inside
  the decoder.
- ``rst_n`` and ``presetn`` may be asserted asynchronously and independently.
  Both are released through synchronizers inside the decoder.
- In scan shift, ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0
  to 7 are on ``clk`` and chain 8 on ``pclk``.

Port timing
-----------

The LLR inputs need their data 400 ps after the clock at the decoder's
registers (mean clock arrival), the payload outputs give 355 ps to the
deframer, and APB inputs and outputs get 4.5 ns each way. Inputs are timed
with a ``BUFx2_ASAP7_75t_R`` driver and outputs with 5 fF of load.

Software
--------

- After power-up or either reset, software writes the configuration
  registers it needs, writes ``COMMIT``, waits for ``STATUS.BUSY`` to clear,
  sets ``CTRL.ENABLE`` and waits for ``STATUS.READY`` before the demodulator
  sends the first beat of a frame.
- The demodulator must leave ``llr_valid`` low for at least 192 cycles
  between frames.
- A configuration change takes effect at the first frame that starts after
  its commit has been broadcast. With continuous frames shorter than the
  chain (about 27 units), a commit waits for a pause in the stream.

Power and package
-----------------

The power grid of the top is an M8 and M9 mesh. It must be fed from a bump
array with one bump of each rail every 40 um and pads of 16 um, which the
sign-off IR analysis takes as its feed points. With 50 um bumps the top's
share of the drop budget (2.4% of the supply, with 0.6% inside the
partitions) is not met at the decoder's power density.
