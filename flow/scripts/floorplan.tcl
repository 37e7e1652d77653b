source flow/scripts/common.tcl

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $settings(memories) {
    read_lef $platform/lef/$macro.lef
}
foreach partition $settings(partitions) {
    read_lef $::env(PARTITION_ROOT)/$partition/$partition.lef
}
read_libraries SS
read_verilog $build/synth.v
link_design $settings(top)
read_constraints func

# Die, macros and pins
source flow/floorplan/$level.tcl

# Taps and end caps, as the kit's rule sets them
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $settings(keepout_x) \
    -halo_width_y $settings(keepout_y)

# Rows the level keeps empty, if any
if {[llength [info procs trim_rows]]} {
    trim_rows
}

source flow/scripts/scan_swap.tcl

write_db $build/2_floorplan.odb
report_design_area
