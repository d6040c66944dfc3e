foreach bterm [$block getBTerms] {
  if {[string match cfg_word* [$bterm getName]] || [$bterm getName] in {clk rst_n scan_en}} {
    shift_pin [$bterm getName] [to_dbu -9.984] 0
  }
}
