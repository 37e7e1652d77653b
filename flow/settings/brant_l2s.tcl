# brant_l2s settings by stage

# Synthesis and views
set settings(top)        brant_l2s
set settings(memories)   {}
set settings(partitions) {l2s_bank l2s_tag}

# Floorplan (um)
# Some 1,900 nets cross every cut through the bank columns (the banks' read data, the command bus and the fill
# data). Over the banks only M6 runs west to east, and a 20 um spine overflowed the router by 263,154, so the spine
# is 56 um high. The strip of top logic west of the tag keeps the outline near 2:1 and takes the memory port.
set settings(core_margin)     0.54
set settings(spine)           56.0
set settings(east_strip)      8.0
set settings(channel)         6.0
set settings(west_logic)      90.0
set settings(keepout_x)       0.54
set settings(keepout_y)       0.54
# The top's chains that are cut from the west strip's flops, whose pins stand below it
set settings(west_chains)     6

# Power
set settings(supply_top_layer) M9

# Placement and routing
# Memory pins stand over the tag and bank 0, so their registers go to the nearest channel, up to 100 um away
set settings(port_reach)      100.0
# The response outputs have some 445 ps to their pins, but their registers' data comes from S2's muxes near the
# middle of the spine, which beside the pins were 250 um away on paths that missed by 136 ps (top-grt-7d). Left to
# the placer, the registers still went beside the pins. They stand 150 um in from the east edge, which leaves
# about 200 ps of wire on either side.
set settings(port_inset)      {rsp_valid 150 rsp_status* 150 rsp_id* 150 rsp_data* 150}
set settings(density)         0.6
# The partitions cover 83% of the core, and with the defaults the placer diverged after its last timing pass, at 19%
# overflow, or found no step at all. Coarser bins, a firmer start, smaller steps and timing passes at 60% and
# 35% overflow let it settle at 10%.
set settings(global_place_options) {-bin_grid_count 256 -init_density_penalty 0.0008 -max_phi_coef 1.03
    -timing_driven_net_reweight_overflow {60 35}}
set settings(route_top_layer) M7
# Long nets get repeaters at placement. Routed around busy parts of the spine, an unbuffered 201 um response net ran
# 479 um on global-route parasitics and took 480 ps at SS, and a net's delay grows with the square of its length.
# With repeaters every 100 um, 1,606 pins still broke the slew limit in top-signoff-2: 384 of their 411 nets were
# under 100 um at placement, and routed to three or four times their span. Repeaters come every 60 um, and repair
# keeps half of each slew and capacitance limit in hand for the route's detours.
set settings(max_wire_length) 60
set settings(repair_margin)   50
# The worst-slack 5% of nets go first in the router's congestion passes. On one placement this took setup on
# global-route parasitics from -789 to -641 ps and hold from -237 to -189 ps (top-grt-4a, top-grt-4b).
set settings(critical_nets)   5
# The router also weighs those nets' layer resistance, which in the kit's RC table is 0.012 per um on M6 and M7 and
# up to 0.046 below. On top-grt-7h's placement and tree this took setup on global-route parasitics from -86.5 to
# -51.2 ps at SS, with no overflow (top-grt-8a, top-grt-8b).
set settings(resistance_aware) 1

# Clock tree (um)
# The top's tree is built as a structure (cts_top.tcl): repeaters every clock_stage along its trunk and feeds, taps
# found from these seeds over the spine, the west strip and the east strip, and each clock gate's registers in
# groups no wider than clock_gate_reach, each group with a gate of its own.
set settings(clock_stage)       110.0
set settings(clock_gate_reach)  35.0
set settings(clock_taps)        {{45 40} {45 110} {45 180} {45 250} {130 150} {210 150} {290 150} {370 150} {450 150}
    {530 150} {565 150}}
# Input ports' registers are clocked this much (ps) ahead of the rest, within the port skew limit, because an input's
# hold budget counts from the registers' mean arrival. The routed clock reaches the ingress capture groups some 20 ps
# earlier than the tree stage's estimates, so 30 ps left them up to 59.6 ps ahead of the mean (top-signoff-13b).
set settings(input_register_lead) 15.0
# The partitions' registers are aimed this much (ps) after the top's on the tree stage's estimates, for the feeds to
# their pins that route faster than estimated (cts_top.tcl). At 30 ps the banks' registers stood 33 to 42 ps before
# the top's on top-12c's extracted wires (flat timing at SS), which cost the banks' inputs setup and their outputs
# hold, and put the slice's mean 23 ps before the top's.
set settings(partition_lag)       45.0
# Outputs' setup closed this much (ps) inside their budgets in the flow (common.tcl), for flat timing, whose budget
# reference stood 23 ps before the top's own on top-12c
set settings(output_margin)       15.0
# Early derate on the partitions' arcs in the tree stage's hold repair (cts_top.tcl): their views' single
# clock-to-output arc is the latest path's, and on top-12c at FF bank 3's out_data[234] needed 0.896 to read as
# early as flat timing
set settings(partition_early_derate) 0.89
# Hold repair at the tree stage keeps this much (ps) in hand. With the partitions aimed later on the estimates, the
# banks' outputs into the write-back entries' late leaves met 6 ps there and read -5.2 ps at FF routed (top-11e).
set settings(hold_margin)         12.0

# Slew repair after the chains' restitch, and delay cells at the chains' first flops before the global route, since
# the top has no ECO (global_route.tcl)
set settings(restitch_repair)    1
set settings(chain_heads_at_grt) 1

# ECO (eco_vt.tcl): threshold swaps in place on the routed database, to these margins (ps)
set settings(eco_setup_margin) 5.0
set settings(eco_hold_margin)  3.0
