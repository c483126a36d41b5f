# LAYER ADJUSTMENTS
# Metal2 carries the pin access, so it keeps most of its tracks free, and
# the upper layers are left nearly whole.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# CLOCK LAYERS
# The SRAMs block Metal1 to Metal4 and Metal5 runs across them, so a clock net with pins on both
# sides of a bank row needs TopMetal1 to cross it without a detour.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1
