# l2s_bank settings by stage

# Synthesis and views
set settings(top)        l2s_bank
set settings(memories)   {fakeram_256x128 fakeram7_256x32}
set settings(partitions) {}

# Floorplan (um)
set settings(utilization)     52
set settings(core_margin)     0.54
set settings(channel)         8.37
set settings(keepout_x)       0.54
set settings(keepout_y)       0.54
# Final cell area over the synthesized area with scan flops, 5,240 / 4,398 um2 in bank-signoff-4
set settings(growth)          1.19
set settings(pin_layer)       M5
set settings(pin_edge_rows)   2

# Power
set settings(supply_top_layer) M5

# Clock tree
# Leaves of at most 20 um (the builder's own choice of 50 um left two sinks of a leaf 34 um from the rest), and
# BUFx16f beside BUFx12, which took one balancing stage off the deepest branches.
set settings(clock_buffers)      {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set settings(clock_tree_options) {-sink_clustering_max_diameter 20 -sink_clustering_size 30}
# The builder's clusters keep their diameter only across a group's narrow side (cts.tcl), so leaves are cut to 20 um
set settings(leaf_span)          20
set settings(memory_clock_lead)  40
set settings(memory_tap_buffer)  1
# Nets above the input gate's leaves of at most 50 um, and port registers no more than 15 ps before the mean at SS
# on the tree's estimates (some 45 ps after the route)
set settings(input_branch_span)  50
set settings(port_lead)          15

# Placement and routing
set settings(port_reach)      20.0
set settings(mouth_width)     16.0
set settings(density)         0.75
# A site of padding either side in global placement, and the channels kept free of logic there (global_place.tcl).
# The tree stage adds some 2,700 cells (1,705 hold buffers in bank-pass9, 832 of them on scan inputs), which packed
# the strip's rows between 5 and 10 um to 87% and more, where the route left most of its markers.
set settings(global_place_options) {-pad_left 1 -pad_right 1}
set settings(channel_blockages) 1
set settings(max_wire_length) 40
set settings(route_top_layer) M5

# ECO
set settings(routed_repair)   1
