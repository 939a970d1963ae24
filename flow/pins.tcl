# Pin placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set pin_orders [dict create north {} south {} west {} east {}]
set reserved [dict create north {} south {} west {} east {}]

# Read the first track and the pitch of a layer along its preferred direction
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# Expand bus names to their bits, lowest first
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Place pins in order along an edge, centred at a position or starting at one, on every step-th track,
# passing over the tracks near pins placed alone
proc place_edge_pins {edge names position step {anchor centre}} {
  global pin_orders pin_layer_vertical pin_layer_horizontal pin_length die_x1 die_y1
  if {$edge in {north south}} {
    set layer $pin_layer_vertical
  } else {
    set layer $pin_layer_horizontal
  }
  lassign [track_grid $layer] origin pitch
  set spacing [expr {$step * $pitch}]
  if {$anchor eq "centre"} {
    set position [expr {$position - ([llength $names] - 1) * $spacing / 2}]
  }
  set along [expr {$origin + ceil(($position - $origin) / $pitch - 1e-6) * $pitch}]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set inset [expr {$pin_length / 2}]
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
    while {[near_reserved $edge $along $pitch]} {
      set along [expr {$along + $pitch}]
    }
    switch $edge {
      north { set location [list $along [expr {$die_y1 - $inset}]]; set size [list $width $pin_length] }
      south { set location [list $along $inset]; set size [list $width $pin_length] }
      west { set location [list $inset $along]; set size [list $pin_length $width] }
      east { set location [list [expr {$die_x1 - $inset}] $along]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    dict lappend pin_orders $edge [list $name $layer {*}$location]
    set along [expr {$along + $spacing}]
  }
}

# Tell whether a track lies within four tracks of a pin placed alone
proc near_reserved {edge along pitch} {
  foreach point [dict get $::reserved $edge] {
    if {abs($point - $along) < 4 * $pitch} {
      return 1
    }
  }
  return 0
}

# Place a pin alone and keep its neighbourhood free
proc place_single_pin {edge name position} {
  global reserved
  place_edge_pins $edge [list $name] $position 1
  dict lappend reserved $edge [lindex [dict get $::pin_orders $edge] end [expr {$edge in {north south} ? 2 : 3}]]
}

# Find the lane channels between the banks' pin edges
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set bank_boxes [lsort -real -index 0 $bank_boxes]
set channel_centres {}
for {set lane 0} {$lane < 4} {incr lane} {
  set west_edge [lindex $bank_boxes [expr {2 * $lane}] 1]
  set east_edge [lindex $bank_boxes [expr {2 * $lane + 1}] 0]
  lappend channel_centres [expr {($west_edge + $east_edge) / 2}]
}
set lane0_west [lindex $bank_boxes 0 0]

# Find the position store's extent
set store_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend store_boxes [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
set store_west [tcl::mathfunc::min {*}$store_boxes]
set store_east [tcl::mathfunc::max {*}$store_boxes]

# Place index fetch and reset on the west edge
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set west_pins [concat rst_n idx_valid idx_ready idx_config [bits idx_keep 2] idx_last [bits idx_data 64]]
place_edge_pins west $west_pins [expr {($core_y0 + $core_y1) / 2}] $bus_pin_tracks

# Place the clock at the middle of the north edge
place_single_pin north clk [expr {$die_x1 / 2}]

# Place the launch port above the launch logic, at the east end of the logic region
set launch_pins [concat launch_valid launch_ready launch_last [bits launch_data 64]]
place_edge_pins north $launch_pins [expr {$core_x0 + $launch_pin_center * $logic_width}] $bus_pin_tracks

# Place the return control just west of lane 0, where its register stage sits
set return_control [concat ret_valid [bits ret_slot 7] [bits ret_beat 2] ret_last ret_credit]
set span [expr {([llength $return_control] + 1) * $control_pin_tracks * [lindex [track_grid $pin_layer_vertical] 1]}]
place_edge_pins north $return_control [expr {$lane0_west - $span}] $control_pin_tracks start

# Place each lane's return data above its channel and its attribute data below it
for {set lane 0} {$lane < 4} {incr lane} {
  set centre [lindex $channel_centres $lane]
  set return_bits {}
  set attribute_bits {}
  for {set i [expr {128 * $lane}]} {$i < 128 * ($lane + 1)} {incr i} {
    lappend return_bits "ret_data\[$i\]"
    lappend attribute_bits "attr_rsp_data\[$i\]"
  }
  place_edge_pins north $return_bits $centre $bus_pin_tracks
  if {$lane == 0} {
    set attribute_bits [concat attr_rsp_valid $attribute_bits]
  }
  place_edge_pins south $attribute_bits $centre $bus_pin_tracks
}

# Place attribute requests and releases at the west end of the south edge, below the counts
set release_pins [concat attr_req_valid attr_req_ready [bits attr_req_slot 7] [bits attr_req_beat 2] \
  attr_rel_valid [bits attr_rel_slots 21]]
place_edge_pins south $release_pins [expr {$core_x0 + $release_pin_start}] $control_pin_tracks start

# Place the triangle port below the position store
set triangle_pins [concat tri_valid tri_ready tri_last [bits tri_slots 21] [bits tri_pos 384]]
place_edge_pins south $triangle_pins [expr {($store_west + $store_east) / 2}] $triangle_pin_tracks

# Place each scan chain's ends on the east edge at the height of its band, and the enable between bands
set band [expr {($core_y1 - $core_y0) / $scan_chain_count}]
place_single_pin east scan_en [expr {$core_y0 + $scan_chain_count / 2 * $band}]
lassign [track_grid $pin_layer_horizontal] origin pitch
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set centre [expr {$core_y0 + ($chain + 0.5) * $band}]
  place_edge_pins east [list "scan_out\[$chain\]" "scan_in\[$chain\]"] $centre $control_pin_tracks
}

# Check that every port is placed once and that no two pins of an edge are closer than a track
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "pins: port [$bterm getName] has no place"
  }
}
dict for {edge pins} $pin_orders {
  set along [expr {$edge in {north south} ? 2 : 3}]
  set pins [lsort -real -index $along $pins]
  set minimum [lindex [track_grid [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]] 1]
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set gap [expr {[lindex $pins $i $along] - [lindex $pins [expr {$i - 1}] $along]}]
    if {$gap < $minimum - 1e-6} {
      error "pins: [lindex $pins $i 0] lies [format %.3f $gap] um from [lindex $pins [expr {$i - 1}] 0] on the $edge edge"
    }
  }
  dict set pin_orders $edge $pins
}

# Write each neighbour's pin order
source handoff/pin_order.tcl
