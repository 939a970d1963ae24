# Liberty timing model of one mode at one corner
source flow/load.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/work
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# Read the cells and the macros at this corner alone
# A second corner loaded beside it gives the fast model the slow corner's clock-to-output delays.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set lib_$corner] {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $views_dir/vcache_$corner.spef

# Read the mode's constraints without their input driver and port loads
# write_timing_model counts the driving cell of the clock port into every arc, which a top that drives the
# clock port itself counts again. It also sets the port loads aside, but the wires reduced at the first timing
# keep them, so the 4 fF load was counted twice in the output tables (10 ps at launch_valid).
set source [file dirname $::env(SDC_FILE)]/vcache_$mode.sdc
set handle [open $source]
set lines [split [read $handle] \n]
close $handle
set sdc $views_dir/work/vcache_${mode}_model.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\M}] \n]
close $handle
set ::clock_tree_built 1
set ::env(SDC_FILE) $sdc
read_constraints

# Write the model
set name vcache_${mode}_$corner
write_timing_model -library_name $name -cell_name vcache $views_dir/$name.lib
puts "timing model: wrote $views_dir/$name.lib"
