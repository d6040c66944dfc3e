#!/usr/bin/env python3
import test_model

print(f"{'Eb/N0 dB':>9} {'raw BER':>9} {'body errors':>12} {'tail errors':>12} {'frames with LAST_UNSAT > 0':>27}")
for ebn0 in (3.0, 4.0, 5.0, 6.0, 8.0, 10.0, 11.0, 12.0):
    raw, errors, unsat = test_model.noise_run(ebn0, 31)
    body = int(errors[:-test_model.TAIL_UNITS].sum())
    tail = int(errors[-test_model.TAIL_UNITS:].sum())
    failed = sum(1 for count in unsat if count)
    print(f"{ebn0:>9.1f} {raw:>9.5f} {body:>12} {tail:>12} {failed:>20} of {len(unsat)}")
