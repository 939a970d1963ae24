# Floorplan
source flow/load.tcl

# Read the netlist and its constraints
read_libraries
read_verilog $::env(SYNTH_DIR)/$design_name.v
link_design $design_name
exclude_cells
read_constraints
check_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell area with every DFFHQN counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> plain suffix]} {
    set master [[ord::get_db] findMaster "[dict get $scan_cells $plain]$suffix"]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Estimate tap cells: end caps at both ends of each row segment (the logic region, four channels and, in
# rows beside the position macros, three store strips) and interior taps in the logic region alone, the
# only segment longer than twice the tap distance
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set site_object [find_site $site]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set ram_height [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getHeight]) / $dbu}]
set interior_taps [expr {floor($logic_width / (2 * $tap_distance))}]

# Estimate the utilization at the fixed outline
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {int(floor($core_height / $row_height + 1e-6))}]
set store_share [expr {min(1.0, 2 * ($ram_height + 2 * $macro_halo) / $core_height)}]
set taps [expr {$rows * (2 * (5 + 3 * $store_share) + $interior_taps)}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "floorplan: core width $core_width um is not a whole number of sites"
}
if {abs($core_height / $row_height - $rows) > 1e-6} {
  error "floorplan: core height $core_height um is not a whole number of rows"
}
if {$core_height < $core_height_min} {
  error "floorplan: core height [format %.2f $core_height] um is below $core_height_min um, so the banks no longer stand upright; the plan's fallback turns them R90 into two rows"
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, estimated utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]

# Create the die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/tracks.tcl

# Place macros and pins
source flow/macros.tcl
source flow/pins.tcl

# Give each tie load its own tie cell
foreach cell [list [lindex $tie_lo 0] [lindex $tie_hi 0]] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  repair_tie_fanout [get_name [get_property $lib_cell library]]/$cell/[output_pin $cell]
}

# Report
write_stage 2_floorplan
write_report 2_floorplan [dict create \
  die_um [format "%.3f x %.3f" $die_width $die_height] \
  core_um [format "%.3f x %.3f" $core_width $core_height] \
  rows $rows \
  cell_area_scan_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  taps_estimated [expr {round($taps)}] \
  flops $flop_count \
  utilization_estimated_pct [format %.2f [expr {100 * $utilization}]] \
  lane_channel_um [format %.2f $channel_width] \
  ]
