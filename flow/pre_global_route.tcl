# Global routing capacity
# Metal2 carries the cells' pin access and most short hops, so it gets the largest
# reduction; detailed routing then spends less time in crowded Metal2 regions.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
