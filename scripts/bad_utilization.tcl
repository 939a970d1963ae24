# Grown netlist for the floorplan check's own test
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

# Add buffers worth one point of the core, as an ECO far beyond the outline's tolerance would
set count [expr {int(ceil(0.01 * $core_area / $cell_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master bad_growth_$i
}
puts "bad utilization: $count buffers added, [format %.1f [expr {$count * $cell_area}]] um2"
write_db $::env(BAD_ODB)
