# Routing capacity for global routing
# The placer keeps the uniform 0.3 of the floorplan. Routing reserves more of Metal2 and Metal3,
# which carry the pin access, and less of Metal4 and Metal5. With 0.5, 0.4 and 0.15 the placed
# block came out of global routing with the fewest edges over capacity of the settings tried.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
