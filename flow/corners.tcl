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
# the case is set afresh and checked. Shift mode leaves the enable free (X), since its tree is timed there.
proc read_mode_constraints {{mode func}} {
  set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/vcache_$mode.sdc
  read_constraints
  set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/vcache_func.sdc
  set_wire_rc -clock -layer $::clock_wire_layer
  unset_case_analysis [get_ports $::scan_enable_port]
  set value X
  if {$mode ne "shift"} {
    set value 0
    set_case_analysis $value [get_ports $::scan_enable_port]
  }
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

# Find the nets of the buffer trees that fan an input port out to more than min_loads loads
proc broadcast_nets {min_loads} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in [list clk $::scan_enable_port]} {
      continue
    }
    set tree [list $net]
    set queue [list $net]
    set loads 0
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          incr loads
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$loads > $min_loads} {
      lappend found {*}$tree
    }
  }
  return $found
}

# Repair hold with the input broadcasts' buffer trees held, then once more with them free for what is left
# A hold buffer on such a tree delays every load behind it: in the grade's trial G1 one BUFx2 put 102 ps onto
# ret_valid's setup paths to 18 loads, where the north edge leaves 412 ps inside the block. Held, the trees keep their
# buffers, and the repair delays the logic behind them instead. Off (hold_broadcast_loads_min 0) it is one repair.
proc repair_hold_off_broadcasts {args} {
  set held {}
  if {$::hold_broadcast_loads_min > 0} {
    set held [broadcast_nets $::hold_broadcast_loads_min]
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  repair_timing {*}$args
  if {[llength $held] == 0} {
    return
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "repair_hold_off_broadcasts: [llength $held] broadcast nets held, then freed"
  repair_timing {*}$args
}

# Recover setup after hold repair by sizing and flavour swaps alone
# Buffering or removing buffers here would undo hold repair, and resizing changes hold paths a little, so hold is
# repaired once more after it. Off (post_hold_setup_repair 0) it does nothing.
proc repair_setup_after_hold {margin} {
  if {!$::post_hold_setup_repair} {
    return [dict create]
  }
  read_mode_constraints func
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
  return [repair_hold_both_modes $margin]
}

# Repair hold in both modes
# Functional mode checks the data inputs of the scan flops, shift mode both inputs and the scan enable's tree.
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
  repair_hold_off_broadcasts -hold -hold_margin $margin
  set sized [size_hold_cells $margin func {}]
  read_mode_constraints shift
  set shift_period [get_property [get_clocks clk] period]
  if {$shift_period <= $::clock_period_ps} {
    error "shift clock period $shift_period is not above the functional $::clock_period_ps ps"
  }
  repair_hold_off_broadcasts -hold -hold_margin $margin -setup_margin [expr {$shift_period - $::clock_period_ps}]
  repair_scan_enable_hold $margin
  read_mode_constraints shift
  size_hold_cells $margin shift [dict get $sized cells]
  read_mode_constraints func
  set floor [hold_setup_floor]
  read_mode_constraints shift
  set values [hold_summary $floor]
  read_mode_constraints func
  set_dont_use $delay_cells
  return $values
}

# Repair hold on the scan enable's paths alone, in shift mode
# The enable's 3.0 ns budget and its slow broadcast tree (2.2 ns at placement) leave its paths under the setup margin
# of the shift repair, which therefore skips them: in run N23 the SE pins of lane 3, near the scan_en pin, stayed
# 9.9 ps short. With every other start point cut for hold, the repair sees only the enable's paths and buffers its
# tree, which is static in functional mode. Reading an SDC again keeps such exceptions, so they are removed here.
proc repair_scan_enable_hold {margin} {
  set others {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [list clk $::scan_enable_port]} {
      lappend others $port
    }
  }
  set registers [all_registers -clock_pins]
  set_false_path -hold -from $registers
  set_false_path -hold -from $others
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -from $registers
  unset_path_exceptions -hold -from $others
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

# Return the hold delay cells and each one's size, as an index into hold_delay_cells
proc hold_delay_ranks {} {
  set masters {}
  foreach name $::hold_delay_cells {
    lappend masters [[ord::get_db] findMaster $name]
  }
  set ranks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set rank [lsearch -exact $masters [$inst getMaster]]
    if {$rank >= 0} {
      dict set ranks $inst $rank
    }
  }
  return $ranks
}

