yosys -import

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT)
file mkdir $out/reports

# LIBRARIES
set libs [concat [corner_libs SS $vt_tags] [list $sram_lib]]
foreach lib $libs {
  read_liberty -lib $lib
}
set map_libs [corner_libs SS $synth_vt_tags]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# READ
# slang parses on every core of the machine unless told otherwise.
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
  --blackboxed-module ldpc_clock_gate --threads $::env(THREADS)]
foreach module $hard_blocks {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
read_verilog -overwrite flow/cells/ldpc_clock_gate.v
hierarchy -check -top $design

# HARD BLOCKS
# Their instances must carry no parameters, which the layout tools cannot
# read. Slang also leaves the block's loop variables on them.
foreach module $hard_blocks {
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  set unset_args {}
  foreach name [lsort -unique $names] {
    lappend unset_args -unset $name
  }
  if {[llength $unset_args] > 0} {
    setparam {*}$unset_args t:$module
  }
}

# HIERARCHY
# Slang gives every instance its own module, named after the instance path.
# They all keep their boundaries except the clock gate wrapper.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy ldpc_clock_gate
foreach module $hard_blocks {
  setattr -mod -unset keep_hierarchy $module
}

# COARSE
synth -top $design -flatten -hieropt -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -hieropt -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
select -assert-none t:\$dlatch t:\$_DLATCH*

# FLOP NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# MAP
dfflibmap -liberty [seq_lib SS [lindex $vt_tags 0]] {*}$dont_use_args
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
# A block's setup can name another ABC script, or an empty one for ABC's own.
if {![info exists abc_script]} {
  set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
}
set abc_args {}
if {$abc_script ne ""} {
  lappend abc_args -script $abc_script
}
lappend abc_args -D $period_ps -constr $out/abc.constr {*}$dont_use_args
foreach lib $map_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORT AND WRITE
set stat_args {}
foreach lib [concat $map_libs [list [seq_lib SS R] $sram_lib]] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $out/reports/synth_stat.json stat -json
exec python3 flow/lib/cell_count.py $out/reports/synth_stat.json $out/reports/cells_by_module.txt
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
