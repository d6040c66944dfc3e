# Two logic cells in five move to their SLVT twins.
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  if {[incr index] % 5 < 2} {
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
      error "no SLVT twin for [$master getName]"
    }
  }
}
