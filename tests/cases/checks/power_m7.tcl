set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M7] [to_dbu 10.0] [to_dbu 2.0] [to_dbu 10.544] [to_dbu 90.0] STRIPE
