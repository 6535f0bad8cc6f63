# mxu_top global routing setup

# Give the global router M8 with no capacity, so that M7 is not its top
# layer. The router closes its top layer over any macro that obstructs the
# layer below it, which would take M7 over the tiles, the only vertical
# layer that the top has there. No wire can use M8 itself.
set_routing_layers -signal M2-M8 -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M8 1.0

# Take the tree's non-default rules off. Under congestion the router drops
# them one net at a time and starts its rounds again after each, which
# would take hours here.
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 160 "Took the non-default rule off $cleared clock nets."
}
