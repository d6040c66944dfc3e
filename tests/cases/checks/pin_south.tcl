lassign [pin_box {hin_data[5]}] layer x0 y0 x1 y1
set height [expr {$y1 - $y0}]
move_pin {hin_data[5]} M5 $x0 0 $x1 $height
