# The top's clock figures: its registers against the partitions', the port registers against the mean, hold buffers

proc view_insertion {partition} {
    set handle [open $::env(PARTITION_ROOT)/$partition/$partition.ss.lib]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text - value]} {
        error "cts: no clock tree path in the view of $partition"
    }
    return $value
}

proc pin_arrival {pin {corner SS}} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get [dict get $arrivals clk] $corner]]
}

# Registers whose D an input port reaches through its buffers and at most two gates, from ports that reach no more
# than four registers (db names)
proc input_registers {} {
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set registers {}
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 5 && [llength $nets] && [llength $registers] <= 4} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    if {[$inst findITerm CLK] ne "NULL"} {
                        if {[[$iterm getMTerm] getName] eq "D"} {
                            lappend registers [$inst getName]
                        }
                    } else {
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
        set registers [lsort -unique $registers]
        if {[llength $registers] <= 4} {
            foreach name $registers {
                dict set found $name 1
            }
        }
    }
    return $found
}

# Registers that drive an output port through buffers and inverters (db names)
proc output_registers {} {
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$bterm getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
                break
            }
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set found [$inst getName] 1
                break
            }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                break
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    return $found
}

# Lines for the log and the report
proc clock_figures {} {
    global settings
    set block [ord::get_db_block]
    set lines {}
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set ports [dict merge [input_registers] [output_registers]]
    foreach corner {SS FF} {
        set mean [mean_clock_arrival clk $corner]
        set all {}
        set port_offsets {}
        dict for {pin corners} $latencies {
            set arrival [sta::time_sta_ui [dict get $corners $corner]]
            lappend all $arrival
            if {[dict exists $ports [[$block findInst [sta::get_full_name [$pin instance]]] getName]]} {
                lappend port_offsets [expr {$arrival - $mean}]
            }
        }
        set all [lsort -real $all]
        set port_offsets [lsort -real $port_offsets]
        lappend lines [format "%s: top registers %.1f to %.1f ps, mean %.1f; %d port registers %+.1f to %+.1f ps from the mean" \
            $corner [lindex $all 0] [lindex $all end] $mean [llength $port_offsets] [lindex $port_offsets 0] [lindex $port_offsets end]]
    }
    set top [mean_clock_arrival clk SS]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $settings(partitions)} {
            set arrival [pin_arrival [$inst getName]/clk]
            lappend lines [format "SS: %s registers at %.1f ps (pin %.1f, view %.1f), %+.1f ps from the top's mean" [$inst getName] \
                [expr {$arrival + [view_insertion $master]}] $arrival [view_insertion $master] \
                [expr {$arrival + [view_insertion $master] - $top}]]
        }
    }
    set holds 0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr holds
        }
    }
    lappend lines "hold buffers: $holds, cells: [llength [$block getInsts]]"
    return $lines
}
