# Deliberately broken bank settings, which the floorplan check must reject: M6 routing and 60% utilization

# Synthesis and views
set settings(top)        l2s_bank
set settings(memories)   {fakeram_256x128 fakeram7_256x32}
set settings(partitions) {}

# Floorplan (um)
set settings(utilization)     60
set settings(core_margin)     0.54
set settings(channel)         8.64
set settings(keepout_x)       0.54
set settings(keepout_y)       0.54
set settings(growth)          1.25
set settings(pin_layer)       M5
set settings(scan_chains)     6

# Power
set settings(supply_top_layer) M5

# Placement and routing
set settings(density)         0.65
set settings(route_top_layer) M6
