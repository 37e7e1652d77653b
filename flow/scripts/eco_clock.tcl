# ECO of the top's clock on its routed database: the regular flavour on clock cells above register groups that the
# routed tree clocks early, and the super-low one above the launch registers of paths still short of setup
# The tree stage pads each group of registers to one target on estimated wires. Routed, the west strip's taps came
# out early: on release-5's sign-off the two setup misses (-60.7 and -12.3 ps at SS) ended at registers of the memory
# port's gated stage u_mem_port.u_stage_gate.u_icg_6, clocked 114 ps ahead of their launch registers on the late and
# early derates, and the five port registers over the skew limit hung on one tap's register tree, 52.8 to 54.8 ps
# ahead of the mean. Threshold swaps on the data paths (eco_vt.tcl) mend neither.
# A clock buffer of the low flavour takes the regular one, whose outline and pins are the same, so no wire moves. A
# delay buffer in front of each group read the same figures before routing, but the router, started on the routed
# database, found no access point for pins it had reached before (DRT-1231 on _42438_/SE, then _42777_/D, each try
# some 25 minutes at seven threads), and without its pin access step it stopped on the new cells.
# Roots:
# - the clock pin of the gate, or the input of the leaf buffer, in front of each register that misses setup at SS;
# - the input of the leaf buffer in front of each port register earlier than the mean by more than the limit less
#   settings(eco_skew_margin); the limit is 5% of the period (the signoff configuration's port skew check).
# The cells above a root are tried first, nearest first: a cell shared with the launch side of a group's short paths
# delays both ends of them and leaves their hold. Each swap is kept only where the group's figure moves by 0.5 ps or
# more, every register (or partition) below the cell keeps its setup out and its hold in (SS and FF, port paths with the
# budgets' reference offset) within the margins or no worse than before, and no port register moves past the limit.
source flow/scripts/common.tcl
source flow/scripts/clock_report.tcl

read_db $build/7_eco_vt.odb
read_libraries {SS FF}
set ::clock_tree_built 1
set_wire_parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_route.spef
}
read_constraints func
set block [ord::get_db_block]
set report [new_report $build/reports/7_eco_clock.rpt]

set setup_margin [expr {[info exists settings(eco_setup_margin)] ? $settings(eco_setup_margin) : 5.0}]
set hold_margin  [expr {[info exists settings(eco_hold_margin)] ? $settings(eco_hold_margin) : 3.0}]
set skew_margin  [expr {[info exists settings(eco_skew_margin)] ? $settings(eco_skew_margin) : 8.0}]
set period [get_property [lindex [all_clocks] 0] period]
set limit [expr {0.05 * $period}]
set offset(SS) [reference_offset SS]
set offset(FF) [reference_offset FF]
note [format "eco clock: period %.1f ps, port skew limit %.2f ps, reference %.1f ps (SS) and %.1f ps (FF) from the mean" \
    $period $limit $offset(SS) $offset(FF)]

proc sta_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Registers (db instances) whose clock pins a net reaches through buffers, inverters and gates
proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock] || ([$inst findITerm CLK] ne "NULL" && ![string match ICG* $master])} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Worst slack of the paths into (-to) or out of (-from) the given registers; port paths with the reference's offset
proc worst {registers kind corner direction} {
    global offset
    set cells [get_cells [lmap inst $registers {sta_name [$inst getName]}]]
    set paths [find_timing_paths -corner $corner -path_delay $kind -$direction $cells -group_path_count 50 \
        -endpoint_path_count 1]
    set worst 1e9
    foreach path $paths {
        set port [expr {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]}]
        set bias [expr {$port ? ($kind eq "max" ? $offset($corner) : -$offset($corner)) : 0.0}]
        set worst [expr {min($worst, [get_property $path slack] + $bias)}]
    }
    return $worst
}

# The guards of a root: setup out at SS, hold in at SS and FF, the goal's own figure
proc guards {registers} {
    return [list [worst $registers max SS from] [worst $registers min SS to] [worst $registers min FF to]]
}

