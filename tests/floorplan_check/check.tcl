# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run from the repository root: LEVEL=l2s_bank ODB=build/l2s_bank/4_place.odb openroad -exit tests/floorplan_check/check.tcl
# SETTINGS names another settings file (default flow/settings/LEVEL.tcl).

set level    $::env(LEVEL)
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
source $settings_file
read_db $::env(ODB)

# Targets of the specification and the plan, by level
array set target {
    l2s_bank,utilization  52
    l2s_bank,route_layer  M5
    l2s_bank,supply_layer M5
    l2s_bank,pin_sides    {* bottom}
    l2s_tag,utilization   54
    l2s_tag,route_layer   M6
    l2s_tag,supply_layer  M6
    l2s_tag,pin_sides     {* {bottom right}}
    brant_l2s,route_layer  M7
    brant_l2s,supply_layer M9
    brant_l2s,pin_sides   {req_* left rsp_* right mem_* top * bottom}
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set max_channel 12.0
# Placed utilization may sit below the final target by the room left for the tree and timing repair
set placed_room 10.0

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Settings against the targets
if {$settings(route_top_layer) ne $target($level,route_layer)} {
    fail "settings route to $settings(route_top_layer), the target is $target($level,route_layer)"
}
if {$settings(supply_top_layer) ne $target($level,supply_layer)} {
    fail "settings put the supply on $settings(supply_top_layer), the target is $target($level,supply_layer)"
}
if {[info exists target($level,utilization)] && $settings(utilization) != $target($level,utilization)} {
    fail "settings aim at $settings(utilization)% utilization, the target is $target($level,utilization)%"
}

# Outline: the slice is about twice as wide as it is tall
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$level eq "brant_l2s" && ($aspect < 1.8 || $aspect > 2.4)} {
    fail [format "outline is %.2f:1, not about 2:1" $aspect]
}

# Utilization: cells and taps over the core less macros
set macros {}
set macro_area 0.0
set cell_area  0.0
set plain_flops 0
set scan_flops  0
set open_scan_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
        incr plain_flops
    }
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_scan_inputs
        }
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {[info exists target($level,utilization)]} {
    set goal $target($level,utilization)
    if {$utilization > $goal + 0.5 || $utilization < $goal - $placed_room} {
        fail [format "utilization %.1f%% lies outside %.1f%% to %d%%" $utilization [expr {$goal - $placed_room}] $goal]
    }
}

# Keep-outs are judged only once the cells are legal, since global placement may leave some at a macro's edge
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([lindex [$inst getOrigin] 0] - $row_origin) % $site_width} {
        set legal 0
        break
    }
}

# Macros: keep-outs, orientation, and the channels their pins face
set keep_x [ord::microns_to_dbu $settings(keepout_x)]
set keep_y [ord::microns_to_dbu $settings(keepout_y)]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getOrient] ni {R0 MY MX R180}} {
        fail "$name is turned ([$macro getOrient]), so its pins leave the channel"
    }
    # Memories have pins on their west edge in R0 and MX, on the east edge when mirrored in y
    if {![[$macro getMaster] isBlock] || [string match fake* [[$macro getMaster] getName]]} {
        set east [expr {[$macro getOrient] in {MY R180}}]
        set face_x [expr {$east ? [$box xMax] : [$box xMin]}]
        set nearest ""
        set gap 1e12
        foreach other $macros {
            if {$other eq $macro} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            set distance [expr {$east ? [$other_box xMin] - $face_x : $face_x - [$other_box xMax]}]
            if {$distance >= 0 && $distance < $gap} {
                set gap $distance
                set nearest $other
            }
        }
        if {$nearest ne ""} {
            set gap_um [microns $gap]
            if {$gap_um < 2.0} {
                fail "$name faces its pins into [$nearest getName], [format %.2f $gap_um] um away"
            } elseif {$gap_um <= $max_channel} {
                set other_east [expr {[$nearest getOrient] in {MY R180}}]
                if {$other_east == $east} {
                    fail "$name and [$nearest getName] share a channel but don't face each other"
                }
            }
        }
    }
    # No cell within the keep-out
    if {!$legal} {
        continue
    }
    set x1 [expr {[$box xMin] - $keep_x}]
    set y1 [expr {[$box yMin] - $keep_y}]
    set x2 [expr {[$box xMax] + $keep_x}]
    set y2 [expr {[$box yMax] + $keep_y}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the keep-out of $name"
    }
}

# Channels between partitions at the top
if {$level eq "brant_l2s"} {
    foreach macro $macros {
        set box [$macro getBBox]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $macro || [$other_box xMin] < [$box xMax]} {
                continue
            }
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            set gap_um [microns [expr {[$other_box xMin] - [$box xMax]}]]
            if {$gap_um > $max_channel && $gap_um < 30.0} {
                fail [format "channel of %.1f um between [$macro getName] and [$other getName]" $gap_um]
            }
        }
    }
}

# Pins: on the planned edges, no higher than the routing layer
set top_index [lsearch $layer_order $target($level,route_layer)]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set sides {}
    foreach {pattern allowed} $target($level,pin_sides) {
        if {[string match $pattern $name]} {
            set sides $allowed
            break
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set side ""
            if {[$box yMin] <= [$die yMin]} { set side bottom }
            if {[$box yMax] >= [$die yMax]} { set side top }
            if {[$box xMin] <= [$die xMin]} { set side left }
            if {[$box xMax] >= [$die xMax]} { set side right }
            if {$side ni $sides} {
                fail "pin $name is on the [expr {$side eq {} ? {inside} : $side}] edge, not $sides"
            }
            if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
                fail "pin $name is on [[$box getTechLayer] getName], above $target($level,route_layer)"
            }
        }
    }
}

# Supply grid no higher than its layer
set supply_index [lsearch $layer_order $target($level,supply_layer)]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $supply_index} {
                fail "[$net getName] has a strap on [$layer getName], above $target($level,supply_layer)"
                break
            }
        }
    }
}

# Scan flops, and chains once they are stitched
if {$plain_flops} {
    fail "$plain_flops flops without scan"
}
if {$level ne "brant_l2s" && !$scan_flops} {
    fail "no scan flops"
}
set chains [expr {$open_scan_inputs == 0 ? "stitched" : ($open_scan_inputs == $scan_flops ? "unstitched" : "partly stitched")}]
if {$chains eq "partly stitched"} {
    fail "$open_scan_inputs of $scan_flops scan inputs are open"
}
# Each chain is traced from its scan_in bit along SI and QN. Bits that feed a partition's pins are not the level's own.
if {$chains eq "stitched"} {
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} {
            continue
        }
        set length 0
        while {$net ne "NULL" && $length <= 1200} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    set next [[[$iterm getInst] findITerm QN] getNet]
                }
            }
            if {$next eq "NULL"} {
                break
            }
            incr length
            set net $next
        }
        if {$length > 1200} {
            fail "the chain from [$bterm getName] has $length flops, over 1,200"
        }
    }
}

puts [format "floorplan check %s: utilization %.1f%%, %d macros, keep-outs %s, %d scan flops (%s), %s" \
    $level $utilization [llength $macros] [expr {$legal ? "judged" : "not judged before legal placement"}] \
    $scan_flops $chains [expr {$failures ? "$failures failures" : "pass"}]]
exit [expr {$failures ? 1 : 0}]
