# Lanes 0 and 15 trade places on both sides, so every W/2 offset still holds.
foreach side {hin hout} {
  set first [pin_box ${side}_data\[0\]]
  set last [pin_box ${side}_data\[60\]]
  move_pin ${side}_data\[0\] {*}$last
  move_pin ${side}_data\[60\] {*}$first
}
