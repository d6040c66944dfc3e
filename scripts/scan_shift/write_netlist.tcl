foreach name {DB NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR write_netlist: $name is not set"
    exit 2
  }
}
if {![file readable $::env(DB)]} {
  puts "ERROR write_netlist: cannot read $::env(DB)"
  exit 2
}

if {[catch {
  read_db $::env(DB)
  set block [ord::get_db_block]

  # A self-test case damages the database here, before the netlist is written.
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
  }

  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend physical $master
    }
  }
  file mkdir [file dirname $::env(NETLIST)]
  write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
} message]} {
  puts "ERROR write_netlist: $message"
  exit 2
}
puts "netlist of [$block getName] written to $::env(NETLIST)"
