# Global route in run base-07 saw no overflow at the platform's flat 0.25,
# while the router met 32,833 markers in its first pass, most of them in
# the rows just above the macros. With M2 at half its tracks and M3 and M4
# at 55%, global routing of the placed design reports its overflow in
# exactly those rows and nowhere else, so these capacities are used for the
# guides and for judging placements. The upper layers' share is set by
# revision in the flow settings.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.45
set_global_routing_layer_adjustment M5-M7 $::env(GRT_UPPER_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
