import test_model
from ldpc_model import TERMINATION_UNITS

# NOISE TABLE
for ebn0 in (3.0, 3.5, 4.0, 4.5, 5.0, 6.0):
    raw, errors, unsat = test_model.noise_run(ebn0, 31)
    payload_errors = int(errors[:-TERMINATION_UNITS].sum())
    failed = sum(1 for count in unsat if count > 0)
    print(f"{ebn0:4.1f} dB  raw BER {100 * raw:5.2f} %  payload errors {payload_errors:6d}  "
          f"frames with LAST_UNSAT > 0: {failed} of {test_model.NOISE_FRAMES}")
