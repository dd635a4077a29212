# Global-route capacity by layer
# The platform takes 25% off every layer. The overflow of this block sits at the
# mouth of the line buffer's west channel, where the four macros' pins on M4 and
# the buses to edge preparation meet, and the upper layers there are far from
# full, so M5 to M7 keep 90% of their tracks. The detailed router closes such
# a route without violations (runs record grt-layers-1).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
