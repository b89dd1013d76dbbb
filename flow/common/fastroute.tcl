# Global routing keeps a reserve on each layer for detailed routing. The
# router finishes either level in under a minute with no violation, so the
# reserves on the upright layers are small: at 0.65 on Metal2 and 0.15
# above, the slice's logic bands and the top's middle channel overflowed.
# A Metal3 reserve of 0.35 overflowed the top more than 0.5 did.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
