# Fill and detailed routing
source flow/load.tcl
read_stage 5_groute

# Fill the rows before routing, so that the router sees the fill
# The platform lists LVT fill only. Repair also places RVT and SLVT cells, whose implant needs fill of its own flavour.
set fillers {}
foreach cell $fill_cells {
  foreach flavour {L R SL} {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route, writing the router's violations after every pass, so that a long run can be read while it goes
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -verbose 1

# Report
write_stage 5_route
set violations 0
if {[file exists $report_dir/5_route_drc.rpt]} {
  set handle [open $report_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
check_antennas -report_file $report_dir/5_route_antenna.rpt
write_report 5_route [dict create router_violations $violations]
