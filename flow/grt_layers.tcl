# Global-route capacity by layer
#
# The first detailed route met two thirds of its violations on M2, mostly end-of-line keep-outs at
# cell pins, while global route saw M2 at 36%. We hold back half of M2 and a third of M3 for pin
# access. This runs ahead of global routing only, so that the placer keeps the platform's flat 0.25.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
