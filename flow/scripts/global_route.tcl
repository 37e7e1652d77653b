source flow/scripts/common.tcl

read_db $build/5_cts.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics

# Slew after the chains' restitch, and the chains' first flops, for a level without an ECO
# The tree stage restitches each flop's SI to a neighbour along the leaves, and a hop that runs far loads that
# neighbour's QN, which also drives its logic: in top-signoff-9a 22 pins were over the slew limit at SS, SI pins and
# the loads of such QN nets (_44745_/QN at 0.415 ns), and the tree stage repairs no slew after the restitch. Its hold
# misses were all chain heads behind scan_in (-15.8 ps at SS), where the tree's hold repair stops short
# (mend_chain_heads). A level may repair both here (settings(restitch_repair), settings(chain_heads_at_grt)), in a
# session of its own: repair_design in the tree stage's session, after the restitch had deleted cells, crashed in
# RepairDesign::repairDriver.
set block [ord::get_db_block]
set repair_slew [expr {[info exists settings(restitch_repair)] && $settings(restitch_repair)}]
set repair_heads [expr {[info exists settings(chain_heads_at_grt)] && $settings(chain_heads_at_grt)}]
if {$repair_slew || $repair_heads} {
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
    estimate_parasitics -placement
    if {$repair_slew} {
        repair_design
    }
    if {$repair_heads} {
        set lines [mend_chain_heads]
        foreach line $lines {
            puts "global route: chain head $line"
        }
        puts "global route: [llength $lines] delay cells at the chains' first SI pins"
    }
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [[$inst getMaster] getName]} {
            lappend cells $inst
        }
    }
    puts "global route: [llength $cells] cells new or resized before the route"
    if {[llength $cells]} {
        legalize_only $cells
    }
}

# A tie cell for each constant output port
# Synthesis gives all of a level's constants one tie cell, so constant outputs share one net inside the level, and a
# level above that leaves them apart reads a short across them (four of the tag's outputs in release-2). The copies
# are added here beside their ports, with every other cell held where it stands: added at the floorplan, they moved
# the tag's placement enough to cost 4.8 ps of setup and 0.03% of static drop (tag-signoff-15).
set block [ord::get_db_block]
set ties {}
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
        set name "tie_[string map {[ _ ] _} [$port getName]]"
        set tie [odb::dbInst_create $block [$inst getMaster] $name]
        set tied [odb::dbNet_create $block ${name}_net]
        $port disconnect
        $port connect $tied
        [$tie findITerm [[$output getMTerm] getName]] connect $tied
        set pin [[lindex [$port getBPins] 0] getBBox]
        $tie setLocation [$pin xMin] [$pin yMin]
        $tie setPlacementStatus PLACED
        lappend ties $tie
    }
}
if {[llength $ties]} {
    global_connect
    legalize_only $ties
}
puts "global route: [llength $ties] constant output ports given tie cells of their own"

# Routing layers
# The bank uses nothing above M5, so the top can run its buses over it on M6 and M7. Every layer keeps a quarter of
# its tracks back for detailed routing, as the kit's own flow does.
set_routing_layers -signal M2-$settings(route_top_layer) -clock M4-$settings(route_top_layer)
set_global_routing_layer_adjustment M2-$settings(route_top_layer) 0.25
# At the top, M6 and M7 run over the partitions, which have no pins there, so a tenth of their tracks is held back
# instead: the first pass's top overflowed 92,174 on M6 with a quarter held back.
if {[llength $settings(partitions)]} {
    set_global_routing_layer_adjustment M6-M7 0.10
}

# The top's clock nets ahead of the signal nets
# In a full route the congestion passes send clock nets around the spine's hot spots (a 108 um net ran 450 um in
# top-pass3), so the top's clock nets are routed alone first, in a session of their own (clock_route.tcl), and their
# guides replace the full route's own below.
if {[llength $settings(partitions)]} {
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/scripts/clock_route.tcl \
        > $build/logs/clock_route.log 2>@1
    puts [exec grep "^clock route:" $build/logs/clock_route.log]
}

