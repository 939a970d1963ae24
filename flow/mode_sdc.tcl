# Standalone SDC of one mode at one corner
source flow/load.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/work
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set label [string toupper $corner]

# Time the routed block at this corner alone with its extracted wires
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set lib_$corner] {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $views_dir/vcache_$corner.spef

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/vcache_$mode.sdc
read_constraints
set mean [mean_clock_arrival clk]
puts [format "mode sdc: mean clock arrival %.1f ps at %s in mode %s" $mean $label $mode]

# Report how far the reference register's late arrival lies from the mean
# OpenSTA counts the project's port budgets from the late arrival of the register that at_mean_arrival names, so
# that SDC gives inputs this much more slack and outputs this much less than the standalone file.
set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] != 1} {
  error "mode sdc: expected one reference register, found [llength $references]"
}
set reference $::clock_arrival::chosen([lindex $references 0])
set late [dict values [::clock_arrival::edges [lindex [$reference vertices] 0] rise max]]
if {[llength $late] != 1} {
  error "mode sdc: no single late arrival at the reference register"
}
set late [sta::time_sta_ui [lindex $late 0]]
puts [format "mode sdc: reference register %s, late arrival %.1f ps, %.1f ps after the mean at %s in mode %s" \
  [string range [lindex $references 0] 4 end] $late [expr {$late - $mean}] $label $mode]

# Write the constraints as the timer holds them
set raw $views_dir/work/vcache_${mode}_${corner}_raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set handle [open $raw]
set lines [split [read $handle] \n]
close $handle

# Count each port budget from the mean arrival instead of from a register's clock pin
# A top reads neither the reference pin nor the script that finds it, so the budgets become plain numbers at this
# corner's mean arrival: an input arrives that much later and an output is captured that much later.
set pattern {^set_(input|output)_delay (-?[0-9.]+) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
set written {}
set budgets 0
foreach line $lines {
  if {[regexp $pattern $line -> direction delay options ports]} {
    set shift [expr {$direction eq "input" ? $mean : -$mean}]
    set line [format "set_%s_delay %.4f %s %s" $direction [expr {$delay + $shift}] $options $ports]
    incr budgets
  }
  lappend written $line
}
if {[llength [lsearch -all -regexp $written {-reference_pin}]]} {
  error "mode sdc: a reference pin is left in the written constraints"
}
set name vcache_${mode}_$corner
set handle [open $views_dir/$name.sdc w]
puts $handle "# Vertex cache, $mode mode at the $label corner, written by flow/mode_sdc.tcl from the routed block"
puts $handle [format "# Port budgets count from the mean clock arrival at the registers at %s, %.1f ps" $label $mean]
puts -nonewline $handle [join $written \n]
close $handle
puts "mode sdc: wrote $views_dir/$name.sdc, $budgets port budgets moved by the mean arrival"
