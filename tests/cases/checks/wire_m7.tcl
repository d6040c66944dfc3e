set wire [odb::dbWire_create [[find_port {hin_data[0]}] getNet]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [to_dbu 10.016] [to_dbu 10.0]
$encoder addPoint [to_dbu 10.016] [to_dbu 20.0]
$encoder end
