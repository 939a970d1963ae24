# Flat port timing of the routed netlist view
source $::env(PLATFORM_TCL)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set check_dir $views_dir/check
file mkdir $check_dir
suppress_message STA 1212

# Nets that the SPEF may leave out
set unannotated_max 0

# Link the netlist with the cells of this corner alone
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set lib_$corner] {
  read_liberty $lib
}
read_verilog $views_dir/vcache.v
link_design vcache

# Read the mode's SDC without its input driver and its derates, before the wires
# The timing model was written without the driver, and write_timing_model sets the derates aside, so the
# model holds nominal delays for the top to derate. A port load set after the wires have been timed is left
# out until they are read again, so the SDC comes first.
set handle [open $views_dir/vcache_$mode.sdc]
set lines [split [read $handle] \n]
close $handle
set sdc $check_dir/vcache_${mode}_$corner.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}] \n]
close $handle
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
if {[regexp -line {^.*\[WARNING STA-[0-9]+\].*$} $log warning]} {
  error "check views flat: $sdc: $warning"
}

# Read the corner's parasitics and count the nets they leave out
# The clock tree's dummy loads drive no net, so the report lists their outputs too. Only drivers of a net count.
read_spef $views_dir/vcache_$corner.spef
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $log -> drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
  error "check views flat: no annotation counts in the report"
}
set floating 0
set nets {}
foreach {match name} [regexp -all -inline -line {^ (\S+)$} $log] {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] eq "NULL"} {
    incr floating
  } else {
    lappend nets $name
  }
}
if {$floating + [llength $nets] != $drivers + $partial} {
  error "check views flat: read [expr {$floating + [llength $nets]}] of [expr {$drivers + $partial}] listed drivers"
}
puts "check views flat: $corner $mode, [llength $nets] nets without parasitics (at most $unannotated_max),\
  $floating driver pins on no net"
if {[llength $nets] > $unannotated_max} {
  error "check views flat: vcache_$corner.spef leaves out the nets of {[lrange $nets 0 9]}"
}

# Write each port's direction and its worst setup and hold slack in ps
# A port that case analysis holds constant has no timing, which the table marks with a dash.
set handle [open $check_dir/flat_${mode}_$corner.txt w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set direction [get_property $port direction]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {[sta::pin_case_logic_value [sta::find_pin $name]] ne "X"} {
    set setup -
    set hold -
  }
  puts $handle "$name $direction $setup $hold"
  incr count
}
close $handle
puts "check views flat: wrote $check_dir/flat_${mode}_$corner.txt, $count ports"
