# ECO FIGURES
proc violator_count {check} {
  set text [capture_quiet [list report_check_types -$check -violators]]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc marker_count {file} {
  if {![file readable $file]} {
    error "eco: no router report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

proc worst_slack_at {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "eco: no $side path at $corner"
  }
  return [format %.1f [get_property $path slack]]
}

proc eco_figures {markers} {
  return [list [worst_slack_at SS max] [worst_slack_at FF min] [worst_slack_at SS min] [violator_count max_slew] \
    [violator_count max_capacitance] [llength [[ord::get_db_block] getInsts]] $markers]
}

set eco_figure_labels {"setup WNS SS (ps)" "hold WNS FF (ps)" "hold WNS SS (ps)" "slew violators"
  "capacitance violators" "instances" "router markers"}

# Load pins of a net with their worst slew over the corners, in ps.
proc load_slews {net} {
  set slews {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: no pin $name in the timing graph"
    }
    lappend slews [list $iterm [get_property $pin slew_max]]
  }
  return $slews
}
