# The router's own check on a routed database, in a session of its own

# In the routing session the check also reports every held wire against its held copy (trial E23), so it reads the
# database that the round wrote.
source flow/load.tcl
read_libraries
read_db $::env(ECO_CHECK_DB)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT)
