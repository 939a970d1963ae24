# 900 MHz part: the settings that differ from flow/settings.tcl
# The flow reads this file after the settings (FLOW_OVERRIDES), and each stage's stamp follows the sections of it
# that the stage reads.

# eco
# The routed repair's rounds of delay cells stopped the router in run N25 with DRT-1231, no access point at the SE
# pin of u_refcount.g_slot[91].triangle_count[5], a flop on no net that the round had touched, once with one delay
# cell and once with fourteen. The part keeps the hold swaps to RVT and inserts no delay cell.
set eco_hold_rounds 0
