# LAYER MARGINS
# The platform keeps a quarter of every layer back from global routing. Over the SRAMs only
# M5 and M6 are free, and the crossings from the logic column to the east region there
# overflowed by one track at a few edges that still had free tracks. Pin access needs the
# margin on M2 to M4, not on the upper layers, so M5 and M6 keep 15%.
set_global_routing_layer_adjustment M5-M6 0.15
