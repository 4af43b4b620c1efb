# sdiv_engine routing settings
# Signals stop at M7, since M8 and M9 carry the supply alone. The tree keeps to M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Detailed route
# 68 M6 spacing markers between bank pins and the bank's own supply straps stay from the fourth pass on,
# since each such pin sits one track from a 0.288 um strap inside the bank. Later passes only repeat
# them, so the router stops after eight.
set route_iterations 8
