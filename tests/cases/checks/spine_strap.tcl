set box [[find_inst u_proc2] getBBox]
set y [expr {[$box yMax] + [to_dbu 5.0]}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M4] [$box xMin] $y [$box xMax] [expr {$y + [to_dbu 0.096]}] STRIPE
