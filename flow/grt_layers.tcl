# Global-route capacity by layer
#
# The first detailed route met two thirds of its violations on M2, mostly end-of-line keep-outs at
# cell pins, while global route saw M2 at 36%. We hold back half of M2 and a third of M3 for pin
# access. This runs ahead of global routing only, so that the placer keeps the platform's flat 0.25.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Scan input port buffers
# The stitch holds them dont_touch through placement and the tree. Hold repair at global route
# stopped with RSZ-3009 on scan_in[0], whose one load was such a buffer, so they are released here;
# the ECO buffers any input that repair leaves meeting logic directly.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_in_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
