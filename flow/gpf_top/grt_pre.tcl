# LAYER MARGINS
# The platform keeps a quarter of every layer back from global routing for the detailed
# router. At the top the east-west traffic of the spine has only M2, M4 and M6, and the
# congestion after the tree is all horizontal. M6 and M7 reach no cell pin, so they keep
# 15%.
set_global_routing_layer_adjustment M6-M7 0.15
