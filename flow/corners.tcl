# Two-corner set-up

# Read the technology, the cells and the macros at the slow and fast corners
# The macros have a typical view only, which the SDC derates by 10%, so it serves both corners.
proc read_libraries_corners {} {
  define_corners slow fast
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::lib_ss {
    read_liberty -corner slow $lib
  }
  foreach lib $::lib_ff {
    read_liberty -corner fast $lib
  }
}

# Open the checkpoint of an earlier stage at both corners
proc read_stage_corners {name} {
  read_libraries_corners
  read_db $::flow_dir/$name.odb
  exclude_cells
}

# Read the SDC of a mode, the functional one by default
# The platform's RC script, which the SDC read ends with, estimates clock wires at 51 ohm/um. The tree runs
# mainly on M5, at 19 ohm/um, so its wires are estimated on M5 after every read.
# Reading an SDC again after the tree builder or a repair left the scan enable's case analysis without effect, so
# the case is set afresh and checked.
proc read_mode_constraints {{mode func}} {
  set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/vcache_$mode.sdc
  read_constraints
  set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/vcache_func.sdc
  set_wire_rc -clock -layer $::clock_wire_layer
  set value [expr {$mode eq "shift" ? 1 : 0}]
  unset_case_analysis [get_ports $::scan_enable_port]
  set_case_analysis $value [get_ports $::scan_enable_port]
  set seen [sta::pin_case_logic_value [sta::find_pin $::scan_enable_port]]
  if {$seen ne $value} {
    error "scan enable case analysis is '$seen' after reading the $mode SDC, not $value"
  }
}

# Buffer the scan enable and the other static nets
# Both modes hold scan_en by case analysis, which leaves its net of some 11,000 pins unbuffered. Freeing it for
# the electrical repair alone buffers it, while setup repair still treats it as static, as it is in both modes.
# The slew margin leaves room for detours: a routed net of 109 loads came out 8% over the limit without it.
proc repair_static_nets {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  repair_design -slew_margin $::slew_margin_pct
  set_case_analysis 0 [get_ports $::scan_enable_port]
}

# Repair hold in both modes
# Functional mode checks the data inputs of the scan flops, shift mode the chain through their scan inputs.
# The platform bars every *xp* cell, the hold delay cells among them. Hold repair alone may use them, since
# one delay cell replaces two or three buffers on the short paths between neighbouring scan flops.
# The repair takes its one hold cell from the least leaky flavour, so the delay cells are freed in RVT. Freed
# in LVT only, they were passed over for RVT BUFx2, and 10,800 of those crowded the lanes' channels.
# Shift mode's slow clock leaves every path thousands of ps of setup slack, so its repair keeps the difference
# of the two periods as setup margin. Without it, a 167 ps delay cell went onto tri_ready's functional path.
proc repair_hold_both_modes {margin} {
  set delay_cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $delay_cells
  read_mode_constraints func
  repair_timing -hold -hold_margin $margin
  read_mode_constraints shift
  set shift_period [get_property [get_clocks clk] period]
  if {$shift_period <= $::clock_period_ps} {
    error "shift clock period $shift_period is not above the functional $::clock_period_ps ps"
  }
  repair_timing -hold -hold_margin $margin -setup_margin [expr {$shift_period - $::clock_period_ps}]
  set sizing [size_hold_cells $margin]
  read_mode_constraints shift
  set values [hold_summary $sizing]
  read_mode_constraints func
  set_dont_use $delay_cells
  return $values
}

# Add the worst hold slack at the fast corner to a stage report
proc hold_summary {values} {
  set worst [sta::worst_slack_cmd min]
  set total [sta::total_negative_slack_cmd min]
  dict set values hold_wns_ps [format %.1f [sta::time_sta_ui [expr {min($worst, 0.0)}]]]
  dict set values hold_tns_ps [format %.1f [sta::time_sta_ui $total]]
  dict set values hold_worst_ps [format %.1f [sta::time_sta_ui $worst]]
  return $values
}

