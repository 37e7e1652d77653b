# Clock tree of the slice's top
# The top's clock is built as a structure of its own before the tree builder runs: a root chain from the clock pin
# up the channel between banks 2 and 3 to a hub in the spine, feeds from the hub to the five partition clock pins,
# and a tree of buffers of equal depth from the hub to taps over the top's logic. Each clock gate stands among its
# own registers, copied where they are spread, and the tree builder only builds the local trees below the taps and
# the gates (-clk_nets). The groups of registers are then padded to one target, and the partitions' pins to the
# top's registers: a partition's registers see the clock its view's insertion delay after its pin.
source flow/scripts/clock_report.tcl
rename clock_tree_synthesis build_clock_tree

# Buffers that the tree and repair put over a partition must move off it, as
# in the place stage, where the default reach of legal placement is too short. Any cell may have to cross a
# whole bank, so the reach is not limited in practice.
rename detailed_placement legalize_placement
proc detailed_placement {args} {
    legalize_placement -max_displacement {500 300} {*}$args
}

# A chain of delay buffers in front of the given load pins, placed at the first of them
# Left to insert_buffer, a pad could land at the driver, and the padded gate then hung on a long wire.
proc pad_clock {pins count} {
    set found {}
    foreach pin $pins {
        set matched [get_pins $pin]
        if {![llength $matched]} {
            error "cts: no clock pin $pin"
        }
        lappend found {*}$matched
    }
    set first [sta::sta_to_db_pin [lindex $found 0]]
    lassign [$first getAvgXY] - x y
    set location [list -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $found -buffer_name clkbuf_pad \
            -net_name clknet_pad {*}$location
    }
}

proc location {iterm} {
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
}

# A point of the core that no partition covers, moved to the nearest free side where needed (dbu)
proc free_point {x y} {
    set margin 2500
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin || $y <= [$box yMin] - $margin
            || $y >= [$box yMax] + $margin} {
            continue
        }
        set moves [list \
            [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
        set core [[ord::get_db_block] getCoreArea]
        foreach move [lsort -real -index 0 $moves] {
            lassign $move - new_x new_y
            if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
                return [free_point $new_x $new_y]
            }
        }
    }
    return [list $x $y]
}

# A clock buffer at a point, driven by the given net; returns the net it drives
proc clock_buffer {name master input point} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lassign [free_point {*}$point] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Groups of points no wider or taller than the limit (dbu), by halving along the longer side at the median
proc split_points {items limit} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] < 8 || max($width, $height) <= $limit} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_points [lrange $sorted $half end] $limit]]
}

proc centre {items} {
    set sx 0
    set sy 0
    set weight 0
    foreach item $items {
        set w [expr {[llength $item] > 3 ? [lindex $item 3] : 1}]
        set sx [expr {$sx + $w * [lindex $item 1]}]
        set sy [expr {$sy + $w * [lindex $item 2]}]
        set weight [expr {$weight + $w}]
    }
    return [list [expr {round($sx / $weight)}] [expr {round($sy / $weight)}]]
}

# Clock gates among their registers
# A gate drives registers that the placer spread along the spine, up to 345 um apart, and its one gated net then
# ran the length of the spine on the signal layers. Each gate's registers are split into groups no wider than
# settings(clock_gate_reach), a copy of the gate, on the same enables, drives each group after the first, and
# every gate stands at its group's centre.
proc localize_clock_gates {} {
    global settings
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $settings(clock_gate_reach)]
    set gates 0
    set copies 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match ICG* [$master getName]]} {
            continue
        }
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list $iterm {*}[location $iterm]]
            }
        }
        if {![llength $sinks]} {
            continue
        }
        incr gates
        set index 0
        foreach group [split_points $sinks $limit] {
            lassign [centre $group] x y
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block $master [$gate getName]_$index]
                foreach pin {ENA SE CLK} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$gated getName]_$index]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts "cts: $gates clock gates, $copies copies for spread registers"
}

