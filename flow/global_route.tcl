# LAYER ADJUSTMENTS
# Run 14's global route filled 40% of M2 and 1 to 9% of M5 to M7, and its
# detailed route kept over 23,000 violations after two passes, most of them
# on M2 around the cell pins. Holding back more of M2 and M3 from the
# global router moves the longer connections to M4 and above.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
