source flow/scripts/common.tcl

read_db $build/4_place.odb
read_libraries {SS FF}
read_constraints func
set_wire_parasitics
set_routing_layers -signal M2-$settings(route_top_layer) -clock M4-$settings(route_top_layer)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# Memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own, balanced only coarsely against the flops
# behind the clock gates. They are taken off the clock here and hung on the register tree below.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $settings(memories)} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend memory_pins $iterm
                $iterm disconnect
            }
        }
    }
}
if {[llength $settings(memories)] && ![llength $memory_pins]} {
    error "cts: no memory clock pin found"
}

# Clock tree
# The buffers are LVT like the flops, and are characterized at SS because it is the first corner read. With two
# corners loaded the tree builder finds no master for its balancing loads and stops (CTS-0118), so it goes without
# them. The tree is built without non-default rules, because repair_timing on this OpenROAD can stop with ODB-0445
# on a tree that has them.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none

# Memories on the register tree
# Each memory gets a pair of buffers of its own, fed from the root buffer's net: one beside the root and one at the
# memory's clock pin. The memories then see the clock well before the flops behind the clock gates, which
# eases their 50 ps of hold on every input. Their read data leaves 218 ps after the clock, so hold on the read side
# is not at risk. Hung on the tree's ungated leaves instead, they came 190 ps after the flops and hold repair ran
# out of buffers.
set root_buffer [$block findInst clkbuf_0_clk]
set root_net [[$root_buffer findITerm Y] getNet]
lassign [[$root_buffer findITerm Y] getAvgXY] - root_x root_y
set memory_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach pin $memory_pins {
    set input $root_net
    foreach stage {0 1} location [list [list $root_x $root_y] [lrange [$pin getAvgXY] 1 2]] {
        set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_${index}_$stage]
        set output [odb::dbNet_create $block clknet_memory_${index}_$stage]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set input $output
    }
    $pin connect $input
    incr index
}
global_connect
estimate_parasitics -placement
repair_clock_nets

# Input gate's clock
# cmd_valid drives the enable of the input clock gate straight from its pin, with the port's whole budget spent,
# and the gate is clocked some 200 ps ahead of the flops behind it. A buffer on the gate's clock pin moves it about
# 20 ps later, which closes the gating check (7 ps short without it).
set gate [$block findInst u_input_gate.u_icg]
if {$gate ne "NULL"} {
    lassign [$gate getLocation] gate_x gate_y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins u_input_gate.u_icg/CLK] \
        -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
        -buffer_name clkbuf_input_gate -net_name clknet_input_gate
}

# Scan chains along the tree's leaves, before hold repair (scan_restitch.tcl)
source flow/scripts/scan_restitch.tcl

# Timing with the built tree
# The port budgets follow the registers' mean clock arrival, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/5_cts.rpt
proc note {report line} {
    puts $line
    set handle [open $report a]
    puts $handle $line
    close $handle
}
tee -file $report { report_clock_skew -setup -digits 1 }
tee -append -file $report { report_clock_skew -hold -digits 1 }
tee -append -file $report { report_clock_latency -digits 1 }
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    note $report [format "%s before repair: setup %.1f, hold %.1f" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# Setup, then hold, three times
# Hold keeps 6 ps in hand, because a block's hold reads 4 to 6 ps worse in flat timing of the slice than alone.
# Before the chains were restitched along the leaves, each scan flop's SI hung on its neighbour's QN across two
# gated branches and some 5,900 of the bank's endpoints needed a buffer (1,322 after), more than the default cap
# of 20% of the cells allows. Legal placement moves the new buffers, so the later rounds repair from legal positions.
# Setup repair keeps buffers, or it would undo the hold repair of the round before.
set cells [llength [$block getInsts]]
foreach round {1 2 3} {
    estimate_parasitics -placement
    repair_timing -setup -skip_buffer_removal
    repair_timing -hold -hold_margin 6 -max_buffer_percent 40
    detailed_placement
}
note $report "repair: [expr {[llength [$block getInsts]] - $cells}] cells added"
global_connect
optimize_mirroring
check_placement -verbose

write_db $build/5_cts.odb

# Timing after the tree at SS and FF
estimate_parasitics -placement
tee -append -file $report { report_clock_skew -setup -digits 1 }
tee -append -file $report { report_clock_skew -hold -digits 1 }
tee -append -file $report { report_clock_latency -digits 1 }
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    note $report [format "%s: mean clock arrival %.1f, setup %.1f (tns %.1f), hold %.1f (tns %.1f)" \
        $corner [mean_clock_arrival clk $corner] \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {SS FF} {
    set values [lsort -real [lmap {pin corners} $latencies {expr {1e12 * [dict get $corners $corner]}}]]
    note $report [format "%s flops: insertion delay %.1f to %.1f, skew %.1f" $corner [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
}
tee -append -file $report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
tee -append -file $report { report_checks -path_delay max -format full_clock_expanded -digits 1 }
tee -append -file $report { report_checks -path_delay min -format full_clock_expanded -digits 1 }
tee -append -file $report { report_design_area }
source flow/scripts/cell_mix.tcl
