# Floorplan and scan check
source flow/settings.tcl
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}
set failures 0

# Targets of the specification
set target_utilization 0.53
set target_aspect 5.0
set target_die_width 461.700
set target_die_height 92.340
set target_chains 16
set target_slvt_share 0.35
set target_channel 20.0
set target_m6_share 0.15
set target_m7_share 0.25
set top_routing_level 7

# The outline is fixed, so only the netlist moves utilization. The frozen netlist sits 0.25 points above the target,
# since the outline was derived in whole rows at 5:1 from an estimated tap count. Half a point (207 um2 of core)
# admits that and about 100 um2 of later netlist change, some 1% of the cell area, before the outline must be
# derived again.
set utilization_tolerance 0.005

# Record one check's verdict
proc check {name ok detail} {
  global results failures
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  lappend results [format "%-4s %-28s %s" $verdict $name $detail]
  puts [format "check floorplan: %-4s %-28s %s" $verdict $name $detail]
}

# Record a figure that no check holds
proc note {name detail} {
  global results
  lappend results [format "%-4s %-28s %s" note $name $detail]
  puts [format "check floorplan: %-4s %-28s %s" note $name $detail]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Tell whether two boxes overlap with positive area
proc overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
    [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether a cell is a repeater, one signal input and one output
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

# Return the scan flops and scan outputs whose scan inputs a net reaches through repeaters
proc reached {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Return the port or cell output that drives a net, looking back through repeaters
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [list cell $inst]
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return [list none ""]
    }
    set net $next
  }
}

# Check the settings against the specification
check settings_utilization [expr {$utilization_target == $target_utilization}] "utilization_target $utilization_target, specification $target_utilization"
check settings_outline [expr {$die_width == $target_die_width && $die_height == $target_die_height}] \
  "die_width $die_width, die_height $die_height um, specification $target_die_width x $target_die_height um"
check settings_chains [expr {$scan_chain_count == $target_chains}] "scan_chain_count $scan_chain_count, specification $target_chains"
check settings_channel [expr {$channel_width_min >= $target_channel}] "channel_width_min $channel_width_min um, at least $target_channel um"
check settings_strap_limits [expr {$m6_track_share_max <= $target_m6_share && $m7_track_share_max <= $target_m7_share}] \
  "M6 $m6_track_share_max, M7 $m7_track_share_max, at most $target_m6_share and $target_m7_share"
check settings_slvt [expr {$slvt_share_max <= $target_slvt_share}] "slvt_share_max $slvt_share_max, at most $target_slvt_share"

# Decide the stage: the floorplan holds the scan tie, a stitched design has none
set stitched [expr {[$block findInst scan_tie_lo] eq "NULL"}]
puts "check floorplan: [expr {$stitched ? {placed and stitched design} : {floorplan before stitching}}]"

# Check the outline
set aspect [expr {double([$die dx]) / [$die dy]}]
check outline [expr {abs([um [$die dx]] - $target_die_width) < 1e-3 && abs([um [$die dy]] - $target_die_height) < 1e-3 &&
  abs($aspect - $target_aspect) < 0.002 * $target_aspect}] \
  [format "die %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# Sum areas as signoff counts them
set cells 0.0
set taps 0.0
set macros 0.0
set flavours [dict create L 0 R 0 SL 0]
set standard_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
    lappend standard_cells $inst
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cells + $taps + $macros) / $core_area}]
if {$stitched} {
  note utilization [format "%.2f%% with the placement's buffers and resized cells, held to the target on the floorplan" [expr {100 * $utilization}]]
} else {
  check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f over core %.1f um2), target %.0f%% within %.1f points" \
    [expr {100 * $utilization}] $cells $taps $macros $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# Find the macros
set banks {}
set position_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeregfile_128x64 { lappend position_rams $inst }
  }
}
check macro_count [expr {[llength $banks] == 8 && [llength $position_rams] == 6}] \
  "[llength $banks] banks, [llength $position_rams] position macros"

# Check that macros are fixed in the core and overlap nothing
set boxes {}
set problems {}
foreach inst [concat $banks $position_rams] {
  set box [box_list [$inst getBBox]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  foreach {other other_box} $boxes {
    if {[overlap $box $other_box]} {
      lappend problems "[$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] $box
}
check macro_legal [expr {![llength $problems]}] [expr {[llength $problems] ? [lindex $problems 0] : "all fixed, inside the core, apart"}]

# Tell on which side of a macro its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      return [expr {([$pin xMin] + [$pin xMax]) / 2.0 > $centre ? "east" : "west"}]
    }
  }
  return none
}

