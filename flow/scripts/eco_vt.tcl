# ECO of the top on its routed database: threshold swaps in place
# The top's ECO routes nothing again: every signal net routed again from its guides took the top's router some three
# hours (top-9a), and a cell that moves or grows does the same to its neighbours' wires. A cell of another threshold
# flavour has the same outline and pins in this kit, so a swap leaves every wire where it is. Setup is mended with
# faster flavours along the paths that miss it at SS, and hold with slower ones along the paths that miss it at FF
# and at SS, each swap kept only where it mends its endpoint and leaves the other check at the swapped cell's output
# within its margin. The parasitics are read ahead of the constraints, as in sign-off, and paths from the ports are read
# with the reference's offset from each corner's mean taken off (reference_offset).
# A partition runs the same swaps after its own ECO (flow.mk, VT_ECO), on that ECO's routed wires: tag-signoff-21
# read the tag 0.03 ps short of setup at SS on a register file's read address from iss_source[1], through cells of
# the low flavour with 34 ps of hold at FF. The ECO's sizing on the routed wires had read 3.7 ps of setup there; it
# reads its constraints ahead of the parasitics, and this step, as sign-off, the other way round (-0.1 ps).
source flow/scripts/common.tcl

# The top starts from its route; a partition from its ECO's database and the parasitics extracted from it in a session
# of its own (extract.tcl), since extraction drops the router's patches from the database in memory
set top_level [expr {[llength $settings(partitions)] > 0}]
set source [expr {$top_level ? "6_route" : "7_eco_sized"}]
read_db $build/$source.odb
read_libraries {SS FF}
set ::clock_tree_built 1
set_wire_parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $build/$source.spef
}
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]

set report [new_report $build/reports/[expr {$top_level ? "7_eco" : "7_vt"}].rpt]
# Worst slacks from the paths themselves: after swaps, sta::worst_slack_scene read -1118.3 ps of setup at SS where
# the worst path read -17.7 ps (top-9a's routed database)
proc slacks {label} {
    foreach corner {SS FF} {
        set line [format "%s %s:" $label $corner]
        foreach kind {max min} check {setup hold} {
            set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
            append line [format " %s %.1f" $check [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]]
        }
        note $line
    }
}
slacks "before eco"
set offset(SS) [reference_offset SS]
set offset(FF) [reference_offset FF]
note [format "eco: budgets' reference %.1f ps from the mean at SS, %.1f ps at FF" $offset(SS) $offset(FF)]

# The flavours of a cell, slowest first, that share its outline
set flavours {R L SL}
proc flavour_master {master flavour} {
    global db
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] - stem]} {
        return NULL
    }
    set other [$db findMaster $stem$flavour]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return NULL
    }
    return $other
}
proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] - flavour]} {
        return $flavour
    }
    return ""
}

# The cells of a path's data part that may change flavour, by name, with their output pins: no partition, no clock
# cell and no tie
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set net [$iterm getNet]
        if {[$master isBlock] || [string match TIE* [$master getName]] || [string match ICG* [$master getName]]
                || ($net ne "NULL" && [$net getSigType] eq "CLOCK") || [flavour_of $master] eq ""} {
            continue
        }
        lappend cells [list [$inst getName] $pin]
    }
    return $cells
}

