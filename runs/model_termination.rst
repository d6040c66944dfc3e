Noise sweep without and with termination units
==============================================

The first frame format coded each frame from a zero state and left its end
open. The reference model's noise sweep (``model/noise_sweep.py``, 40 frames
of 64 units, default configuration) decoded the frame body from about 6 dB
but left errors in the last two units up to 10 dB:

========  ========  ============  ============
Eb/N0     raw BER   body errors   tail errors
========  ========  ============  ============
5 dB      3.8 %     1             216
6 dB      2.35 %    0             102
8 dB      0.64 %    0             18
10 dB     0.092 %   0             1
========  ========  ============  ============

Cause: a variable of unit ``L-1`` joins only row ``L-1`` of its frame, and a
variable of unit ``L-2`` only rows ``L-2`` and ``L-1``, because the rows after
the frame are silenced by the closing unit.

Fix: the last two units of a frame became termination units. Their
information bits are 0, the entry inserts them as +7 and the exit leaves them
out of the payload, which costs two units of payload a frame. The same sweep
then gave no payload error from 3.5 dB:

========  ========  ==============  ==========================
Eb/N0     raw BER   payload errors  frames with LAST_UNSAT > 0
========  ========  ==============  ==========================
3.0 dB    7.90 %    21              37 of 40
3.5 dB    6.75 %    0               27 of 40
4.0 dB    5.69 %    0               13 of 40
5.0 dB    3.81 %    0               2 of 40
========  ========  ==============  ==========================

The model's own test now requires every payload bit to be corrected at 4 dB.
The frames with ``LAST_UNSAT`` above 0 keep a wrong parity bit in their last
units. The specification, model, cases, entry, exit, APB register file and
benches were changed together.
