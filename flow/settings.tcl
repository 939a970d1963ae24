# Flow settings

# design
set design_name vcache
set scan_enable_port scan_en
set clock_period_ps 1111

# synthesis
set synth_flavour LVT
set synth_extra_dont_use {DFFHQx4_*}
set synth_driver BUFx4_ASAP7_75t_L
set synth_load_ff 4.0

# floorplan
# The outline was derived once from the frozen netlist (specification, Floorplan) and no longer follows the netlist
set die_width 461.700
set die_height 92.340
set core_margin 1.08
set utilization_target 0.53
set core_height_min 85.0
set logic_width 110.0
set store_width 75.0
set channel_width_min 20.0
set macro_halo 1.08
set macro_pin_halo 2.16
set tap_distance 25.0

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_length 0.192
set bus_pin_tracks 2
set control_pin_tracks 4
set triangle_pin_tracks 3
set launch_pin_center 0.85
set release_pin_start 8.0

# scan
set scan_chain_count 16
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_group_um 20.0

# power
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 7.68
set m7_strap_width 0.544
set m7_strap_spacing 0.128
set m7_strap_pitch 5.76
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set v6_cut_pitch 0.078
set m6_track_share_max 0.15
set m7_track_share_max 0.25

# placement
set place_density 0.60
set legalize_padding_sites 1
set slvt_share_max 0.35
set setup_slack_target_ps -55
# Setup margin in ps of the placement repair, ahead of what the clock tree and routing take (0: none)
set place_setup_margin_ps 0
# Loads at most on one buffered net after placement repair (see flow/place.tcl)
set split_fanout_max 64

# clocks
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_pins {clk rclk wclk}
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Delay in ps of each hold delay cell at the fast corner, at a light load and a sharp input
set hold_delay_fast_ps {18 26 34 42}
set hold_margin_ps 10
# Loads beyond which an input port's buffer tree is held out of the first hold repair (0: none, see flow/corners.tcl)
set hold_broadcast_loads_min 0
# Recover setup by sizing after hold repair, then repair hold again (0: no)
set post_hold_setup_repair 0
# Setup slack in ps at the slow corner that a hold delay cell must leave on its paths (see flow/corners.tcl)
set hold_setup_floor_ps 20
set slew_margin_pct 20

# routing
# Lead in ps on the mean clock arrival at SS beyond which a port register gets a later clock at global route
set port_skew_target_ps 25
# Delay in ps of one BUFx4 stage ahead of such a register, as global routing estimates it
set port_clock_stage_ps 28
set routing_layer_adjustments {M2 0.50 M3 0.40 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set clock_min_layer M4
# Hold margin in ps of the repair at global route. Run N7 lost up to 17 ps of hold from global to detailed routing
# (+10.0 to -7.2 ps at FF), and the routed block must keep the specification's 6 ps.
set hold_margin_groute_ps 15

# detailed-route
# Passes of the detailed router at most, counted from 0. With the wide spacing taken off the nets under the per-entry
# clock gates, the router reached no violation after eight passes in trial E7b (1 h 43 min on 8 threads); with the
# rule on, run N4 still had 867 after four passes and N3 520 after six.
set route_end_iteration 64

# eco
# Delay cells with their delay in ps at the fast and the slow corner, at a light load and a sharp input
set eco_delay_cells {HB1xp67_ASAP7_75t_R 18 43 HB2xp67_ASAP7_75t_R 26 64 HB3xp67_ASAP7_75t_R 34 87 HB4xp67_ASAP7_75t_R 42 112}
set eco_slow_delay_factor 1.5
# The specification's hold margin for a top that times the block flat (Timing budget), 6 ps, and half a
# picosecond more, since sign-off extracts the routed wires on its own
set eco_hold_target_ps 6.5
set eco_setup_target_ps 3
set eco_setup_rounds 8
# Setup slack in ps that a cell's output must keep above the target before a hold swap to RVT is tried there
set eco_swap_setup_reserve_ps 15
# Insert delay cells and reroute for the hold misses that the swaps leave (0: leave them, see flow/eco.tcl)
set eco_insert_delay_cells 1
# Rounds of delay-cell insertion, rerouting and extraction at most
set eco_hold_rounds 3
# Split each clock leaf with a register clock pin over this slew in ps at SS or FF, in the first of those rounds, and
# in the second where the first routed the whole block again (flow/clock_leaves.tcl); 0 leaves every leaf as the tree
# built it
set eco_clock_leaf_slew_ps 0
# Unroute every signal net in the first round and route the block again from its global route (0: only the nets
# that the round touched). A detailed_route session on a block that an earlier session routed can stop with DRT-1231
# (a pin without an access point) on a net that no edit touched, and then on another once that net is unrouted. Later
# rounds reroute only the nets that they touch, on wires that the same session routed.
set eco_reroute_all 0
