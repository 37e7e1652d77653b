# One net per macro channel
# Macros block M1 to M4, and above them the partition keeps only M5, which runs north to south, so no wire can cross
# a macro column west to east. A net that reaches macro inputs in two channels (the write data, the row address and
# the enables, which go to every quarter) gets a Steiner tree with a west-to-east branch at the height of its pins,
# right across the macros: the first global route of the bank overflowed there by 29,600. Each such net is therefore
# split into one buffer for each channel that it reaches, set at the channel's mouth on the strip below, so that the
# net from the driver stays in the strip and each channel's net stays in its channel. The buffers are held in place
# during global placement (listed in `held`), and timing repair at placement keeps buffers. They are not
# dont_touch, because the resizer then refuses to buffer the driver's net (RSZ-3006).
set block       [ord::get_db_block]
set half        [expr {$settings(channel) / 2.0}]
set mouth_width $settings(mouth_width)
set cell        [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set cell_width  [ord::dbu_to_microns [$cell getWidth]]
set row_height  0.27

# A macro's pins stand on its west edge, or on its east edge when it is mirrored, and face the channel beside it
proc channel_of {inst} {
    global half
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        return [format %.3f [expr {[ord::dbu_to_microns [$box xMax]] + $half}]]
    }
    return [format %.3f [expr {[ord::dbu_to_microns [$box xMin]] - $half}]]
}

# The strip ends at the lowest macro's keep-out
set mouth_y Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set mouth_y [expr {min($mouth_y, [ord::dbu_to_microns [[$inst getBBox] yMin]] - $settings(keepout_y))}]
    }
}
if {$mouth_y == Inf} {
    error "channel buffers: no macro in the design"
}

# Read gates in their channel
# A gate fed by macro outputs (the AND-OR that joins the two quarters facing each other) is set in the channel at
# the height of those outputs, so that only its one output runs down the channel. Left to the placer, these gates
# went to the strip, and each channel then had to carry both macros' read data.
set row_base [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set gate_channel [dict create]
set sources [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach output [$macro getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
            continue
        }
        set y [ord::dbu_to_microns [lindex [$output getAvgXY] 2]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                dict lappend sources [[$iterm getInst] getName] [list [channel_of $macro] $y]
            }
        }
    }
}
dict for {name found} $sources {
    set channels [lsort -unique [lmap source $found {lindex $source 0}]]
    if {[llength $channels] > 1} {
        error "channel buffers: $name joins outputs of two channels"
    }
    set channel [lindex $channels 0]
    set heights [lmap source $found {lindex $source 1}]
    set inst [$block findInst $name]
    set y [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
    set y [expr {$row_base + $row_height * round(($y - $row_base) / $row_height)}]
    set x [expr {$channel - [ord::dbu_to_microns [[$inst getMaster] getWidth]] / 2.0}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus LOCKED
    lappend held $inst
    dict set gate_channel $name $channel
}

# Gates that join two channels' read gates stand in the strip midway between the channels, so that each read
# gate's output runs down its own channel. Left to the placer, a joining gate went into one of the channels and
# pulled the other channel's read data across the macros between them.
set fed [dict create]
dict for {name channel} $gate_channel {
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $gate_channel [$load getName]]} {
            dict lappend fed [$load getName] $channel
        }
    }
}
set joins [dict create]
dict for {name channels} $fed {
    set channels [lsort -unique -real $channels]
    if {[llength $channels] > 1} {
        dict lappend joins [expr {([lindex $channels 0] + [lindex $channels end]) / 2.0}] [$block findInst $name]
    }
}
dict for {middle gates} $joins {
    set slot 0
    set per_row [expr {int($mouth_width / 0.6)}]
    foreach inst $gates {
        set x [expr {$middle - $mouth_width / 2.0 + ($slot % $per_row) * 0.6}]
        set y [expr {$mouth_y - ($slot / $per_row + 1) * $row_height}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus LOCKED
        lappend held $inst
        incr slot
    }
}

# Nets and their loads by channel
# A load is in a channel when it is a macro input or a read gate set there.
set splits {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set groups [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] - - y
            dict lappend groups [channel_of $inst] [list [$iterm getName] $y]
        } elseif {[dict exists $gate_channel [$inst getName]]} {
            lassign [$iterm getAvgXY] - - y
            dict lappend groups [dict get $gate_channel [$inst getName]] [list [$iterm getName] $y]
        }
    }
    if {[dict size $groups] > 1} {
        dict for {channel loads} $groups {
            lappend splits [list $channel [$net getName] $loads]
        }
    }
}

# One buffer for each channel a net reaches, in rows under the channel's mouth, in the order of the loads' height
set count 0
set by_channel [dict create]
foreach split $splits {
    lassign $split channel net loads
    set mean_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    dict lappend by_channel $channel [list $mean_y $net [lmap load $loads {lindex $load 0}]]
}
set per_row [expr {int($mouth_width / ($cell_width + 0.054))}]
dict for {channel entries} $by_channel {
    set slot 0
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry - net pins
        set column [expr {$slot % $per_row}]
        set row    [expr {$slot / $per_row + 1}]
        set x [expr {$channel - $mouth_width / 2.0 + $column * ($cell_width + 0.054)}]
        set y [expr {$mouth_y - $row * $row_height}]
        set inst [odb::dbInst_create $block $cell channel_buffer_$count]
        set output [odb::dbNet_create $block channel_net_$count]
        [$inst findITerm A] connect [$block findNet $net]
        [$inst findITerm Y] connect $output
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            $iterm disconnect
            $iterm connect $output
        }
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus LOCKED
        lappend held $inst
        incr slot
        incr count
    }
}
puts "channel buffers: [dict size $gate_channel] read gates in their channels, [llength [concat {*}[dict values $joins]]] joining gates in the strip, $count buffers on [llength [lsort -unique [lmap split $splits {lindex $split 1}]]] nets in [dict size $by_channel] channels"
