# Timing model against flat port timing
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set check_dir $views_dir/check
set top_dir $check_dir
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
  set top_dir $::env(VIEWS_CHECK_DIR)
}
file mkdir $top_dir
set name vcache_${mode}_$corner
set library $views_dir/$name.lib
set early_library $views_dir/${name}_early.lib
if {[info exists ::env(VIEWS_LIBRARY)]} {
  set library $::env(VIEWS_LIBRARY)
}
if {[info exists ::env(VIEWS_EARLY_LIBRARY)]} {
  set early_library $::env(VIEWS_EARLY_LIBRARY)
}

# Largest amount in ps by which the model's slack at a port may exceed the flat slack
# Input checks are single numbers and match to rounding. Output tables treat the wire to the pin as a lumped
# load, which left the model up to 5.4 ps early on the longest port wire (trial G2, at FF) until flow/timing_model.tcl
# corrected each table at the port's own load; the same database then read within 0.9 ps. The faults that a model
# can carry are larger: derates on one side only made 37 ps, and a port load counted twice 12.6 ps. 5 ps lies between
# the two and stays under the hold uncertainty of 8 ps. A model more pessimistic than flat timing passes.
set tolerance_ps 5.0

# On-chip variation that a top applies to the models' delay arcs
set top_early 0.95
set top_late 1.05

# Read the flat port slacks
set handle [open $check_dir/flat_${mode}_$corner.txt]
set flat {}
foreach line [split [string trim [read $handle]] \n] {
  if {[llength $line] != 6} {
    error "check views model: unparsed line in flat_${mode}_$corner.txt: $line"
  }
  lassign $line port direction setup hold
  dict set flat $port [list $direction $setup $hold]
}
close $handle
if {[dict size $flat] == 0} {
  error "check views model: no flat port timing in $check_dir/flat_${mode}_$corner.txt"
}

# Write a top that holds the model alone, with each bus whole
set buses {}
dict for {port entry} $flat {
  set base $port
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $port -> base bit
  dict lappend buses $base $bit
  dict set directions $base [lindex $entry 0]
}
dict set buses clk {""}
dict set directions clk input
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range ""
  if {[lindex $bits 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set handle [open $top_dir/top_$name.v w]
puts $handle "module vcache_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  vcache block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle

# Read the late and the early model and time their ports with the corner's clock, port delays and loads
# Case analysis and the clock tree are inside the models. The top's own derate applies to delays, not to checks.
read_liberty -max $library
read_liberty -min $early_library
read_verilog $top_dir/top_$name.v
link_design vcache_top
set handle [open $views_dir/$name.sdc]
set kept [lsearch -all -inline -regexp [split [read $handle] \n] \
  {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_input_delay|set_output_delay) }]
close $handle
set handle [open $top_dir/top_$name.sdc w]
lappend kept "set_timing_derate -early $top_early" "set_timing_derate -late $top_late"
puts $handle [join $kept \n]
close $handle
read_sdc $top_dir/top_$name.sdc

# Compare each port's setup and hold slack
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}
set kinds {input_setup input_hold output_setup output_hold}
set optimistic [dict create]
set pessimistic [dict create]
foreach kind $kinds {
  dict set optimistic $kind {-1e30 - - -}
  dict set pessimistic $kind {1e30 - - -}
  dict set compared $kind 0
}
set unmatched {}
set figures {}
dict for {port entry} $flat {
  lassign $entry direction flat_setup flat_hold
  set object [get_ports $port]
  set model_setup [get_property $object slack_max]
  set model_hold [get_property $object slack_min]
  foreach {check flat_slack model_slack} [list setup $flat_setup $model_setup hold $flat_hold $model_hold] {
    if {[timed $flat_slack] != [timed $model_slack]} {
      lappend unmatched "$port $check flat $flat_slack model $model_slack"
    }
    if {![timed $flat_slack] || ![timed $model_slack]} {
      continue
    }
    set kind ${direction}_$check
    dict incr compared $kind
    set difference [expr {$model_slack - $flat_slack}]
    if {$difference > [lindex [dict get $optimistic $kind] 0]} {
      dict set optimistic $kind [list $difference $port $flat_slack $model_slack]
    }
    if {$difference < [lindex [dict get $pessimistic $kind] 0]} {
      dict set pessimistic $kind [list $difference $port $flat_slack $model_slack]
    }
    dict set figures $port $check [format "%8.1f %8.1f" $flat_slack $model_slack]
  }
}

# Report some ports of each edge and the extremes of each kind
set failures [llength $unmatched]
puts [format "check views model: %s and %s_early against flat timing, slack in ps, flat then model" $name $name]
foreach port {idx_valid idx_ready rst_n launch_ready launch_valid ret_valid ret_data[0] ret_credit tri_ready tri_valid
    tri_pos[383] attr_req_valid attr_rsp_valid attr_rsp_data[511] attr_rel_slots[0] scan_en scan_in[0] scan_out[15]} {
  if {[dict exists $figures $port setup] && [dict exists $figures $port hold]} {
    puts [format "  %-20s setup %s   hold %s" $port [dict get $figures $port setup] [dict get $figures $port hold]]
  }
}
foreach kind $kinds {
  lassign [dict get $optimistic $kind] difference port flat_slack model_slack
  set verdict [expr {$difference <= $tolerance_ps && [dict get $compared $kind] > 0 ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lassign [dict get $pessimistic $kind] low low_port
  puts [format "check views model: %-4s %-12s %4d ports, model at most %6.2f ps above flat at %s (flat %s, model %s),\
    at least %6.2f at %s" $verdict $kind [dict get $compared $kind] $difference $port $flat_slack $model_slack \
    $low $low_port]
}
foreach line [lrange $unmatched 0 9] {
  puts "check views model: FAIL timed on one side only: $line"
}
if {$failures} {
  error "check views model: $name reads more than $tolerance_ps ps better than flat timing at $failures checks"
}
puts "check views model: $name pass, setup and hold at every port within $tolerance_ps ps of flat timing or below it"