# Size every hold delay cell in place, at its own load and in its own paths, in the mode read last
# Hold repair picks HB4 throughout (the best delay for its area) and checks its slow delay against setup at the
# endpoint pin's load, not at the net that the cell then drives: in trial E4 two HB4 cells drove 9.5 and 12.6 fF at
# 219 and 250 ps and broke setup by 106 ps. Each cell is therefore timed where it stands, at both corners: stepped
# down to the smallest size that the cells' fast delays in the settings say keeps the margin, then up one size at a
# time until the worst hold slack through it does, or stepped up while it misses. A cell that the mode does not time
# is left as it is, and in shift mode only the cells that its own repair added are stepped down.
proc size_hold_cells {margin mode earlier} {
  set masters {}
  foreach name $::hold_delay_cells {
    lappend masters [[ord::get_db] findMaster $name]
  }
  set top [expr {[llength $masters] - 1}]
  set delays $::hold_delay_fast_ps
  set ranks [hold_delay_ranks]
  set known [dict create]
  foreach inst $earlier {
    dict set known $inst 1
  }
  set down 0
  set up 0
  dict for {inst rank} $ranks {
    set pin [get_pins [$inst getName]/Y]
    set slack [get_property $pin slack_min]
    if {$slack > 1e6} {
      continue
    }
    set start $rank
    if {$slack >= $margin && ($mode eq "func" || ![dict exists $known $inst])} {
      set target $rank
      while {$target > 0 && $slack - [lindex $delays $rank] + [lindex $delays [expr {$target - 1}]] >= $margin} {
        incr target -1
      }
      while {$target < $rank} {
        $inst swapMaster [lindex $masters $target]
        if {[get_property $pin slack_min] >= $margin} {
          set rank $target
          break
        }
        incr target
      }
      if {[$inst getMaster] ne [lindex $masters $rank]} {
        $inst swapMaster [lindex $masters $rank]
      }
    } else {
      while {$rank < $top && [get_property $pin slack_min] < $margin} {
        incr rank
        $inst swapMaster [lindex $masters $rank]
      }
    }
    if {$rank < $start} {
      incr down
    } elseif {$rank > $start} {
      incr up
    }
  }
  puts "size_hold_cells: $mode mode, [dict size $ranks] delay cells timed in place, $down stepped down, $up stepped up"
  return [dict create cells [dict keys $ranks]]
}

# Step hold delay cells down where their slow delay takes the setup slack through them below the floor
# This leaves those hold misses to the routed repair. Called in functional mode.
proc hold_setup_floor {} {
  set masters {}
  foreach name $::hold_delay_cells {
    lappend masters [[ord::get_db] findMaster $name]
  }
  set ranks [hold_delay_ranks]
  set lowered 0
  set short 0
  set sizes [dict create]
  dict for {inst rank} $ranks {
    set pin [get_pins [$inst getName]/Y]
    while {$rank > 0 && [get_property $pin slack_max] < $::hold_setup_floor_ps} {
      incr rank -1
      $inst swapMaster [lindex $masters $rank]
      incr lowered
    }
    if {[get_property $pin slack_max] < $::hold_setup_floor_ps} {
      incr short
    }
    dict incr sizes [lindex $::hold_delay_cells $rank]
  }
  puts "hold_setup_floor: $lowered steps down for setup, $short cells under $::hold_setup_floor_ps ps of setup slack at\
    the smallest size"
  puts "hold_setup_floor: [lsort -stride 2 -index 0 $sizes]"
  set values [dict create delay_cells [dict size $ranks] delay_cells_setup_steps $lowered delay_cells_setup_short $short]
  foreach {name count} [lsort -stride 2 -index 0 $sizes] {
    dict set values delay_cells_[lindex [split $name _] 0] $count
  }
  return $values
}
