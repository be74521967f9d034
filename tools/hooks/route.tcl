# Router hooks

# Hold the given nets to a layer range, in global and detailed routing
proc hold_net_layers {layers nets} {
  if {[llength $nets] > 0} {
    set_net_routing -layers $layers $nets
  }
}
