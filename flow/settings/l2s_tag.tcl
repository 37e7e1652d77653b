# l2s_tag settings by stage

# Synthesis and views
set settings(top)        l2s_tag
set settings(memories)   {fakeregfile_128x64}
set settings(partitions) {}

# Floorplan (um)
set settings(utilization)     54
set settings(die_width)       70.0
set settings(core_margin)     0.54
set settings(keepout_x)       0.54
set settings(keepout_y)       0.54
# Final cell area over the synthesized area with scan flops, 2,972 / 2,532 um2 in tag-signoff-5
set settings(growth)          1.17
set settings(pin_layer)       M5

# Power
set settings(supply_top_layer) M6

# Clock tree
# Leaves of at most 20 um (the builder's own choice of 50 um left two sinks of a leaf 34 um from the rest), and
# BUFx16f beside BUFx12, which took one balancing stage off the deepest branches.
set settings(clock_buffers)      {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set settings(clock_tree_options) {-sink_clustering_max_diameter 20 -sink_clustering_size 30}
set settings(memory_clock_lead)  40
set settings(setup_margin)       40

# Placement and routing
set settings(port_reach)      20.0
set settings(density)         0.65
set settings(global_place_options) {}
set settings(route_top_layer) M6

# ECO on its own routed wires
set settings(routed_repair)       1
set settings(routed_setup_sizing) 1
set settings(routed_hold_bar)     5.0
set settings(routed_rounds)       3