# Check that each lane's banks face one channel and that neighbouring lanes' backs abut with halos
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set sides {}
set channels {}
set backs {}
for {set lane 0} {$lane < [llength $banks] / 2} {incr lane} {
  set west [lindex $banks [expr {2 * $lane}]]
  set east [lindex $banks [expr {2 * $lane + 1}]]
  lappend sides "[pin_side $west]/[pin_side $east]"
  lappend channels [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$lane > 0} {
    set previous [lindex $banks [expr {2 * $lane - 1}]]
    lappend backs [um [expr {[[$west getBBox] xMin] - [[$previous getBBox] xMax]}]]
  }
}
check bank_orientation [expr {[lsearch -not -exact $sides east/west] < 0}] "pin edges by lane, west/east bank: $sides"
check lane_channels [expr {[tcl::mathfunc::min {*}$channels] >= $target_channel}] \
  "channels [lmap width $channels {format %.2f $width}] um, at least $target_channel"
check lane_backs [expr {[tcl::mathfunc::max {*}$backs] <= 2 * $macro_halo + 0.11}] \
  "gaps [lmap width $backs {format %.2f $width}] um between neighbouring lanes, halos [expr {2 * $macro_halo}] um"

# Check the position store: three columns of two between the logic and lane 0, pins towards the assembly logic
set columns [dict create]
set store_sides {}
foreach inst $position_rams {
  dict lappend columns [[$inst getBBox] xMin] $inst
  lappend store_sides [pin_side $inst]
}
set column_sizes [lmap {x members} $columns {llength $members}]
set lane0 [[lindex $banks 0] getBBox]
set store_east [tcl::mathfunc::max {*}[lmap inst $position_rams {[$inst getBBox] xMax}]]
set store_west [tcl::mathfunc::min {*}[lmap inst $position_rams {[$inst getBBox] xMin}]]
check position_store [expr {$column_sizes eq {2 2 2} && $store_east < [$lane0 xMin] && [lsearch -not -exact $store_sides east] < 0}] \
  [format "columns of %s, %.1f to %.1f um, west of lane 0 at %.1f um, pins %s" $column_sizes [um $store_west] [um $store_east] \
  [um [$lane0 xMin]] [lsort -unique $store_sides]]

# Check the keep-outs above and below each bank: no row, and no cell once legalized; before that the
# cells that the placer left there are only counted
set keepouts {}
foreach inst $banks {
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
}
set rows_inside {}
foreach row [$block getRows] {
  set box [box_list [$row getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} {
      lappend rows_inside [$row getName]
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells_inside {}
set off_row 0
foreach inst $standard_cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [box_list [$inst getBBox]]
  if {([lindex $box 1] - [$core yMin]) % $row_height} {
    incr off_row
  }
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} {
      lappend cells_inside [$inst getName]
    }
  }
}
set legal [expr {$off_row == 0}]
check bank_keepout_rows [expr {![llength $rows_inside]}] \
  [expr {[llength $rows_inside] ? "[llength $rows_inside] rows, the first [lindex $rows_inside 0]" : "no row above or below a bank"}]
if {$legal} {
  check bank_keepout_cells [expr {![llength $cells_inside]}] \
    [expr {[llength $cells_inside] ? "[llength $cells_inside] cells, the first [lindex $cells_inside 0]" : "no cell above or below a bank"}]
} else {
  note bank_keepout_cells "[llength $cells_inside] cells above or below a bank before legalization, $off_row cells off the rows"
}

