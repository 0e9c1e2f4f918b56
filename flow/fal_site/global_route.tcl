# Before global routing: Metal2 is kept clear for the cells' pins and the SRAM pin escapes. The
# placer reads these figures too, so they are set only here, after placement.

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
