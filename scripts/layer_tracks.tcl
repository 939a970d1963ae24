# Signal tracks per layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Sum the track length that a set of shapes blocks, each shape being {first_track last_track start end}
proc blocked_length {shapes} {
  set starts [dict create]
  set ends [dict create]
  set id 0
  foreach shape $shapes {
    lassign $shape first last start end
    dict lappend starts $first $id
    dict lappend ends [expr {$last + 1}] $id
    set intervals($id) [list $start $end]
    incr id
  }

  # Sweep across the tracks, merging the intervals along each run of tracks with the same shapes
  set points [lsort -integer -unique [concat [dict keys $starts] [dict keys $ends]]]
  set active [dict create]
  set total 0
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set point [lindex $points $i]
    if {[dict exists $ends $point]} {
      foreach id [dict get $ends $point] {
        dict unset active $id
      }
    }
    if {[dict exists $starts $point]} {
      foreach id [dict get $starts $point] {
        dict set active $id $intervals($id)
      }
    }
    if {[dict size $active] == 0} {
      continue
    }
    set covered 0
    set reach {}
    foreach interval [lsort -integer -index 0 [dict values $active]] {
      lassign $interval start end
      if {$reach eq "" || $start > $reach} {
        set covered [expr {$covered + $end - $start}]
        set reach $end
      } elseif {$end > $reach} {
        set covered [expr {$covered + $end - $reach}]
        set reach $end
      }
    }
    set total [expr {$total + wide($covered) * ([lindex $points [expr {$i + 1}]] - $point)}]
  }
  return $total
}

# Collect the metal of each supply via once
set via_metal [dict create]
proc via_boxes {box} {
  global via_metal
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set name [$via getName]
  if {![dict exists $via_metal $name]} {
    set boxes {}
    foreach part [$via getBoxes] {
      if {[[$part getTechLayer] getType] eq "ROUTING"} {
        lappend boxes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
      }
    }
    dict set via_metal $name $boxes
  }
  lassign [$box getViaXY] x y
  set placed {}
  foreach part [dict get $via_metal $name] {
    lassign $part layer x0 y0 x1 y1
    lappend placed [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $placed
}

# List the rails, straps and via metal of the supply nets
set grid_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend grid_boxes {*}[via_boxes $box]
      } else {
        lappend grid_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# List the macro obstructions, and add the macros' supply pins to the grid
set obstruction_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "layer tracks: [$inst getName] is turned $orient"
  }
  set parts {}
  foreach box [$master getObstructions] {
    lappend parts obstruction $box
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend parts grid $box
        }
      }
    }
  }

  # Place each box in the block, mirrored as the macro is
  foreach {kind box} $parts {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} {
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    set rect [list [expr {[$outline xMin] + $x0}] [expr {[$outline yMin] + $y0}] [expr {[$outline xMin] + $x1}] \
      [expr {[$outline yMin] + $y1}]]
    set entry [list [[$box getTechLayer] getName] {*}$rect]
    if {$kind eq "grid"} {
      lappend grid_boxes $entry
    } else {
      lappend obstruction_boxes $entry
    }
  }
}
puts "layer tracks: [llength $grid_boxes] grid shapes, [llength $obstruction_boxes] macro obstructions"

# Turn a layer's boxes into blocked track ranges, keeping a wire's spacing and half its width clear
proc track_shapes {layer boxes tracks vertical length} {
  set name [$layer getName]
  set half_wire [expr {[$layer getWidth] / 2}]
  set end_spacing [$layer getSpacing]
  set shapes {}
  foreach box $boxes {
    lassign $box box_layer x0 y0 x1 y1
    if {$box_layer ne $name} {
      continue
    }
    if {$vertical} {
      lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
    } else {
      lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
    }
    set keep [expr {[$layer getSpacing [expr {$across1 - $across0}] [expr {$along1 - $along0}]] + $half_wire}]
    set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$across0 - $keep}]] + 1}]
    set last [lsearch -sorted -integer -bisect $tracks [expr {$across1 + $keep - 1}]]
    if {$last < $first} {
      continue
    }
    set start [expr {max(0, $along0 - $end_spacing - $half_wire)}]
    set end [expr {min($length, $along1 + $end_spacing + $half_wire)}]
    lappend shapes [list $first $last $start $end]
  }
  return $shapes
}

# Report each layer's tracks and the share that the grid and the macros leave to signals
set lines {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "layer tracks: no $layer_name tracks"
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [lsort -integer -unique [$grid getGridX]]
    set length [$die dy]
  } else {
    set tracks [lsort -integer -unique [$grid getGridY]]
    set length [$die dx]
  }
  set total [expr {wide([llength $tracks]) * $length}]
  set grid_shapes [track_shapes $layer $grid_boxes $tracks $vertical $length]
  set obstruction_shapes [track_shapes $layer $obstruction_boxes $tracks $vertical $length]
  set grid_blocked [blocked_length $grid_shapes]
  set all_blocked [blocked_length [concat $grid_shapes $obstruction_shapes]]
  set line [format "%-3s %-10s tracks %6d  grid %6.2f%%  macros %6.2f%%  signals %6.2f%%" $layer_name \
    [string tolower [$layer getDirection]] [llength $tracks] [expr {100.0 * $grid_blocked / $total}] \
    [expr {100.0 * ($all_blocked - $grid_blocked) / $total}] [expr {100.0 * ($total - $all_blocked) / $total}]]
  puts "layer tracks: $line"
  lappend lines $line
}

# Write the report
if {[info exists ::env(LAYER_REPORT)]} {
  set handle [open $::env(LAYER_REPORT) w]
  puts $handle [join $lines "\n"]
  close $handle
}
