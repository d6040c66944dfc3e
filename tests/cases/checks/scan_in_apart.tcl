# The scan inputs move 10 um east, still in the west half and next to nothing else.
for {set bit 0} {$bit < 8} {incr bit} {
  shift_pin scan_in\[$bit\] [to_dbu 9.984] 0
}
