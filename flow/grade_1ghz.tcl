# Speed grade vcache_1ghz: the settings that differ from flow/settings.tcl
# The flow reads this file after the settings (FLOW_OVERRIDES), and each stage's stamp follows the sections of it
# that the stage reads. The 900 MHz part builds with flow/part_900.tcl in its place.

# design
set clock_period_ps 1000

# placement
# Trial G1 met at placement with 3.6 ps and lost 45 to 60 ps on register and clock-gate paths to the tree
set place_setup_margin_ps 40

# clocks
# Hold buffers on ret_valid's broadcast tree took 102 to 288 ps from its setup paths in trial G1
set hold_broadcast_loads_min 32
set post_hold_setup_repair 1

# routing
# position_data[63], a ret_data register 29 ps before the mean clock arrival, bounded ret_valid's setup in trial G1
set port_skew_target_ps 15

# eco
# A lookup way's clock leaf, routed as one chain on M3, reached 72.8 ps of clock-pin slew at the typical corner in
# trial G2 (sign-off's limit is 60); its pins read 76.1 ps at SS. In run N25 a leaf that the stage read under 55 ps
# came out at 63.1 ps at TT in sign-off, so the stage splits from 45 ps.
set eco_clock_leaf_slew_ps 45
