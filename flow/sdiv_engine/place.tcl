# sdiv_engine placement settings
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set place_density 0.5
set setup_margin 20