# Port registers (db names) and their arrivals against the mean at SS
# A port register is one on a path from an input port or to an output port, as the signoff configuration's skew
# check counts them (1,221 on release-5's top; clock gates are not counted). The tree stage's narrower set (clock_report.tcl: at most four
# registers a port, through at most two gates) left out the ingress capture registers, which eco-10's sign-off then
# read 47.53 ps ahead of the mean.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "NULL" && [is_register [$iterm getInst]]} {
        dict set port_registers [[$iterm getInst] getName] in
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    set iterm [expr {[$pin is_top_level_port] ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm ne "NULL" && [is_register [$iterm getInst]]} {
        dict set port_registers [[$iterm getInst] getName] out
    }
}
note "eco clock: [dict size $port_registers] port registers on paths from the inputs and to the outputs"
# The port registers' clock pins, found once
set port_pins [dict create]
dict for {name -} $port_registers {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        dict set port_pins $name [get_pins [sta_name $name]/CLK]
    }
}
# Their arrivals at SS against MEAN, the registers' mean arrival, or against the mean as it stands without MEAN
# The timing is brought up to date once: pin_arrival (clock_report.tcl) asks for it at each pin, which took 0.3 s a
# pin here after the path searches above, and six minutes for the 1,221 port registers. The mean takes some 7 s, so
# a trial swap is read against the mean before it, and a swap is kept or undone on the mean after it.
proc port_offsets {{mean ""}} {
    global port_pins
    if {$mean eq ""} {
        set mean [mean_clock_arrival clk SS]
    }
    sta::worst_slack_cmd max
    set offsets [dict create]
    dict for {name pin} $port_pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict set offsets $name [expr {[sta::time_sta_ui [dict get $times clk SS]] - $mean}]
    }
    return $offsets
}

# The regular flavour of a clock cell of the low one, with the same outline and pins, or NULL
proc slower {inst} {
    set master [$inst getMaster]
    if {![regexp {^((BUF|INV)\S*_ASAP7_75t_)L$} [$master getName] - stem]} {
        return NULL
    }
    set other [[ord::get_db] findMaster ${stem}R]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return NULL
    }
    return $other
}

# The super-low flavour of a clock cell of the low one, likewise
proc faster {inst} {
    set master [$inst getMaster]
    if {![regexp {^((BUF|INV)\S*_ASAP7_75t_)L$} [$master getName] - stem]} {
        return NULL
    }
    set other [[ord::get_db] findMaster ${stem}SL]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return NULL
    }
    return $other
}

# The clock cells that a root's group hangs on: its own tree's buffers below the root first, then the cells up the
# tree from the root to the clock port, nearest first
proc tree_below {net} {
    set cells {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend cells $inst
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $cells
}
proc tree_above {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            break
        }
        lappend cells $inst
        set net [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]] getNet]
    }
    return $cells
}
proc output_net {inst} {
    return [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet]
}

# Roots: a load set (iterms of one net) and the goal it serves
# A register that misses setup is served at its gate's clock pin, else at the input of its leaf buffer.
proc leaf_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
    }
    return [$inst findITerm CLK]
}
# The clock pin of the first gate up the register's tree through buffers and inverters, else its leaf root
proc setup_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver getInst] findITerm CLK]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [leaf_root $inst]
}
set roots [dict create]
foreach path [find_timing_paths -corner SS -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max [expr {$setup_margin + abs($offset(SS))}]] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port] || [[get_property $path startpoint] is_top_level_port]} {
        continue
    }
    if {[get_property $path slack] >= $setup_margin} {
        continue
    }
    set inst [[sta::sta_to_db_pin $end] getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set iterm [setup_root $inst]
    dict set roots [$iterm getInst] [list $iterm setup]
}
set early [expr {$limit - $skew_margin}]
dict for {name offset_ps} [port_offsets] {
    if {$offset_ps < -$early} {
        set iterm [leaf_root [$block findInst $name]]
        if {![dict exists $roots [$iterm getInst]]} {
            dict set roots [$iterm getInst] [list $iterm skew]
        }
    }
}
note "eco clock: [dict size $roots] roots"

# The goal at a root: the worst setup into its registers (setup), or the earliest port register behind it (skew)
proc goal {registers kind mean} {
    if {$kind eq "setup"} {
        return [worst $registers max SS to]
    }
    set offsets [port_offsets $mean]
    set earliest 1e9
    foreach inst $registers {
        if {[dict exists $offsets [$inst getName]]} {
            set earliest [expr {min($earliest, [dict get $offsets [$inst getName]])}]
        }
    }
    return $earliest
}
proc latest_port {mean} {
    return [tcl::mathfunc::max {*}[dict values [port_offsets $mean]]]
}