# Taps: weighted k-means of the top's clock loads (gates by their register count, ungated registers by one),
# started from the seeds in settings(clock_taps)
proc find_taps {loads} {
    set centres [lmap seed $::settings(clock_taps) {lmap value $seed {ord::microns_to_dbu $value}}]
    for {set round 0} {$round < 12} {incr round} {
        set members [lrepeat [llength $centres] {}]
        foreach load $loads {
            set best 0
            set nearest ""
            set index 0
            foreach centre $centres {
                set distance [expr {abs([lindex $load 1] - [lindex $centre 0]) + abs([lindex $load 2] - [lindex $centre 1])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set best $index
                }
                incr index
            }
            lset members $best [concat [lindex $members $best] [list $load]]
        }
        set moved {}
        foreach group $members centre $centres {
            if {[llength $group]} {
                lappend moved [centre $group]
            }
        }
        set centres $moved
    }
    return [lmap group $members centre $centres {list $centre $group}]
}

# Tree of buffers from a point to the taps: the taps are halved along their longer spread, each half's node stands
# at the weighted centre of its taps, and an edge longer than settings(clock_stage) gets repeaters. Returns
# {tap {net depth}} for each tap index, the depth counting buffers below the tree's input.
proc tree_to_taps {input from taps prefix depth} {
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] index to
        lassign [clock_edge $input $from $to ${prefix}] input added
        set net [clock_buffer clkbuf_tap_$index BUFx12_ASAP7_75t_L $input $to]
        return [list $index [list $net [expr {$depth + $added + 1}]]]
    }
    set xs [lmap tap $taps {lindex $tap 1 0}]
    set ys [lmap tap $taps {lindex $tap 1 1}]
    set axis [expr {[spread $xs] >= [spread $ys] ? 0 : 1}]
    set sorted [lsort -integer -index [list 1 $axis] $taps]
    set half [expr {[llength $sorted] / 2}]
    set result {}
    foreach side {0 1} part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        if {[llength $part] == 1} {
            lappend result {*}[tree_to_taps $input $from $part ${prefix}_$side $depth]
            continue
        }
        set to [centre [lmap tap $part {list [lindex $tap 0] {*}[lindex $tap 1] [lindex $tap 2]}]]
        lassign [clock_edge $input $from $to ${prefix}_$side] net added
        set node [clock_buffer ${prefix}_$side BUFx12_ASAP7_75t_L $net $to]
        lappend result {*}[tree_to_taps $node $to $part ${prefix}_$side [expr {$depth + $added + 1}]]
    }
    return $result
}

# Repeaters on an edge longer than one stage, short of its end point; returns {net repeaters}
proc clock_edge {input from to prefix} {
    lassign [free_point {*}$to] to_x to_y
    set to [list $to_x $to_y]
    set stage [ord::microns_to_dbu $::settings(clock_stage)]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set count [expr {int(ceil(double($length) / $stage)) - 1}]
    if {$count <= 0} {
        return [list $input 0]
    }
    return [list [clock_feed $input $from $to $prefix $count] $count]
}

# Repeaters along a straight feed, along x first, evenly spaced; with no count given, one every
# settings(clock_stage) um and the last at the end point. Returns the last net.
proc clock_feed {input from to prefix {count 0}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set spacing [expr {$count ? $length / ($count + 1) : $length / max(1, int(ceil(double($length) / [ord::microns_to_dbu $::settings(clock_stage)])))}]
    set count [expr {$count ? $count : max(1, int(ceil(double($length) / [ord::microns_to_dbu $::settings(clock_stage)])))}]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$spacing * $index}]
        set dx [expr {min($along, abs($x1 - $x0))}]
        set dy [expr {$along - $dx}]
        set x [expr {$x0 + ($x1 >= $x0 ? $dx : -$dx)}]
        set y [expr {$y0 + ($y1 >= $y0 ? $dy : -$dy)}]
        set net [clock_buffer ${prefix}_edge_$index BUFx12_ASAP7_75t_L $net [list $x $y]]
    }
    return $net
}

