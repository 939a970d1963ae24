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
  trim_hold_cells $margin
  set values [hold_summary [dict create]]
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

# Step the delay cells of hold repair down to the smallest that keeps the hold margin in both modes
# Hold repair sizes its delay cell at the endpoint's load and leaves the rest of the margin in place: at the tree
# stage of run N5 an HB4 (36 ps at the fast corner, 110 at the slow) on ret_valid's net left 44 ps of hold slack
# where 10 were asked, and the same cell took 110 ps of the 28 ps of setup slack into position_data, which routing
# then turned into a miss of 3.5 ps. Only cells with less functional setup slack than hold_trim_setup_ps are tried,
# smallest first, against the worst hold slack through the cell at either corner. Called in shift mode; the
# functional check comes first, and a cell that then misses in shift mode returns to its own size.
proc trim_hold_cells {margin} {
  read_mode_constraints func
  set delay_masters {}
  foreach name $::hold_delay_cells {
    lappend delay_masters [[ord::get_db] findMaster $name]
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set rank [lsearch -exact $delay_masters [$inst getMaster]]
    if {$rank <= 0} {
      continue
    }
    set setup [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$setup < $::hold_trim_setup_ps} {
      lappend candidates [list $inst $rank $setup]
    }
  }
  set trimmed {}
  foreach entry [lsort -real -index 2 $candidates] {
    lassign $entry inst rank setup
    set pin [get_pins [$inst getName]/Y]
    set original [$inst getMaster]
    for {set smaller 0} {$smaller < $rank} {incr smaller} {
      $inst swapMaster [lindex $delay_masters $smaller]
      if {[get_property $pin slack_min] >= $margin} {
        lappend trimmed $inst $original
        break
      }
    }
    if {[$inst getMaster] ne $original && [lsearch -exact $trimmed $inst] < 0} {
      $inst swapMaster $original
    }
  }
  read_mode_constraints shift
  set restored 0
  foreach {inst original} $trimmed {
    set pin [get_pins [$inst getName]/Y]
    if {[get_property $pin slack_min] < $margin} {
      $inst swapMaster $original
      incr restored
    }
  }
  puts "trim_hold_cells: [llength $candidates] delay cells under $::hold_trim_setup_ps ps of setup slack,\
    [expr {[llength $trimmed] / 2}] stepped down, $restored of them back to size for shift mode"
}
