# Routing layers and global-route capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate the routing capacity
# With the platform's flat 0.25, M2 and M3 carried 41% and 42% of their capacity and M6 and M7 under 10%.
# Heavier derating low and lighter above moves long wires up, and keeps M2 and M3 free for pin access in
# detailed routing.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
