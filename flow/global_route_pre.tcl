# Global route reserves by layer

# The stock reserve of a quarter of the tracks leaves room for pin access. A layer without
# cell pins, which carries only the lanes between the straps, needs less of it.
foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
