# Placement, wiring and global routes of one database, as text. The
# database's own bytes also hold the pin-access records in the order that
# the router's threads made them, so two builds are compared on these.
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl

read_views
read_db $::env(REPEAT_DB)
write_def $::env(REPEAT_OUT).def

set handle [open $::env(REPEAT_OUT).guides w]
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $handle "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $handle
