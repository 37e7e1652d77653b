source flow/scripts/common.tcl

read_db $build/3_pdn.odb
read_libraries SS
read_constraints func
set_wire_parasitics
set_routing_layers -signal M2-$settings(route_top_layer) -clock M4-$settings(route_top_layer)

# SLVT is kept for timing repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

source flow/scripts/port_registers.tcl
if {[info exists settings(mouth_width)]} {
    source flow/scripts/channel_buffers.tcl
}
global_placement -density $settings(density) -timing_driven {*}$settings(global_place_options)
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Timing-driven placement buffers nets of its own, so the supply pins are joined again
global_connect

source flow/scripts/scan_stitch.tcl

write_db $build/4_1_global.odb
