# Scan chains along the clock tree's leaves
# The chains are stitched by location before the tree exists (scan_stitch.tcl), so neighbours on a chain often
# hang on different leaves, behind different clock gates, and each such SI needs hold buffers. Once the tree is
# built, each chain keeps its flops, its first flop (nearest scan_in) and its last (nearest scan_out, never a reset
# retiming flop), and its middle is reordered so that the flops of one leaf net follow each other: the leaves are
# visited nearest first, and within a leaf the order of the location stitch is kept.
set block [ord::get_db_block]

proc restitch_is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# The flop or port that drives a net, through buffers and inverters: {flop INST}, {port NAME} or {}
proc restitch_source {net} {
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[restitch_is_scan_flop $inst]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Chains as found: each scan_in bit's flops in order
set next [dict create]
set starts [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![restitch_is_scan_flop $inst]} {
        continue
    }
    incr flop_count
    set source [restitch_source [[$inst findITerm SI] getNet]]
    if {[lindex $source 0] eq "flop"} {
        dict set next [[lindex $source 1] getName] $inst
    } elseif {[lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]} {
        dict set starts [lindex $source 1] $inst
    } else {
        error "scan restitch: no chain source for [$inst getName]/SI"
    }
}
set chains {}
set seen 0
dict for {port first} $starts {
    set members [list $first]
    while {[dict exists $next [[lindex $members end] getName]]} {
        lappend members [dict get $next [[lindex $members end] getName]]
        if {[llength $members] > $flop_count} {
            error "scan restitch: the chain from $port loops"
        }
    }
    incr seen [llength $members]
    lappend chains $port $members
}
if {$seen != $flop_count} {
    error "scan restitch: $seen of $flop_count scan flops lie on a chain"
}

proc restitch_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc restitch_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Hold-relevant neighbours: pairs of consecutive flops on different leaves
proc restitch_crossings {members} {
    set count 0
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
        if {[restitch_leaf $a] ne [restitch_leaf $b]} {
            incr count
        }
    }
    return $count
}

set before 0
set after 0
set dead_nets {}
dict for {port members} $chains {
    incr before [restitch_crossings $members]
    if {[llength $members] > 3} {
        set first [lindex $members 0]
        set last [lindex $members end]
        set groups [dict create]
        foreach inst [lrange $members 1 end-1] {
            dict lappend groups [restitch_leaf $inst] $inst
        }
        set centres [dict create]
        dict for {leaf insts} $groups {
            set sx 0
            set sy 0
            foreach inst $insts {
                lassign [$inst getLocation] x y
                incr sx $x
                incr sy $y
            }
            dict set centres $leaf [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
        }
        set order [list $first]
        set here [$first getLocation]
        # The first flop's own leaf comes first
        set leaf [restitch_leaf $first]
        while {[dict size $groups]} {
            if {![dict exists $groups $leaf]} {
                set leaf ""
                set best ""
                dict for {name centre} $centres {
                    set distance [restitch_distance $here $centre]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set leaf $name
                    }
                }
            }
            set insts [dict get $groups $leaf]
            # Enter the leaf at whichever end of its run lies nearer
            if {[restitch_distance $here [[lindex $insts end] getLocation]] < [restitch_distance $here [[lindex $insts 0] getLocation]]} {
                set insts [lreverse $insts]
            }
            lappend order {*}$insts
            set here [[lindex $insts end] getLocation]
            dict unset groups $leaf
            dict unset centres $leaf
            set leaf ""
        }
        lappend order $last
        set members $order
    }
    incr after [restitch_crossings $members]

    # Stitch: each SI onto its predecessor's QN net; the first keeps its scan_in source, the last its scan_out
    foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
        set si [$inst findITerm SI]
        set old [$si getNet]
        set qn [[$previous findITerm QN] getNet]
        if {$old eq $qn} {
            continue
        }
        $si disconnect
        $si connect $qn
        lappend dead_nets $old
    }
}

# Buffers left driving nothing, from a scan net that was buffered in placement, go with their nets
set removed 0
while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend dead_nets $input
    }
}
puts "scan restitch: [dict size $chains] chains, $flop_count flops, leaf changes along the chains $before -> $after,\
    $removed unloaded buffers removed"
