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
set settings(growth)          1.25
set settings(pin_layer)       M5

# Power
set settings(supply_top_layer) M6

# Placement and routing
set settings(port_reach)      20.0
set settings(density)         0.65
set settings(global_place_options) {}
set settings(route_top_layer) M6