# Route
# Overflow is allowed so that the database, the reports and the picture show where it lies.
file mkdir $build/reports
# A level may cap the router's congestion iterations, so that a congested first pass ends with its overflow shown.
set iterations $::env(GRT_ITERATIONS)
set critical [expr {[info exists settings(critical_nets)] ? $settings(critical_nets) : 0}]
set options {}
if {[info exists settings(resistance_aware)] && $settings(resistance_aware)} {
    lappend options -resistance_aware
}
global_route -congestion_report_file $build/reports/5_grt_congestion.rpt -allow_congestion -verbose \
    -critical_nets_percentage $critical -congestion_iterations $iterations {*}$options

# Overflow, for the log
# Timing is not repaired here, apart from the slew and chain heads above. Hold repair on global-route parasitics put
# some 2,000 buffers into the bank's strip, and after legal placement the route overflowed again (1,515). Setup and
# hold are repaired once, on the routed database with extracted parasitics (eco.tcl).
proc total_overflow {} {
    global settings
    set grid [[ord::get_db_block] getGCellGrid]
    set total 0
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    foreach name [lrange {M1 M2 M3 M4 M5 M6 M7 M8 M9} 1 [string index $settings(route_top_layer) 1]-1] {
        set layer [[ord::get_db_tech] findLayer $name]
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                set total [expr {$total + max(0, [$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y])}]
            }
        }
    }
    return $total
}
puts "global route: overflow [total_overflow]"

# The clock's own guides, and the trunk at double spacing
# The trunk, the partition feeds and the taps' nets (cts_top.tcl) run up to 110 um between buffers, and double
# spacing keeps their neighbours' coupling off them. Their width stays single, because the technology's width table
# allows one or five times the minimum on every layer and nothing between. The full route runs without the rule:
# there the router gives up the rule on a congested net and starts its overflow passes again (GRT-0273).
if {[llength $settings(partitions)]} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set guides [dict create]
    set handle [open $build/5_grt_clock.guides]
    while {[gets $handle line] >= 0} {
        dict lappend guides [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    dict for {name entries} $guides {
        set net [$block findNet $name]
        $net clearGuides
        foreach entry $entries {
            lassign $entry layer via x0 y0 x1 y1 congested term
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
                [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] $box $congested]
            $guide setIsConnectedToTerm $term
        }
    }
    create_ndr -name clock_spaced -spacing {M2:M7 *2} -width {M2:M7 *1}
    set spaced 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [regexp {^clknet_(0_clk|trunk|partition|top|tap)} [$net getName]]} {
            $net setNonDefaultRule [$block findNonDefaultRule clock_spaced]
            incr spaced
        }
    }
    puts "global route: guides of [dict size $guides] clock nets from their own route, $spaced trunk nets at double spacing"
} else {
    estimate_parasitics -global_routing
}
write_db $build/5_grt.odb

# Congestion picture
# Each gcell shows the highest usage over capacity among its layers.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set layers {}
foreach name [lrange {M1 M2 M3 M4 M5 M6 M7 M8 M9} 1 [string index $settings(route_top_layer) 1]-1] {
    lappend layers [[ord::get_db_tech] findLayer $name]
}
set handle [open $build/reports/5_grt_congestion.txt w]
puts $handle "gcells $columns $rows"
for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
        set ratio -1
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $x $y]
            if {$capacity > 0} {
                set ratio [expr {max($ratio, double([$grid getUsage $layer $x $y]) / $capacity)}]
            }
        }
        puts $handle "$x $y $ratio"
    }
}
close $handle
exec python3 flow/scripts/congestion.py $build/reports/5_grt_congestion.txt $build/5_grt_congestion.png

# Timing on global-route parasitics at SS and FF
# The top's parasitics come from its final guides, which only a fresh session reads (grt_report.tcl).
if {[llength $settings(partitions)]} {
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/scripts/grt_report.tcl \
        > $build/logs/grt_report.log 2>@1
    exit
}
set report $build/reports/5_grt.rpt
tee -file $report { report_wire_length -summary }
set handle [open $report a]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%s: setup %.1f (tns %.1f), hold %.1f (tns %.1f)" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $handle
tee -append -file $report { report_checks -path_delay max -format full_clock_expanded -digits 1 }
tee -append -file $report { report_checks -path_delay min -format full_clock_expanded -digits 1 }
