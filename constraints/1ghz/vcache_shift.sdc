# Vertex cache, speed grade vcache_1ghz, scan shift mode
# The frozen shift constraints unchanged: shift stays at 100 MHz.

# Clock (ps, as the ASAP7 Liberty)
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Drivers and loads (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical Liberty view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, index fetch and reset
set west_inputs [get_ports {idx_valid idx_data[*] idx_config idx_keep[*] idx_last rst_n}]
set west_outputs [get_ports {idx_ready}]
set_input_delay {*}$outside -min 0 $west_inputs
set_input_delay {*}$outside -max 390 $west_inputs
set_output_delay {*}$outside -min 0 $west_outputs
set_output_delay {*}$outside -max 390 $west_outputs

# North edge, shader launch
set launch_inputs [get_ports {launch_ready}]
set launch_outputs [get_ports {launch_valid launch_data[*] launch_last}]
set_input_delay {*}$outside -min 0 $launch_inputs
set_input_delay {*}$outside -max 555 $launch_inputs
set_output_delay {*}$outside -min 0 $launch_outputs
set_output_delay {*}$outside -max 555 $launch_outputs

# North edge, shader return
set return_inputs [get_ports {ret_valid ret_slot[*] ret_beat[*] ret_last ret_data[*]}]
set return_outputs [get_ports {ret_credit}]
set_input_delay {*}$outside -min 0 $return_inputs
set_input_delay {*}$outside -max 555 $return_inputs
set_output_delay {*}$outside -min 0 $return_outputs
set_output_delay {*}$outside -max 555 $return_outputs

# South edge, triangle descriptor
set triangle_inputs [get_ports {tri_ready}]
set triangle_outputs [get_ports {tri_valid tri_slots[*] tri_pos[*] tri_last}]
set_input_delay {*}$outside -min 0 $triangle_inputs
set_input_delay {*}$outside -max 445 $triangle_inputs
set_output_delay {*}$outside -min 0 $triangle_outputs
set_output_delay {*}$outside -max 445 $triangle_outputs

# South edge, attribute read and release
set attribute_inputs [get_ports {attr_req_valid attr_req_slot[*] attr_req_beat[*] attr_rel_valid attr_rel_slots[*]}]
set attribute_outputs [get_ports {attr_req_ready attr_rsp_valid attr_rsp_data[*]}]
set_input_delay {*}$outside -min 0 $attribute_inputs
set_input_delay {*}$outside -max 445 $attribute_inputs
set_output_delay {*}$outside -min 0 $attribute_outputs
set_output_delay {*}$outside -max 445 $attribute_outputs

# East edge, scan at the tester's shift clock
# Scan enable has no case analysis here, so that its tree into every scan flop and clock gate is timed for setup
# and hold at the shift clock, and the shift paths and the capture paths are timed alike.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max 3000 $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_output_delay {*}$outside -max 3000 $scan_outputs
