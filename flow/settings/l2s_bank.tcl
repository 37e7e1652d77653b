# l2s_bank settings by stage

# Synthesis and views
set settings(top)        l2s_bank
set settings(memories)   {fakeram_256x128 fakeram7_256x32}
set settings(partitions) {}

# Floorplan (um)
set settings(utilization)     52
set settings(core_margin)     0.54
set settings(channel)         8.64
set settings(keepout_x)       0.54
set settings(keepout_y)       0.54
set settings(growth)          1.25
set settings(pin_layer)       M5

# Power
set settings(supply_top_layer) M5

# Placement and routing
set settings(port_reach)      20.0
set settings(mouth_width)     16.0
set settings(density)         0.65
set settings(global_place_options) {}
set settings(route_top_layer) M5
