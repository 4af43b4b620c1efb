# sdiv_engine routing settings
# Signals stop at M7, since M8 and M9 carry the supply alone. The tree keeps to M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Repair after global route keeps slews 20% under the limit: on route-4, scan connections in the egress
# FIFO that read under the limit there came out up to 330 ps routed, against 320.
set route_slew_margin 20
