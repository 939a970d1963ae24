# Extract the routed wires of a checkpoint to SPEF, in a session of its own
# extract_parasitics drops the router's patches from the wires that it reads, so the session that writes a
# checkpoint never runs it. EXTRACT_STAGE names the checkpoint and EXTRACT_SPEF the file to write.
source flow/load.tcl
read_stage $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
