# Timing model against flat port timing
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set check_dir $views_dir/check
set name vcache_${mode}_$corner
set library $views_dir/$name.lib
if {[info exists ::env(VIEWS_LIBRARY)]} {
  set library $::env(VIEWS_LIBRARY)
}

# Largest difference in ps between the model's and the flat slack at a port
# Input checks are single numbers and match to rounding. Output tables treat the wire to the pin as a lumped
# load, which leaves the model up to 3.2 ps early on the longest port wires. The faults that a model can carry
# are larger: derates on one side only made 37 ps, and a port load counted twice 12.6 ps. 5 ps lies between
# the two and stays under the hold uncertainty of 8 ps.
set tolerance_ps 5.0

# Read the flat port slacks
set handle [open $check_dir/flat_${mode}_$corner.txt]
set flat {}
foreach line [split [string trim [read $handle]] \n] {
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
set handle [open $check_dir/top_$name.v w]
puts $handle "module vcache_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  vcache block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle

# Read the model and time its ports with the mode's clock, port delays and loads alone
# Case analysis and the clock tree are inside the model, and the flat timing leaves the derates out as it does.
read_liberty $library
read_verilog $check_dir/top_$name.v
link_design vcache_top
set handle [open $views_dir/vcache_$mode.sdc]
set kept [lsearch -all -inline -regexp [split [read $handle] \n] \
  {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_input_delay|set_output_delay) }]
close $handle
set handle [open $check_dir/top_$name.sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $check_dir/top_$name.sdc

# Compare each port's setup and hold slack
# The model gives each output one clock-to-output delay, the longest, so its hold slack at an output is
# optimistic by the spread between the longest and shortest paths. That figure is reported and not checked.
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}
set worst [dict create input_setup {0 -} input_hold {0 -} output_setup {0 -} output_hold {0 -}]
set compared [dict create input_setup 0 input_hold 0 output_setup 0 output_hold 0]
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
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port $flat_slack $model_slack]
    }
    dict set figures $port $check [format "%8.1f %8.1f" $flat_slack $model_slack]
  }
}

# Report some ports of each edge and the worst difference of each kind
set failures [llength $unmatched]
puts [format "check views model: %s against flat timing, slack in ps, flat then model" $name]
foreach port {idx_valid idx_ready rst_n launch_ready launch_valid ret_valid ret_data[0] ret_credit tri_ready tri_valid
    tri_pos[383] attr_req_valid attr_rsp_data[511] attr_rel_slots[0] scan_in[0] scan_out[15]} {
  if {[dict exists $figures $port setup] && [dict exists $figures $port hold]} {
    puts [format "  %-20s setup %s   hold %s" $port [dict get $figures $port setup] [dict get $figures $port hold]]
  }
}
dict for {kind entry} $worst {
  lassign $entry difference port flat_slack model_slack
  set verdict [expr {abs($difference) <= $tolerance_ps && [dict get $compared $kind] > 0 ? "pass" : "FAIL"}]
  if {$kind eq "output_hold"} {
    set verdict note
  } elseif {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "check views model: %-4s %-12s %4d ports, worst difference %6.2f ps at %s (flat %s, model %s)" \
    $verdict $kind [dict get $compared $kind] $difference $port $flat_slack $model_slack]
}
foreach line [lrange $unmatched 0 9] {
  puts "check views model: FAIL timed on one side only: $line"
}
if {$failures} {
  error "check views model: $name differs from flat timing by more than $tolerance_ps ps at $failures checks"
}
puts "check views model: $name pass, setup and hold at every input and setup at every output within $tolerance_ps ps"
