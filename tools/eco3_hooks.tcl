# ==============================================================================
# eco3_hooks.tcl : router options of the release 1.3 metal change
# ==============================================================================

# The router keeps the nets given to the layer range given, as far as it can.
# It routes a net anew where the net has wire outside the range.
proc route_within_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
