# global-route capacity of the routing stage
# Placement keeps the setup's harder derates (Metal2 0.65, Metal3 0.5), so that the placer spreads the
# cells. Routed with those, the placed design overflowed on Metal2 and Metal3 in the switched region;
# with these it used a fifth of the capacity, and what overflowed lay on gcell edges of no capacity,
# which no derate changes. Metal1 stays at 0.8, since the rails and the cells' pins fill it.
set route_layer_adjustments {
  Metal1 0.8
  Metal2 0.4
  Metal3 0.3
  Metal4 0.1
  Metal5 0.1
}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
