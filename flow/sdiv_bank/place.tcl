# sdiv_bank placement settings
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
set place_density 0.62
set setup_margin 20
