# LAYER ADJUSTMENTS
# The top's overflow lies where the index's read data and the lane inputs
# pass the keep-out, on every layer. M2 and M3 keep the platform's 0.25 for
# pin access, and M4 to M7 give up 0.15 only.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
