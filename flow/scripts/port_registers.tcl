# Port registers at their pins
# An input that goes straight into a register, or an output that leaves straight from one, leaves its level only a
# short part of the cycle (250 ps at a partition's pins). The placer pulls such a register towards the logic behind
# it, up to 100 um from its pin, so each is set on the free sites nearest its pin and held there (FIRM) while the
# rest is spread. A register with no free site within settings(port_reach) of its pin is left to the placer.
# A port listed in settings(port_inset) has its registers that far in from its edge instead.
set block    [ord::get_db_block]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set reach    [ord::microns_to_dbu $settings(port_reach)]
set keep_x   [ord::microns_to_dbu $settings(keepout_x)]
set skipped  {clk scan_en}
set insets   [expr {[info exists settings(port_inset)] ? $settings(port_inset) : {}}]

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc output_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

# Registers of each port
# An input's registers are the flops whose D it reaches through at most two gates (a reset or enable gate and a
# buffer), provided there are no more than two. An output's register drives it through buffers and inverters only.
set registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $skipped || [string match scan_* $name]} {
        continue
    }
    if {[lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} {
        continue
    }
    set found {}
    if {[$bterm getIoType] eq "INPUT"} {
        set nets [list $net]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach current $nets {
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    if {[is_flop $inst]} {
                        if {[[$iterm getMTerm] getName] eq "D"} {
                            lappend found $inst
                        }
                    } elseif {$depth < 2} {
                        foreach output [output_iterms $inst] {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }
        set found [lsort -unique $found]
        if {[llength $found] > 2} {
            set found {}
        }
    } else {
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[is_flop $driver]} {
                set found [list $driver]
                break
            }
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
        set edge bottom
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge top
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge left
    } else {
        set edge right
    }
    set inset 0
    foreach {pattern distance} $insets {
        if {[string match $pattern $name]} {
            set inset [ord::microns_to_dbu $distance]
        }
    }
    foreach inst $found {
        dict lappend registers $inst [list $edge $pin_x $pin_y $inset]
    }
}

# A register that serves pins on more than one edge (the link-up flop drives all three links) is left to the
# placer, which puts it between them.
dict for {inst targets} $registers {
    if {[llength [lsort -unique [lmap target $targets {lindex $target 0}]]] > 1} {
        dict unset registers $inst
    } else {
        dict set registers $inst [lindex $targets 0]
    }
}

# Free stretches of each row
# Macros with their keep-out and the fixed taps block a row.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set height [[$row getSite] getHeight]
    lappend rows [list $y [expr {$y + $height}] [[$row getSite] getWidth] $x [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set blocked [lrepeat [llength $rows] {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {[$master isBlock] ? $keep_x : 0}]
    set row_index 0
    foreach row $rows {
        if {[lindex $row 1] > [$box yMin] - $halo && [lindex $row 0] < [$box yMax] + $halo} {
            lset blocked $row_index end+1 [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
        incr row_index
    }
}

# First free site at or beyond x in one row, searching east (1) or west (-1)
proc free_x {row_index x width direction} {
    global rows blocked occupied core
    lassign [lindex $rows $row_index] - - site origin
    set x [expr {$origin + $site * ($direction > 0 ? ($x - $origin + $site - 1) / $site : ($x - $origin) / $site)}]
    set intervals [concat [lindex $blocked $row_index] [dict get $occupied $row_index]]
    for {set moved 1} {$moved} {} {
        set moved 0
        foreach interval $intervals {
            lassign $interval low high
            if {$x < $high && $x + $width > $low} {
                if {$direction > 0} {
                    set x [expr {$origin + $site * (($high - $origin + $site - 1) / $site)}]
                } else {
                    set x [expr {$origin + $site * (($low - $width - $origin) / $site)}]
                }
                set moved 1
            }
        }
    }
    if {$x < [$core xMin] || $x + $width > [$core xMax]} {
        return ""
    }
    return $x
}

# Placement, nearest pin first along each edge
set occupied {}
for {set row_index 0} {$row_index < [llength $rows]} {incr row_index} {
    dict set occupied $row_index {}
}
set entries {}
dict for {inst target} $registers {
    lassign $target edge pin_x pin_y inset
    lappend entries [list $inst $edge [expr {$edge in {bottom top} ? $pin_x : $pin_y}] $pin_x $pin_y $inset]
}
set placed 0
set left 0
set held {}
foreach entry [lsort -integer -index 2 $entries] {
    lassign $entry inst edge - pin_x pin_y inset
    set width [[$inst getMaster] getWidth]
    switch $edge {
        bottom { set want_x [expr {$pin_x - $width / 2}]; set want_y [expr {[$core yMin] + $inset}] }
        top    { set want_x [expr {$pin_x - $width / 2}]; set want_y [expr {[$core yMax] - $inset}] }
        left   { set want_x [expr {[$core xMin] + $inset}]; set want_y $pin_y }
        right  { set want_x [expr {[$core xMax] - $width - $inset}]; set want_y $pin_y }
    }
    set nearest {}
    set row_index 0
    foreach row $rows {
        set row_y [expr {$edge eq "top" ? [lindex $row 1] : [lindex $row 0]}]
        lappend nearest [list [expr {abs($row_y - $want_y)}] $row_index]
        incr row_index
    }
    set best ""
    set best_cost $reach
    foreach candidate [lsort -integer -index 0 $nearest] {
        lassign $candidate distance_y row_index
        if {$distance_y >= $best_cost} {
            break
        }
        switch $edge {
            left    { set directions [expr {$inset ? {1 -1} : 1}] }
            right   { set directions [expr {$inset ? {1 -1} : -1}] }
            default { set directions {1 -1} }
        }
        foreach direction $directions {
            set x [free_x $row_index $want_x $width $direction]
            if {$x ne "" && $distance_y + abs($x - $want_x) < $best_cost} {
                set best [list $row_index $x]
                set best_cost [expr {$distance_y + abs($x - $want_x)}]
            }
        }
    }
    if {$best eq ""} {
        incr left
        continue
    }
    lassign $best row_index x
    dict lappend occupied $row_index [list $x [expr {$x + $width}]]
    $inst setOrient [lindex $rows $row_index 4]
    $inst setLocation $x [lindex $rows $row_index 0]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr placed
}
puts "port registers: $placed held at their pins, $left left to the placer"
