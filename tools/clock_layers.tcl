# ============================================================================
# clock_layers.tcl
# Layout hook holding upper clock nets to their layers
# ============================================================================

# laypnr's clock layer range of set_routing_layers leaves nets under clock
# gates and the last micron or two at each leaf buffer on the signal layers.
# Its set_net_routing holds each net above the leaves to the range, apart
# from the ways into pins.
set_net_routing -layers $clock_layer_range [get_nets $upper_clock_nets]
