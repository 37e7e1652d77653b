# brant_l2s settings by stage

# Synthesis and views
set settings(top)        brant_l2s
set settings(memories)   {}
set settings(partitions) {l2s_bank l2s_tag}

# Floorplan (um)
set settings(core_margin)     0.54
set settings(spine)           20.0
set settings(east_strip)      8.0
set settings(channel)         6.0
set settings(keepout_x)       0.54
set settings(keepout_y)       0.54
set settings(scan_chains)     12

# Power
set settings(supply_top_layer) M9

# Placement and routing
set settings(density)         0.6
set settings(route_top_layer) M7
