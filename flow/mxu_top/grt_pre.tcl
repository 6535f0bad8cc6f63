# mxu_top global routing setup

# Give the global router M8 with no capacity, so that M7 is not its top
# layer. The router closes its top layer over any macro that obstructs the
# layer below it, which would take M7 over the tiles, the only vertical
# layer that the top has there. No wire can use M8 itself.
set_routing_layers -signal M2-M8 -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M8 1.0
