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

# A tie cell for each constant output port
# Synthesis gives all of a level's constants one tie cell, so that constant outputs share one net inside the level,
# and a level above that leaves them apart reads a short across them (four of the tag's outputs in release-2).
set block [ord::get_db_block]
set separated 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set ports [$net getBTerms]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    # The first port keeps the cell where nothing else is tied to it
    if {$loads == 0} {
        set ports [lrange $ports 1 end]
    }
    foreach port $ports {
        set name [$port getName]
        set tie [odb::dbInst_create $block [$inst getMaster] "tie_[string map {[ _ ] _} $name]"]
        set tied [odb::dbNet_create $block "tie_[string map {[ _ ] _} $name]_net"]
        $port disconnect
        $port connect $tied
        [$tie findITerm [[$output getMTerm] getName]] connect $tied
        incr separated
    }
}
puts "floorplan: $separated constant output ports given tie cells of their own"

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
