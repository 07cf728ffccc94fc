# Routing layers for placement

# Signals stay on Metal2 to Metal5. The placer reads this adjustment for its
# routability estimate; the finer per-layer values wait for global routing,
# because here they would inflate the cells.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