# Mean SS arrival of the top's registers by group: each clock gate's, and each tap's ungated ones under the tap's
# net name; in ps
proc group_arrivals {tap_of} {
    set block [ord::get_db_block]
    set sums [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set inst [$block findInst [sta::get_full_name [$pin instance]]]
        dict lappend sums [group_of $inst $tap_of] [sta::time_sta_ui [dict get $corners SS]]
    }
    return [dict map {key values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# The mean below which nine tenths of the registers lie
proc group_target {means counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set seen 0
    foreach entry [lsort -real -index 1 [lmap {key mean} $means {list $key $mean}]] {
        lassign $entry key mean
        incr seen [dict get $counts $key]
        if {$seen >= 0.9 * $total} {
            return $mean
        }
    }
}

proc group_of {inst tap_of} {
    set gate [gate_above [$inst findITerm CLK]]
    if {$gate ne ""} {
        return $gate
    }
    if {![dict exists $tap_of [$inst getName]]} {
        error "cts: register [$inst getName] hangs on no tap"
    }
    return [dict get $tap_of [$inst getName]]
}

proc group_counts {tap_of} {
    set block [ord::get_db_block]
    set counts [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set inst [$block findInst [sta::get_full_name [$pin instance]]]
        dict incr counts [group_of $inst $tap_of]
    }
    return $counts
}

# The clock gate, if any, above a register's clock pin, through the tree's buffers
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The pins in front of a group: a gate's clock pin, or the input of the buffer that drives a tap's ungated
# registers alone (clkbuf_tap_N_regs, or the tree builder's own register tree) anywhere in the tap's tree, else the
# tap's loads where no gate hangs below it, else those registers' own clock pins where they hang on the tap's net,
# else none. A tap's tree with gates below it is never padded as a whole, since that would delay the gates too:
# with the tap buffer's input as the fallback, two taps' gates got delays meant for their registers alone, and
# the groups' spread grew from 220 to 563 ps (top-grt-7c).
proc group_root {key} {
    set block [ord::get_db_block]
    if {[$block findInst $key] ne "NULL" && [string match ICG* [[[$block findInst $key] getMaster] getName]]} {
        return [list $key/CLK]
    }
    set registers {}
    set tap [$block findNet $key]
    set gated 0
    set nets [list $tap]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    set output [[$load findITerm Y] getNet]
                    if {[string match *_regs* [$output getName]]} {
                        return [list [$load getName]/A]
                    }
                    lappend next $output
                } elseif {[string match ICG* $master]} {
                    set gated 1
                } elseif {$net eq $tap && ![[$load getMaster] isBlock]} {
                    lappend registers [$load getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        set nets $next
    }
    # A tap with registers alone is padded at its tree's root
    if {!$gated} {
        return [lmap iterm [$tap getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
    }
    return $registers
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# A tie cell for each partition input held at a constant
# Synthesis gives all of the top's constants one tie cell of each value, whose net then runs to every partition pin
# held at that value: the banks' cmd_addr[1:0] and cmd_wb_entry[3:2], which name the bank. The partitions' views
# give their inputs a max_transition of 160 ps, and repair buffers no tie net: on top-13a's global route the two
# nets, 61 and 64 fF of wire, reached seven of those pins at 334 to 376 ps. Each such pin gets a tie cell of its own
# beside it, and a tie cell left with no load is removed.
proc partition_ties {} {
    set block [ord::get_db_block]
    set ties {}
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match TIE* [$master getName]]} {
            continue
        }
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set name "tie_[string map {[ _ ] _} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]"
            set tie [odb::dbInst_create $block $master $name]
            set tied [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $tied
            [$tie findITerm [[$output getMTerm] getName]] connect $tied
            lassign [$iterm getAvgXY] - x y
            lassign [free_point $x $y] x y
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            lappend ties $tie
        }
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    if {[llength $ties]} {
        global_connect
        legalize_only $ties
    }
    puts "cts: [llength $ties] constant partition inputs given tie cells of their own, $removed shared tie cells removed"
}

# Hold behind the partitions' outputs, for flat timing
# A view has one clock-to-output arc for both checks, taken from the latest path to the output. On top-12c at FF the
# top read 240.2 ps from bank 3's clock pin to its out_data[234], where flat timing read 229.4 ps, so hold into the
# top register straight behind that output read -3.9 ps flat (flat-12c) and +4.2 ps at the top (probe-13). The tree
# stage's hold repair reads the partitions' arcs with an early derate of settings(partition_early_derate) in place
# of the constraints' 0.95, also after it reads the constraints again; the later stages and the sign-off read them
# as specified.
proc derate_partitions {} {
    global settings
    set names [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] in $settings(partitions) ? [$inst getName] : [continue]}}]
    set cells [get_cells $names]
    if {![llength $names] || [llength $cells] != [llength $names]} {
        error "cts: [llength $cells] of [llength $names] partition instances found for their derate"
    }
    set_timing_derate -cell_delay -early $settings(partition_early_derate) $cells
    puts [format "cts: early derate %.2f on %d partition instances" $settings(partition_early_derate) [llength $cells]]
}

proc clock_tree_synthesis {args} {
    global settings
    set block [ord::get_db_block]

    partition_ties
    if {[info exists settings(partition_early_derate)]} {
        rename ::read_constraints ::cts_read_constraints
        proc ::read_constraints {mode} {
            ::cts_read_constraints $mode
            derate_partitions
        }
        derate_partitions
    }
    set port_net [[$block findBTerm clk] getNet]

    # Partition clock pins off the port
    set partition_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $settings(partitions)} {
            set iterm [$inst findITerm clk]
            lappend partition_pins [list [$inst getName] [[$inst getMaster] getName] $iterm]
            $iterm disconnect
        }
    }
    if {![llength $partition_pins]} {
        error "cts: no partition clock pin found"
    }

    localize_clock_gates

    # The copies share their gate's enable nets, which then reach across the spine, and the test enable reaches
    # every gate, so those nets are repaired again, and only those: repair of every net here lengthened the scan
    # ports' paths across the top by 50 ps (top-clk-5d). The test enable is freed for it, as in the place stage.
    set enables {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            foreach pin {ENA SE} {
                lappend enables [[$inst findITerm $pin] getNet]
            }
        }
    }
    set enables [lsort -unique $enables]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && $net ni $enables && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    repair_design -max_wire_length $settings(max_wire_length)
    set_case_analysis 0 [get_ports scan_en]
    foreach net $held {
        $net setDoNotTouch 0
    }
    detailed_placement

    # The top's loads off the port: gates by their register count, ungated registers alone
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set weight 1
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set weight [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        }
        lappend loads [list $iterm {*}[location $iterm] $weight]
        $iterm disconnect
    }

    # Root: a buffer at the clock pin and repeaters up the channel to the hub in the spine
    # The first buffer keeps the tree builder's name for the root, which cts.tcl looks up.
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set spine_y [expr {round(([[[$block findInst u_bank2] getBBox] yMax] + [[[$block findInst u_bank0] getBBox] yMin]) / 2.0)}]
    set root [clock_buffer clkbuf_0_clk BUFx12_ASAP7_75t_L $port_net [list $port_x [expr {[$port_box yMax] + 1500}]]]
    set hub [clock_feed $root [list $port_x [expr {[$port_box yMax] + 1500}]] [list $port_x $spine_y] clkbuf_trunk_root]

    # Partition feeds: the banks' pins lie symmetric about the channel, so one buffer in the spine above each bank
    # column drives the two pins' buffers; the tag's feed runs along the spine
    set column_nets [dict create]
    set index 0
    foreach entry $partition_pins {
        lassign $entry name master iterm
        lassign [location $iterm] pin_x pin_y
        set box [[$block findInst $name] getBBox]
        set outside [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] - 3000 : [$box yMax] + 2000}]
        if {$master eq "l2s_bank"} {
            if {![dict exists $column_nets $pin_x]} {
                dict set column_nets $pin_x [clock_buffer clkbuf_partition_column_[dict size $column_nets] \
                    BUFx12_ASAP7_75t_L $hub [list $pin_x $spine_y]]
            }
            set feed [clock_buffer clkbuf_partition_$index BUFx12_ASAP7_75t_L [dict get $column_nets $pin_x] \
                [list $pin_x $outside]]
        } else {
            set feed [clock_feed $hub [list $port_x $spine_y] [list $pin_x $outside] clkbuf_partition_$index]
        }
        $iterm connect $feed
        incr index
    }

    # The top's own tree: a buffer at the hub that the delay chain will stand in front of, a tree to the taps, and
    # the loads on their nearest tap
    set top_root [clock_buffer clkbuf_top_root BUFx12_ASAP7_75t_L $hub [list $port_x $spine_y]]
    set taps {}
    set index 0
    foreach entry [find_taps $loads] {
        lassign $entry point members
        lappend taps [list $index $point $members]
        incr index
    }
    set weights [lmap tap $taps {tcl::mathop::+ 0 {*}[lmap member [lindex $tap 2] {lindex $member 3}]}]
    set tap_nets [tree_to_taps $top_root [list $port_x $spine_y] \
        [lmap tap $taps weight $weights {list {*}[lrange $tap 0 1] $weight}] clkbuf_top 0]

    # Equal depth: a tap nearer the root gets buffers at its own point for the levels it lacks
    set deepest [tcl::mathfunc::max {*}[lmap {index entry} $tap_nets {lindex $entry 1}]]
    set tap_of [dict create]
    set register_nets {}
    foreach tap $taps {
        lassign $tap index point members
        lassign [dict get $tap_nets $index] net depth
        for {set level $depth} {$level < $deepest} {incr level} {
            set buffer [[$net getFirstOutput] getInst]
            set input [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
            set extra [clock_buffer clkbuf_tap_${index}_level_$level BUFx12_ASAP7_75t_L $input $point]
            [$buffer findITerm A] connect $extra
        }
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm connect $net
            dict set tap_of [[$iterm getInst] getName] [$net getName]
        }
        # A tap's ungated registers get a buffer of their own ahead of the gates, so that the balancing below can
        # delay them apart from the gates. Left to the tree builder, one tap's registers and gates shared a tree,
        # and its registers stayed 200 ps ahead of the rest (top-grt-7d).
        set registers {}
        foreach member $members {
            set iterm [lindex $member 0]
            if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers] && [llength $registers] < [llength $members]} {
            set register_net [clock_buffer clkbuf_tap_${index}_regs BUFx12_ASAP7_75t_L $net $point]
            foreach iterm $registers {
                $iterm disconnect
                $iterm connect $register_net
            }
            lappend register_nets $register_net
        }
        puts [format "cts: tap %d at (%.1f, %.1f) with %d loads, depth %d" $index \
            [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] [llength $members] $depth]
    }
    global_connect
    detailed_placement

    # Local trees below the taps and the gates
    set local_nets {}
    foreach {index entry} $tap_nets {
        lappend local_nets [[lindex $entry 0] getName]
    }
    foreach register_net $register_nets {
        lappend local_nets [$register_net getName]
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    # The names go as one plain string: a Tcl list would brace those that hold brackets.
    build_clock_tree {*}$args -clk_nets [join $local_nets " "]
    detailed_placement

    # Registers behind a gate now hang on the gate's tree; their tap is the gate's
    set ::clock_tree_built 1
    read_constraints func
    estimate_parasitics -placement

    # Groups against a common target
    # Each group's registers hang on one clock gate or on one tap's register tree, and the groups' means differ by
    # the gate's delay and the depth of their local trees. Every group earlier than the target gets delay buffers in
    # front of it, some 25 ps each at SS. The target is the mean below which nine tenths of the registers lie, so
    # that a few deep groups do not set the insertion delay of all. Groups that hold an input port's registers aim
    # settings(input_register_lead) earlier: the port's hold budget counts from the registers' mean arrival.
    set inputs [input_registers]
    set block [ord::get_db_block]
    set leading [dict create]
    foreach name [dict keys $inputs] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            dict set leading [group_of $inst $tap_of] 1
        }
    }
    puts [format "cts: %d registers take input ports' data, in %d groups" [dict size $inputs] [dict size $leading]]
    set means [group_arrivals $tap_of]
    set target [group_target $means [group_counts $tap_of]]
    foreach round {1 2} {
        set padded 0
        dict for {key mean} $means {
            set aim [expr {[dict exists $leading $key] ? $target - $settings(input_register_lead) : $target}]
            set count [expr {int(round(($aim - $mean) / 25.0))}]
            set roots [group_root $key]
            if {$count > 0 && [llength $roots]} {
                pad_clock $roots $count
                incr padded $count
            } elseif {$count > 0} {
                puts [format "cts: group %s at %.1f ps has no pin of its own to pad" $key $mean]
            }
        }
        detailed_placement
        estimate_parasitics -placement
        set after [group_arrivals $tap_of]
        puts [format "cts: %d register groups, means spread %.1f ps before and %.1f ps after %d delay buffers (SS, target %.1f ps)" \
            [dict size $means] [spread [dict values $means]] [spread [dict values $after]] $padded $target]
        set means $after
    }

    # The top's registers against the partitions' at SS, by a delay chain in front of the top's tree or buffers in
    # front of each partition pin, one at a time. A BUFx4 with its short net adds some 25 ps.
    # The partitions' registers aim settings(partition_lag) ps after the top's on these estimates: the feeds to the
    # partition pins are long nets at double spacing, whose routed wire capacitance came out at 56% to 82% of the
    # estimate (top-11b), so that bank 3's pin arrived at 233.7 ps routed against 285.0 ps estimated while the
    # budgets' reference register stood at 636.3 ps against the top's mean of 658.0 ps.
    set lag [expr {[info exists settings(partition_lag)] ? $settings(partition_lag) : 0.0}]
    set registers {}
    foreach entry $partition_pins {
        lassign $entry name master iterm
        dict set registers $name [expr {[pin_arrival $name/clk] + [view_insertion $master]}]
    }
    set top [mean_clock_arrival clk SS]
    set latest [tcl::mathfunc::max {*}[dict values $registers]]
    puts [format "cts: top registers at %.1f ps, partitions' registers at %s ps before balancing" $top \
        [join [lmap {name arrival} $registers {format "%s %.1f" $name $arrival}] ", "]]
    set chain_root clkbuf_top_root/A
    if {$latest - $top - $lag > 10.0} {
        pad_clock [list $chain_root] 1
        estimate_parasitics -placement
        set step [expr {max(5.0, [mean_clock_arrival clk SS] - $top)}]
        pad_clock [list $chain_root] [expr {int(round(($latest - $top - $lag) / $step)) - 1}]
        detailed_placement
        estimate_parasitics -placement
        set top [mean_clock_arrival clk SS]
    }
    foreach entry $partition_pins {
        lassign $entry name master iterm
        for {set step 0} {$step < 16} {incr step} {
            if {$top + $lag - [pin_arrival $name/clk] - [view_insertion $master] < 12.5} {
                break
            }
            pad_clock [list $name/clk] 1
            estimate_parasitics -placement
        }
    }
    detailed_placement
    estimate_parasitics -placement
    foreach entry $partition_pins {
        lassign $entry name master iterm
        puts [format "cts: %s registers at %.1f ps after balancing (pin %.1f, view %.1f), top registers at %.1f ps" $name \
            [expr {[pin_arrival $name/clk] + [view_insertion $master]}] [pin_arrival $name/clk] [view_insertion $master] \
            [mean_clock_arrival clk SS]]
    }
}

source flow/scripts/cts.tcl

foreach line [clock_figures] {
    note $report $line
}
