# sdiv_bank routing settings
# The tree was estimated on M5, so its nets keep to M4 and above.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
