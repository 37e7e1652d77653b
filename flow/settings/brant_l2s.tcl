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
set settings(west_logic)      0.0
set settings(keepout_x)       0.54
set settings(keepout_y)       0.54

# Power
set settings(supply_top_layer) M9

# Placement and routing
# Memory pins stand over the tag and bank 0, so their registers go to the nearest channel, up to 100 um away
set settings(port_reach)      100.0
set settings(density)         0.6
# The partitions cover 83% of the core, and with the defaults the placer diverged after its last timing pass, at 19%
# overflow, or found no step at all. Coarser bins, a firmer start, smaller steps and timing passes at 60% and
# 35% overflow let it settle at 10%.
set settings(global_place_options) {-bin_grid_count 256 -init_density_penalty 0.0008 -max_phi_coef 1.03
    -timing_driven_net_reweight_overflow {60 35}}
set settings(route_top_layer) M7
