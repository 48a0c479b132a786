# =============================================================================
# fastroute.tcl
# Global-route layers and capacity adjustments
# =============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Metal2 carries most cell pin access, so it is derated hardest, which keeps
# the detailed router out of crowded Metal2. The placer reads the same
# capacities and spreads cells where they would crowd a layer.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
