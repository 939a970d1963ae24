# Standalone SDC of one mode
source flow/load.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/work
set mode $::env(VIEWS_MODE)

# Time the routed block at the slow corner with its extracted wires
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_ss {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $views_dir/vcache_ss.spef

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/vcache_$mode.sdc
read_constraints
set mean [mean_clock_arrival clk]
puts [format "mode sdc: mean clock arrival %.1f ps at SS in mode %s" $mean $mode]

# Write the constraints as the timer holds them
set raw $views_dir/work/vcache_${mode}_raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set handle [open $raw]
set lines [split [read $handle] \n]
close $handle

# Count each port budget from the mean arrival instead of from a register's clock pin
# The project's SDC refers its port delays to the register nearest the mean, found by a script of the sign-off
# tool. A top reads neither, so the budgets become plain numbers at the slow corner's mean arrival: an input
# arrives that much later and an output is captured that much later. Note that OpenSTA times a reference pin
# at its late arrival, which in run N7's block lay 26 ps after the mean, so the two files differ by that much.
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
set handle [open $views_dir/vcache_$mode.sdc w]
puts $handle "# Vertex cache, $mode mode, written by flow/mode_sdc.tcl from the routed block"
puts $handle [format "# Port budgets count from the mean clock arrival at SS, %.1f ps" $mean]
puts -nonewline $handle [join $written \n]
close $handle
puts "mode sdc: wrote $views_dir/vcache_$mode.sdc, $budgets port budgets moved by the mean arrival"
