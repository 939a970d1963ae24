# Final database and hand-off views
source flow/load.tcl
read_stage 5_eco
read_constraints

# Check the supplies and the placement once more
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose

# Write the database, the DEF and the netlist before any extraction
write_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# Report
set areas [area_summary]
set values [dict create]
dict set values die_area_um2 [format %.1f [expr {[[[ord::get_db_block] getDieArea] dx] * [[[ord::get_db_block] getDieArea] dy] / 1e6}]]
dict set values cell_area_um2 [format %.1f [dict get $areas cells]]
dict set values utilization_pct [format %.2f [expr {100 * [dict get $areas utilization]}]]
write_report 6_final $values
