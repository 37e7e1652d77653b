source flow/scripts/common.tcl
source flow/scripts/fill.tcl

read_db $build/6_route.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_route.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set hold_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
set block [ord::get_db_block]

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set report [new_report $build/reports/7_eco.rpt]
proc slacks {label} {
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        note [format "%s %s: setup %.1f (tns %.1f), hold %.1f (tns %.1f)" $label $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}
slacks "before eco"

# Repair on extracted parasitics
# Setup is mended by sizing and threshold swaps only: rebuffering here builds its trees from the global routes and
# stopped on them (RSZ-0074). Only new and resized cells may move, the rest are locked around legalization, and a new cell
# that lands on a partition at the top may have to move off it.
remove_fillers
global_route -start_incremental
# Slew and capacitance first. New nets have no extracted values and are estimated (EST-0027), and so are the
# buffering choices, so this repair can't see slew that a routed wire's resistance adds at its far pins. Nets
# that the route runs far past their span are kept short before the route instead (floorplan).
# The delay cells are free only for hold repair. Free here, they served as repeaters, and wire3865, an HB1xp67,
# drove 25.8 fF against a limit of 23.0 fF in bank-signoff-9.
repair_design
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin 5
# Port paths are repaired against the constraints as they stand. In tag-pass5's second build they were repaired
# against a minimum input delay 20 ps lower, and with its register files clocked later by the tap buffers (cts.tcl),
# the read address took hold buffers that left its setup at -99.4 ps.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 4 -max_buffer_percent 20
set_dont_use $hold_cells
# Hold buffers on long nets broke the slew limit (tag-signoff-8: five at 0.384 ns), so slew is repaired once more.
# That sizes some hold buffers up, which took 13 ps of hold from a register file's write mask in tag-pass6's first
# ECO, so hold is repaired again after it.
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 4 -max_buffer_percent 20

# Hold at the chains' first flops (mend_chain_heads)
set mended [mend_chain_heads]
foreach line $mended {
    note "eco: $line"
}
set mended [llength $mended]
note "eco: $mended delay cells at the chains' first SI pins"

# Hold left over
# Repair also stops short on endpoints with setup to spare: tag-pass6 kept -7.0 ps at FF on the read address from
# iss_source[1], with 128 ps of setup at SS, and another such pin read +0.1 ps here and -5.9 ps in sign-off. Each
# endpoint under the repair's margin gets a delay cell at its pin, the smallest that gives it 8 ps of hold while
# 25 ps of setup are left.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Paths from the ports are read at each corner with the reference's offset from that corner's mean taken off
# (reference_offset), as sign-off reads them.
proc mend_hold_ends {reach name} {
    global delay_cells
    set ends [dict create]
    foreach corner {SS FF} {
        set offset [reference_offset $corner]
        note [format "eco: budgets' reference %.1f ps from the mean at %s" $offset $corner]
        foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 5000 -endpoint_path_count 4 \
                -slack_max [expr {$reach + max(0.0, $offset)}]] {
            set pin [get_property $path endpoint]
            if {[$pin is_top_level_port]} {
                continue
            }
            set bias [expr {[[get_property $path startpoint] is_top_level_port] ? $offset : 0.0}]
            if {[get_property $path slack] - $bias < $reach} {
                set name_pin [get_full_name $pin]
                if {![dict exists $ends $name_pin] || [dict get $ends $name_pin] < $bias} {
                    dict set ends $name_pin $bias
                }
            }
        }
    }
    set cells {}
    dict for {name_pin bias} $ends {
        set pin [get_pins $name_pin]
        if {[get_property $pin slack_max] < 70.0} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -buffer_name $name -net_name ${name}_net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set cell [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        foreach larger [lrange $delay_cells 1 end] {
            if {[get_property $pin slack_min] - $bias >= 8.0} {
                break
            }
            set smaller [[$cell getMaster] getName]
            $cell swapMaster [[ord::get_db] findMaster $larger]
            if {[get_property $pin slack_max] < 25.0} {
                $cell swapMaster [[ord::get_db] findMaster $smaller]
                break
            }
        }
        lappend cells $cell
    }
    return $cells
}
set mended [llength [mend_hold_ends 4.0 hold_end]]
note "eco: $mended delay cells at endpoints that hold repair left"

# Setup lost to hold buffers
# A port path that needs hold at FF can take more delay at SS than its setup allows: cmd_data[252] took two HB4xp67
# (209 ps at SS) and missed setup by 20.5 ps in bank-signoff-9. A hold buffer on a path that misses setup is made
# smaller while every endpoint behind it keeps its hold.
# Repair picks delay cells of any threshold flavour (hold4379 is an HB4xp67_ASAP7_75t_R), and with every_flavour
# each steps down within its own
# A path from a port is read with the reference's offset at SS added (reference_offset): sign-off launches it that
# much later, and bank-signoff-14 read cmd_inject[28] 3.4 ps short of setup through hold3176, an HB4xp67 that the
# ECO had seen with setup to spare.
proc ease_hold_buffers {{every_flavour 0}} {
    global block delay_cells
    set offset [reference_offset SS]
    set short {}
    foreach path [find_timing_paths -corner SS -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [expr {max(0.0, -$offset)}]] {
        set bias [expr {[[get_property $path startpoint] is_top_level_port] ? $offset : 0.0}]
        if {[get_property $path slack] + $bias >= 0.0} {
            continue
        }
        set buffers {}
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm ne "NULL" && [string match hold* [[$iterm getInst] getName]]} {
                lappend buffers [[$iterm getInst] getName]
            }
        }
        lappend short [list [get_property $path endpoint] [lsort -unique $buffers] $bias]
    }
    set eased 0
    foreach entry $short {
        lassign $entry end buffers bias
        foreach name $buffers {
            set inst [$block findInst $name]
            set cells $delay_cells
            if {$every_flavour && [regexp {_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] - flavour]} {
                set cells [lmap cell $delay_cells {string map [list _75t_L _75t_$flavour] $cell}]
            }
            set index [lsearch $cells [[$inst getMaster] getName]]
            while {$index > 0 && [get_property $end slack_max] + $bias < 0.0} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $cells [incr index -1]]]
                if {[get_property [get_pins [$inst getName]/Y] slack_min] < 0.0} {
                    $inst swapMaster [[ord::get_db] findMaster [lindex $cells [incr index]]]
                    break
                }
                incr eased
            }
        }
    }
    return $eased
}
set routed_repair [expr {[info exists settings(routed_repair)] && $settings(routed_repair)}]
note "eco: [ease_hold_buffers $routed_repair] steps down on hold buffers of paths short of setup"
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {100 60}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Signal wires
# Every signal net loses its wires and is routed again from its guides, the changed nets' guides being new. This
# router routes the whole block again in its first iteration either way. With the wires of only the changed cells'
# nets taken off (2,592 nets), the route of bank-pass5's ECO still had 30,180 markers after that iteration and
# 12,324 after the third, where the block's own route from its guides had 5,146. Clock nets keep their wires unless a
# changed cell sits on them: routed again, a leaf of the input registers grew from 39.5 to 182 um in bank-signoff-4.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set touched [$net getName] $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set touched [$net getName] $net
        }
    }
}
# Fill is out at this point and was counted before, so new cells are counted by name
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
note "eco: $added cells added, [llength $changed] cells changed, [dict size $touched] nets routed again"
global_route -end_incremental
# The wires go after the incremental global route, which otherwise routed every net again and had not ended after
# 27 minutes in bank-pass6's first ECO
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
place_fill
global_connect
check_placement -verbose
# The router can stop on a pin that has lost its access points (DRT-1231), on a net that kept its wires beside new
# buffers. Those nets lose their wires too and the route is run again.
proc route_signals {} {
    global build block
    set seen 0
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $build/reports/7_eco_drc.rpt -or_seed 1 -verbose 1 \
                -droute_end_iter $::env(ROUTE_ITERATIONS)} message]} {
            break
        }
        set handle [open $build/logs/eco.log]
        set log [read $handle]
        close $handle
        set pins [lrange [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] $seen end]
        set seen [expr {$seen + [llength $pins]}]
        if {$attempt > 5 || ![llength $pins]} {
            error $message
        }
        foreach {- pin} $pins {
            set net [[$block findITerm $pin] getNet]
            note "eco: $pin has no access point, [$net getName] is routed again"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
route_signals

# Hold on the routed wires
# The repair above times new and changed nets on estimates. A net that gave loads to hold buffers can come out
# faster once routed: a register file's write address in the tag stood at +34.1 ps of hold at FF before this stage
# and at -1.7 ps after it (tag-eco-8a). The block is extracted, and every endpoint under 2 ps gets a delay cell as
# above, whose nets lose their wires before the route is run again. On the tag this placed two cells, and the
# second route took four iterations (tag-eco-8b, tag-signoff-14).
# A level may run this step more than once (settings(routed_rounds)): the second route moves wires of nets beside
# the new cells, and the tag's read address from iss_source[1] came out 0.2 ps short of hold after it
# (tag-signoff-18), with no endpoint under the bar before it. A round that places no cell ends the step.
# Extraction drops the router's patches, so the database is written before each round's extraction, and again only
# after a round's own route: tag-eco-10c wrote it after a third extraction that mended nothing, and tag-signoff-19
# found 2,176 corner-spacing markers and wires missing from the GDS.
define_process_corner -ext_model_index 0 X
set rounds [expr {[info exists settings(routed_rounds)] ? $settings(routed_rounds) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
    write_db $build/7_eco.odb
    set rerouted 0
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/7_eco_routed.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build/7_eco_routed.spef
    }
    slacks "routed eco $round"
    remove_fillers
    global_route -start_incremental
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    # A level may also mend slew and setup on the routed wires (settings(routed_repair)). The first repair above could
    # not see what a routed wire adds at its far pins: 25 pins were over the slew limit at SS in bank-signoff-11, most
    # at channel buffers' inputs, and cmd_data[75] missed setup by 55.8 ps through a hold buffer that drove the port's
    # wire (hold4379, 145 ps at SS). Only the first round repairs slew: in the third round on the tag, repair_design
    # stopped on a net whose global route no longer reached its pins (RSZ-0074, tag-eco-10b).
    if {$routed_repair && $round == 1} {
        repair_design
    }
    # A level may also size for setup here, and mend hold with more in hand than 2 ps: the tag's second route left a
    # clock gate's enable 0.8 ps short of setup and a read address 1.7 ps short of hold, one of the endpoints mended
    # before it (tag-signoff-16).
    if {[info exists settings(routed_setup_sizing)] && $settings(routed_setup_sizing)} {
        repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin 3
    }
    set hold_bar [expr {[info exists settings(routed_hold_bar)] ? $settings(routed_hold_bar) : 2.0}]
    set cells [mend_hold_ends $hold_bar hold_routed]
    note "eco: [llength $cells] delay cells at endpoints under $hold_bar ps on the routed wires"
    if {$routed_repair} {
        note "eco: [ease_hold_buffers 1] steps down on hold buffers of paths short of setup on the routed wires"
        set cells {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set now [list [[$inst getMaster] getName] [$inst getLocation]]
            if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
                lappend cells $inst
            }
        }
        note "eco: [llength $cells] cells new or changed on the routed wires"
    }
    if {[llength $cells]} {
        legalize_only $cells
    }
    global_route -end_incremental
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    place_fill
    global_connect
    if {![llength $cells]} {
        break
    }
    check_placement -verbose
    route_signals
    set rerouted 1
}
file delete $build/7_eco_routed.spef
if {$rerouted} {
    write_db $build/7_eco.odb
}