# Size every hold delay cell in place, at its own load and in its own paths
# Hold repair picks HB4 throughout (the best delay for its area) and checks its slow delay against setup at the
# endpoint pin's load, not at the net that the cell then drives: in trial E4 two HB4 cells drove 9.5 and 12.6 fF at
# 219 and 250 ps and broke setup by 106 ps. Each cell is therefore timed where it stands, at both corners: stepped
# down while the worst hold slack through it keeps the margin, up while it misses, and down again where its slow
# delay takes the setup slack through it below hold_setup_floor_ps, which leaves that hold miss to the routed repair.
# Functional mode goes first; shift mode then steps up the cells whose scan paths miss, each judged again for setup
# in functional mode.
proc size_hold_cells {margin} {
  set masters {}
  foreach name $::hold_delay_cells {
    lappend masters [[ord::get_db] findMaster $name]
  }
  set top [expr {[llength $masters] - 1}]
  set cells {}
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set rank [lsearch -exact $masters [$inst getMaster]]
    if {$rank >= 0} {
      lappend cells $inst
      dict set before [$inst getName] $rank
    }
  }

  # Size in functional mode
  read_mode_constraints func
  set floor $::hold_setup_floor_ps
  set setup_short {}
  foreach inst $cells {
    set pin [get_pins [$inst getName]/Y]
    set rank [lsearch -exact $masters [$inst getMaster]]
    if {[get_property $pin slack_min] >= $margin} {
      while {$rank > 0} {
        $inst swapMaster [lindex $masters [expr {$rank - 1}]]
        if {[get_property $pin slack_min] < $margin} {
          $inst swapMaster [lindex $masters $rank]
          break
        }
        incr rank -1
      }
    } else {
      while {$rank < $top && [get_property $pin slack_min] < $margin} {
        incr rank
        $inst swapMaster [lindex $masters $rank]
      }
    }
    while {$rank > 0 && [get_property $pin slack_max] < $floor} {
      incr rank -1
      $inst swapMaster [lindex $masters $rank]
    }
    if {[get_property $pin slack_max] < $floor} {
      lappend setup_short [$inst getName]
    }
  }

  # Step up for the scan paths, then check each step against functional setup
  read_mode_constraints shift
  set raised {}
  foreach inst $cells {
    set pin [get_pins [$inst getName]/Y]
    set rank [lsearch -exact $masters [$inst getMaster]]
    set start $rank
    while {$rank < $top && [get_property $pin slack_min] < $margin} {
      incr rank
      $inst swapMaster [lindex $masters $rank]
    }
    if {$rank > $start} {
      lappend raised $inst $start
    }
  }
  read_mode_constraints func
  set lowered 0
  foreach {inst start} $raised {
    set pin [get_pins [$inst getName]/Y]
    set rank [lsearch -exact $masters [$inst getMaster]]
    while {$rank > $start && [get_property $pin slack_max] < $floor} {
      incr rank -1
      $inst swapMaster [lindex $masters $rank]
      incr lowered
    }
  }

  # Count the changes
  set down 0
  set up 0
  set sizes [dict create]
  foreach inst $cells {
    set rank [lsearch -exact $masters [$inst getMaster]]
    set old [dict get $before [$inst getName]]
    if {$rank < $old} {
      incr down
    } elseif {$rank > $old} {
      incr up
    }
    dict incr sizes [lindex $::hold_delay_cells $rank]
  }
  puts "size_hold_cells: [llength $cells] delay cells timed in place, $down stepped down, $up stepped up,\
    [expr {[llength $raised] / 2}] raised for shift mode ($lowered steps of them taken back for setup),\
    [llength $setup_short] under $floor ps of setup slack at the smallest size"
  puts "size_hold_cells: [lsort -stride 2 -index 0 $sizes]"
  return [dict create delay_cells [llength $cells] delay_cells_down $down delay_cells_up $up \
    delay_cells_setup_short [llength $setup_short]]
}
