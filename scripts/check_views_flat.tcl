# Flat port timing of the routed netlist view
source $::env(PLATFORM_TCL)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set check_dir $views_dir/check
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
  set check_dir $::env(VIEWS_CHECK_DIR)
}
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

# Read the corner's SDC without its input driver, before the wires
# The timing models were written without the driver, so the table for them leaves it out too, and the driver is
# added for the second table. A port load set after the wires have been timed is left out until they are read
# again, so the SDC comes first. The derates stay, since the models carry the block's own.
set sdc_file $views_dir/vcache_${mode}_$corner.sdc
if {[info exists ::env(VIEWS_SDC)]} {
  set sdc_file $::env(VIEWS_SDC)
}
set handle [open $sdc_file]
set lines [split [read $handle] \n]
close $handle
set driver_lines [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\M}]
if {![llength $driver_lines]} {
  error "check views flat: $sdc_file sets no driving cell"
}
set sdc $check_dir/vcache_${mode}_$corner.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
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

# Write each port's direction and its worst setup and hold slack in ps, without and then with the driver
# A port that case analysis holds constant has no timing, which the table marks with a dash.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[sta::pin_case_logic_value [sta::find_pin $name]] ne "X"} {
      set setup -
      set hold -
    }
    dict set slacks $name [list [get_property $port direction] $setup $hold]
  }
  return $slacks
}
set bare [port_slacks]
foreach line $driver_lines {
  eval $line
}
set driven [port_slacks]

# Fail on any port that misses setup or hold against the corner's SDC with its driver
set failing {}
set worst {setup {1e30 -} hold {1e30 -}}
dict for {name entry} $driven {
  lassign $entry direction setup hold
  foreach check {setup hold} slack [list $setup $hold] {
    if {$slack eq "-"} {
      continue
    }
    if {$slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $name]
    }
    if {$slack < 0} {
      lappend failing "$name $check [format %.1f $slack]"
    }
  }
}
foreach check {setup hold} {
  lassign [dict get $worst $check] slack name
  puts [format "check views flat: %s %s, least %s slack at a port %.1f ps (%s) against %s" \
    $corner $mode $check $slack $name [file tail $sdc_file]]
}
if {[llength $failing]} {
  error "check views flat: [llength $failing] port checks miss against [file tail $sdc_file]: [lrange $failing 0 9]"
}

set handle [open $check_dir/flat_${mode}_$corner.txt w]
dict for {name entry} $bare {
  lassign $entry direction setup hold
  lassign [dict get $driven $name] direction driven_setup driven_hold
  puts $handle "$name $direction $setup $hold $driven_setup $driven_hold"
}
close $handle
puts "check views flat: wrote $check_dir/flat_${mode}_$corner.txt, [dict size $bare] ports"
