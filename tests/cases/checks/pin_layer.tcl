lassign [pin_box {hin_data[6]}] layer x0 y0 x1 y1
move_pin {hin_data[6]} M4 $x0 $y0 $x1 $y1