# One pass over the paths that miss a check by less than its margin at one corner. kind is max (setup, faster
# flavours) or min (hold, slower flavours); guard is the other check's margin at the swapped cell's output. The paths are
# read whole before any swap, since a swap updates the timing and drops the paths found before it (a crash in
# sta::Path::vertex); pins outlive it.
# At the top, setup of a path launched at a partition's output is mended to partition_margin more: the partition's
# view drives the top's wire on its pin from a table, without the partition's own wire behind the pin, and flat timing
# of eco-10 read the worst such path (bank 1's out_status[0] into a top register) 11.7 ps slower than the top did with
# the views: 3.6 ps at the pin (1.2 ps of it at the clock pin), 6.0 ps on the top's wire from the pin and 2.0 ps in the
# buffer behind it, whose input slew read 100 ps flat and 87 ps with the view (flat -4.7 ps, the top +7.0 ps at SS).
proc launched_in_partition {path} {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} {
        return 0
    }
    set iterm [sta::sta_to_db_pin $start]
    return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
}
proc mend {kind corner margin guard} {
    global offset flavours block partition_margin
    set other [expr {$kind eq "max" ? "slack_min" : "slack_max"}]
    set own [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
    set step [expr {$kind eq "max" ? 1 : -1}]
    set extra [expr {$kind eq "max" ? $partition_margin : 0.0}]
    set reach [expr {$margin + $extra + abs($offset($corner))}]
    set found {}
    foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 3000 -endpoint_path_count 1 \
            -slack_max $reach] {
        # Setup of a port path reads the offset more, hold less
        set port [[get_property $path startpoint] is_top_level_port]
        set bias [expr {$port ? ($kind eq "max" ? $offset($corner) : -$offset($corner)) : 0.0}]
        # A path from a partition is held to its margin less by its extra margin
        if {$extra > 0 && [launched_in_partition $path]} {
            set bias [expr {$bias - $extra}]
        }
        if {[get_property $path slack] + $bias >= $margin} {
            continue
        }
        # Hold is mended nearest the endpoint first, where the fewest other paths pass
        set cells [path_cells $path]
        if {$kind eq "min"} {
            set cells [lreverse $cells]
        }
        lappend found [list [get_property $path endpoint] $bias $cells]
    }
    set swaps 0
    foreach entry $found {
        lassign $entry end bias cells
        foreach cell $cells {
            lassign $cell name pin
            set slack [expr {[get_property $end $own] + $bias}]
            if {$slack >= $margin} {
                break
            }
            set inst [$block findInst $name]
            set master [$inst getMaster]
            set index [expr {[lsearch $flavours [flavour_of $master]] + $step}]
            if {$index < 0 || $index >= [llength $flavours]} {
                continue
            }
            set swap [flavour_master $master [lindex $flavours $index]]
            if {$swap eq "NULL"} {
                continue
            }
            set kept [get_property $pin $other]
            $inst swapMaster $swap
            set after [expr {[get_property $end $own] + $bias}]
            set held [get_property $pin $other]
            if {$after <= $slack || $held < min($guard, $kept)} {
                $inst swapMaster $master
                continue
            }
            incr swaps
        }
    }
    return $swaps
}

# Slew
# The top repairs no slew after its route: top-signoff-11b read 11 pins over the limit at SS, all loads of one BUFx5
# of the regular flavour (place17384, 32 loads, 0.334 ns against 0.32 ns). The driver of each pin over the limit takes
# the next faster flavour, kept where the pin's slew falls and hold at the driver's output stays within its margin.
proc sta_pin {iterm} {
    return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
proc mend_slew {margin} {
    global block build flavours
    set listing $build/reports/7_eco_slew.txt
    tee -quiet -file $listing { report_check_types -max_slew -violators }
    set handle [open $listing]
    set text [read $handle]
    close $handle
    set swaps 0
    set seen [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - name term]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$output getInst]
        set master [$driver getMaster]
        set index [expr {[lsearch $flavours [flavour_of $master]] + 1}]
        if {$index <= 0 || $index >= [llength $flavours] || [$master isBlock]} {
            continue
        }
        set swap [flavour_master $master [lindex $flavours $index]]
        if {$swap eq "NULL"} {
            continue
        }
        set pin [sta_pin $iterm]
        set out [sta_pin $output]
        set slew [get_property $pin slew_max]
        set kept [get_property $out slack_min]
        $driver swapMaster $swap
        if {[get_property $pin slew_max] >= $slew || [get_property $out slack_min] < min($margin, $kept)} {
            $driver swapMaster $master
            continue
        }
        incr swaps
    }
    return $swaps
}

# A level without margins of its own takes the top's (settings of brant_l2s)
set setup_margin [expr {[info exists settings(eco_setup_margin)] ? $settings(eco_setup_margin) : 5.0}]
set hold_margin  [expr {[info exists settings(eco_hold_margin)] ? $settings(eco_hold_margin) : 3.0}]
set partition_margin [expr {$top_level ? 15.0 : 0.0}]
foreach round {1 2 3} {
    set sharper [mend_slew $hold_margin]
    set faster [mend max SS $setup_margin $hold_margin]
    # Hold is mended at both corners: top-11b's ECO mended it at FF only, and left -16.3 ps at SS
    set slower [expr {[mend min FF $hold_margin $setup_margin] + [mend min SS $hold_margin $setup_margin]}]
    note "eco: round $round, $sharper swaps for slew, $faster to faster flavours for setup, $slower to slower ones for hold"
    slacks "eco round $round"
    if {$sharper + $faster + $slower == 0} {
        break
    }
}

tee -append -file $report { report_checks -path_delay max -corner SS -format full_clock_expanded -digits 1 }
tee -append -file $report { report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 }

# The flavour mix after the swaps, fill, decap and taps aside
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    set flavour [flavour_of $master]
    if {$flavour ne ""} {
        dict incr counts $flavour
    }
}
note "eco: cells by flavour [join [lmap {flavour count} $counts {format "%s %d" $flavour $count}] ", "]"
write_db $build/7_eco.odb
