# One trial round of the ECO's detailed route, in a session of its own

# The router keeps its first view of the block for later routes in the same session, so a guard added for a second
# route there changed nothing (trials E22 and E25). Each trial round therefore starts a session from the placed
# database, and the stage's own session routes once, with the guards of the first clean round.
source flow/load.tcl
read_libraries
read_db $::env(ECO_ROUND_DB_IN)
source flow/eco1_hold.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set held [hold_routed_nets $block $::env(ECO_ROUND_GUARDS)]
file delete -force $::env(ECO_ROUND_REPORT)
detailed_route -output_drc $::env(ECO_ROUND_REPORT) -droute_end_iter $route_end_iteration -verbose 1
release_routed_nets $held
restore_held_guides $held
write_db $::env(ECO_ROUND_DB_OUT)
