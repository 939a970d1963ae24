# 900 MHz part: the settings that differ from flow/settings.tcl
# The flow reads this file after the settings (FLOW_OVERRIDES), and each stage's stamp follows the sections of it
# that the stage reads.

# eco
# Run N25's sign-off read 82.9 ps of clock-pin slew at TT (at most 60) on 136 pins of the lookup ways' gated leaves,
# which the routed repair splits from 45 ps, as in the speed grade.
set eco_clock_leaf_slew_ps 45
# Every detailed_route session on this routed block stopped with DRT-1231: in run N25 at the SE pin of
# u_refcount.g_slot[91].triangle_count[5], with the round's edits and with none, and with that pin's net unrouted, at
# the SI pin of u_lookup.g_set[28].g_way[2].stored[20]. Neither net had been touched. The first round routes the whole
# block again from its global route.
set eco_reroute_all 1
# The leaves are read again on the wires of that first round and split in the second, which then also takes the hold
# misses that the new wires made (188 endpoints in run N27); a fourth round is allowed for what the split leaves.
set eco_hold_rounds 4