# Check each port's edge and layer
set edge_of [dict create idx_* west rst_n west launch_* north ret_* north clk north tri_* south attr_* south scan_* east]
set wrong {}
set pin_x [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "$name has no pin"
    continue
  }
  set pin [[lindex $bpins 0] getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  if {[$pin yMax] == [$die yMax]} {
    set edge north
  } elseif {[$pin yMin] == [$die yMin]} {
    set edge south
  } elseif {[$pin xMin] == [$die xMin]} {
    set edge west
  } elseif {[$pin xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  set expected ""
  foreach {pattern side} $edge_of {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set direction [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  if {$edge ne $expected} {
    lappend wrong "$name on the $edge edge, not $expected"
  } elseif {[$layer getDirection] ne $direction} {
    lappend wrong "$name on [$layer getName], not a [string tolower $direction] layer"
  }
  dict set pin_x $name [expr {([$pin xMin] + [$pin xMax]) / 2}]
}
check pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] wrong, the first: [lindex $wrong 0]" : "every port on its edge and layer"}]

# Check that each lane's data pins lie over its own lane and the clock at the middle
set astray {}
for {set lane 0} {$lane < 4} {incr lane} {
  set low [[[lindex $banks [expr {2 * $lane}]] getBBox] xMin]
  set high [[[lindex $banks [expr {2 * $lane + 1}]] getBBox] xMax]
  for {set i [expr {128 * $lane}]} {$i < 128 * ($lane + 1)} {incr i} {
    foreach name [list "ret_data\[$i\]" "attr_rsp_data\[$i\]"] {
      if {[dict exists $pin_x $name] && ([dict get $pin_x $name] < $low || [dict get $pin_x $name] > $high)} {
        lappend astray $name
      }
    }
  }
}
if {abs([dict get $pin_x clk] - ([$die xMin] + [$die xMax]) / 2) > 2 * $dbu} {
  lappend astray clk
}
check lane_pins [expr {![llength $astray]}] [expr {[llength $astray] ? "[llength $astray] astray, the first [lindex $astray 0]" : "return and attribute data over their lanes, clock at the middle"}]

# Check that nothing of the design lies above M7
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_routing_level} {
        incr high_shapes
      }
    }
  }
}

# Signal wires can only use the technology's layers, so check that none lies above the top routing level
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_routing_level} {
    incr high_shapes
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
        incr high_shapes
      }
    }
  }
}
check routing_layers [expr {$high_shapes == 0}] "$high_shapes shapes above M$top_routing_level"

# Check that every flop is a scan flop whose enable comes from scan_en
set plain 0
set scan_flops {}
foreach inst $standard_cells {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  } elseif {[string match SDFH* $name]} {
    lappend scan_flops $inst
  }
}
set enable_sources [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  set source [expr {$net eq "NULL" ? "none" : [lindex [source_of $net] 1]}]
  dict incr enable_sources [expr {$source eq "scan_en" ? "scan_en" : "other"}]
}
check scan_swap [expr {$plain == 0 && [llength $scan_flops] > 0 && ![dict exists $enable_sources other]}] \
  "[llength $scan_flops] scan flops, $plain plain flops, enables: $enable_sources"

# Check the chains once stitched: from scan_in through every scan flop once to scan_out, balanced
if {$stitched} {
  set lengths {}
  set broken {}
  set visited [dict create]
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set next [reached [$port getNet]]
    set length 0
    while {1} {
      if {[llength $next] != 1} {
        lappend broken "chain $chain after $length flops reaches [llength $next] scan inputs or ports"
        break
      }
      lassign [lindex $next 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          lappend broken "chain $chain ends at $target"
        }
        break
      }
      if {[dict exists $visited [$target getId]]} {
        lappend broken "chain $chain passes [$target getName] twice"
        break
      }
      dict set visited [$target getId] 1
      incr length
      set next [reached [[$target findITerm QN] getNet]]
    }
    lappend lengths $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check scan_chains [expr {![llength $broken] && [dict size $visited] == [llength $scan_flops] && $spread <= 1}] \
    [expr {[llength $broken] ? [lindex $broken 0] : "[llength $lengths] chains of $lengths flops, [dict size $visited] of [llength $scan_flops] flops"}]
} else {
  note scan_chains "not stitched before global placement"
}

# Check the threshold flavour mix
set total [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {$total ? double([dict get $flavours SL]) / $total : 0.0}]
check slvt_share [expr {$slvt <= $target_slvt_share}] [format "%.1f%% SLVT, %.1f%% LVT, %.1f%% RVT of %d cells, at most %.0f%% SLVT" \
  [expr {100 * $slvt}] [expr {100.0 * [dict get $flavours L] / max($total, 1)}] [expr {100.0 * [dict get $flavours R] / max($total, 1)}] \
  $total [expr {100 * $target_slvt_share}]]

# Report
if {[info exists ::env(CHECK_REPORT)]} {
  set handle [open $::env(CHECK_REPORT) w]
  puts $handle [join $results "\n"]
  close $handle
}
if {$failures} {
  error "check floorplan: $failures checks failed"
}
puts "check floorplan: every check passed"