set count 0
set mean [mean_clock_arrival clk SS]
dict for {inst entry} $roots {
    lassign $entry iterm kind
    # The group: the registers behind the root
    set root_net [expr {[$iterm getInst] eq $inst && ([$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL")
        ? [output_net $inst] : ""}]
    set group [expr {$root_net ne "" ? [registers_below $root_net] : [list $inst]}]
    set aim [expr {$kind eq "setup" ? $setup_margin : -$early}]
    set reached [goal $group $kind $mean]
    note [format "eco clock: %s at %s (%d registers): %.1f" $kind [$inst getName]/[[$iterm getMTerm] getName] \
        [llength $group] $reached]
    set candidates [concat [tree_above $iterm] [expr {$root_net ne "" && [$inst findITerm GCLK] eq "NULL" ? [list $inst] : {}}] \
        [expr {$root_net ne "" ? [tree_below $root_net] : {}}]]
    foreach cell $candidates {
        if {$reached >= $aim} {
            break
        }
        set swap [slower $cell]
        if {$swap eq "NULL"} {
            continue
        }
        set master [$cell getMaster]
        # The group's own figure first, since the guards over a cell high in the tree take minutes
        $cell swapMaster $swap
        set moved [expr {[goal $group $kind $mean] > $reached + 0.5}]
        $cell swapMaster $master
        if {!$moved} {
            continue
        }
        set affected [registers_below [output_net $cell]]
        lassign [guards $affected] out_setup in_hold_ss in_hold_ff
        $cell swapMaster $swap
        lassign [guards $affected] now_setup now_hold_ss now_hold_ff
        set now_mean [mean_clock_arrival clk SS]
        set now [goal $group $kind $now_mean]
        set ok [expr {$now > $reached + 0.5 && $now_setup >= min($out_setup, $setup_margin)
            && $now_hold_ss >= min($in_hold_ss, $hold_margin) && $now_hold_ff >= min($in_hold_ff, $hold_margin)
            && [latest_port $now_mean] <= $early}]
        note [format "eco clock:   %s (%d registers below) to %s: %.1f, setup out %.1f, hold in %.1f (SS) %.1f (FF)%s" \
            [$cell getName] [llength $affected] [$swap getName] $now $now_setup $now_hold_ss $now_hold_ff \
            [expr {$ok ? "" : ", undone"}]]
        if {!$ok} {
            $cell swapMaster $master
            continue
        }
        set reached $now
        set mean $now_mean
        incr count
    }
    # A group still short of setup: the clock cells above the launch register of its worst path take the super-low
    # flavour, nearest first, kept where the group's setup moves by 0.5 ps or more and every register (or partition)
    # below the cell keeps its hold out (SS and FF) and its setup in within the margins or no worse than before, and
    # no port register moves earlier than the limit allows
    if {$kind ne "setup" || $reached >= $aim} {
        continue
    }
    set cells [get_cells [lmap member $group {sta_name [$member getName]}]]
    set worst_path [lindex [find_timing_paths -corner SS -path_delay max -to $cells -group_path_count 1] 0]
    set start [sta::sta_to_db_pin [get_property $worst_path startpoint]]
    if {$start eq "NULL"} {
        continue
    }
    set launch [$start getInst]
    note [format "eco clock: launch side of %s's worst path, from %s: %.1f" [$inst getName] [$launch getName] $reached]
    if {[$launch findITerm CLK] eq "NULL"} {
        continue
    }
    foreach cell [tree_above [$launch findITerm CLK]] {
        if {$reached >= $aim} {
            break
        }
        set swap [faster $cell]
        if {$swap eq "NULL"} {
            continue
        }
        set master [$cell getMaster]
        $cell swapMaster $swap
        set moved [expr {[goal $group $kind $mean] > $reached + 0.5}]
        $cell swapMaster $master
        if {!$moved} {
            continue
        }
        set affected [registers_below [output_net $cell]]
        set in_setup [worst $affected max SS to]
        set out_hold_ss [worst $affected min SS from]
        set out_hold_ff [worst $affected min FF from]
        set earliest [tcl::mathfunc::min {*}[dict values [port_offsets $mean]]]
        $cell swapMaster $swap
        set now_setup [worst $affected max SS to]
        set now_hold_ss [worst $affected min SS from]
        set now_hold_ff [worst $affected min FF from]
        set now_mean [mean_clock_arrival clk SS]
        set now [goal $group $kind $now_mean]
        set now_earliest [tcl::mathfunc::min {*}[dict values [port_offsets $now_mean]]]
        set ok [expr {$now > $reached + 0.5 && $now_setup >= min($in_setup, $setup_margin)
            && $now_hold_ss >= min($out_hold_ss, $hold_margin) && $now_hold_ff >= min($out_hold_ff, $hold_margin)
            && $now_earliest >= min($earliest, -$early)}]
        note [format "eco clock:   %s (%d registers below) to %s: %.1f, setup in %.1f, hold out %.1f (SS) %.1f (FF)%s" \
            [$cell getName] [llength $affected] [$swap getName] $now $now_setup $now_hold_ss $now_hold_ff \
            [expr {$ok ? "" : ", undone"}]]
        if {!$ok} {
            $cell swapMaster $master
            continue
        }
        set reached $now
        set mean $now_mean
        incr count
    }
}
note "eco clock: $count clock cells swapped"

# Worst slacks over all paths, as eco_vt.tcl reads them
foreach corner {SS FF} {
    set line "after swaps $corner:"
    foreach kind {max min} check {setup hold} {
        set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
        append line [format " %s %.1f" $check [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]]
    }
    note $line
}
set offsets [dict values [port_offsets]]
note [format "eco clock: port registers %+.1f to %+.1f ps from the mean at SS" [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets]]
write_db $build/7_eco.odb
