shift_pin {hout_data[100]} [to_dbu 0.96] 0
