# Partition port budgets against the hand-off views and flat timing of the slice at one corner
# Run from the repository root: CORNER=SS VIEW_DIR=build/views OUT=FILE sta -no_splash -exit flow/scripts/view_budgets.tcl
set corner  $::env(CORNER)
set views   $::env(VIEW_DIR)
set out     $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set load 10.0
# The views' input checks are tables on the pin's transition (abstract.tcl); the figure is read at this one (ps)
set slew 40.0

# Port groups of each partition in the functional mode: label, direction, string match patterns of the ports,
# input or output delay, share
set groups {
    l2s_bank {
        {{``cmd_*``} input {cmd_*} 665 250}
        {{``out_credit``} input {out_credit} 665 250}
        {{``rst_n``, ``scan_en``} input {rst_n scan_en} 665 250}
        {{``scan_in``} input {scan_in*} 720 195}
        {{``out_*``, ``cmd_slot_free``} output {out_* cmd_slot_free} 665 250}
        {{``scan_out``} output {scan_out*} 720 195}
    }
    l2s_tag {
        {{``iss_addr[8:2]``, ``iss_source``} input {{iss_addr\[[2-8]\]} iss_source*} 500 415}
        {{other ``iss_*``, ``wb_sent_*``} input {iss_* wb_sent_*} 665 250}
        {{``rst_n``, ``scan_en``} input {rst_n scan_en} 665 250}
        {{``scan_in``} input {scan_in*} 720 195}
        {{``claim``, ``claim_urgent``, ``stall``} output {claim claim_urgent stall} 715 200}
        {{``dec_*``, ``rel_ack_*``, ``ready``, ``epoch_*``, ``walk_active``, ``sweep_active``} output
            {dec_* rel_ack_* ready epoch_* walk_active sweep_active} 665 250}
        {{``scan_out``} output {scan_out*} 720 195}
    }
}
set instances {l2s_tag {u_tag} l2s_bank {u_bank0 u_bank1 u_bank2 u_bank3}}

# A Liberty timing model's ports: direction, and the setup figure at the slew above or the clock-to-output figure
# at the budget's load
proc interpolate {indices values at} {
    for {set i 1} {$i < [llength $indices] - 1 && [lindex $indices $i] < $at} {incr i} {}
    set x0 [lindex $indices [expr {$i - 1}]]
    set x1 [lindex $indices $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc model_ports {path} {
    global load slew
    set handle [open $path]
    set ports {}
    set pin ""
    set kind ""
    set quantity ""
    set indices {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set kind ""
        } elseif {$pin ne "" && [regexp {direction : (\w+);} $line -> direction]} {
            dict set ports $pin direction $direction
            dict set ports $pin figure -1e9
        } elseif {[regexp {timing_type : (\w+);} $line -> kind]} {
            set indices {}
        } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> quantity]} {
        } elseif {[regexp {index_1\("([^"]*)"\)} $line -> text]} {
            set indices [split [string map {" " ""} $text] ,]
        } elseif {($kind eq "setup_rising" && $quantity in {rise_constraint fall_constraint}
                   || $kind eq "rising_edge" && $quantity in {cell_rise cell_fall})
                  && [regexp {values\("([^"]*)"\)} $line -> text]} {
            set values [split $text ,]
            set at [expr {$kind eq "setup_rising" ? $slew : $load}]
            set figure [expr {[llength $values] > 1 ? [interpolate $indices $values $at] : [lindex $values 0]}]
            dict set ports $pin figure [expr {max([dict get $ports $pin figure], $figure)}]
        }
    }
    close $handle
    return $ports
}

proc mean_arrival {path corner} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line "^$corner: mean clock arrival at the registers (\[-0-9.\]+) ps" $text -> mean]} {
        error "no mean clock arrival at $corner in $path"
    }
    return $mean
}

# Libraries
# One corner a session, as in flat timing, since the kit's FF files differ from the others in a few arcs.
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $file $vt $corner]
    }
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}
set_cmd_units -time ps -capacitance fF

# Flat slice from the hand-off views, as in flat timing
read_verilog $views/brant_l2s/brant_l2s.v
link_design brant_l2s
read_spef $views/brant_l2s/brant_l2s.spef
dict for {module names} $instances {
    foreach instance $names {
        read_spef -path $instance $views/$module/$module.spef
    }
}
set ::clock_tree_built 1
read_sdc flow/sdc/brant_l2s.func.sdc
set_propagated_clock [all_clocks]
puts [format "budgets: %s flat setup %.1f ps, hold %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst slack through a partition pin: at the loads of its inner net for an input, at the driver for an output
proc pin_slack {instance port direction side} {
    set net [get_nets -quiet $instance/$port]
    if {![llength $net]} {
        error "no net $instance/$port"
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq $direction} {
            set slack [get_property $pin slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Worst figures of each group, one line each
set handle [open $out w]
dict for {module module_groups} $groups {
    set ports [model_ports $views/$module/$module.ss.lib]
    set mean [mean_arrival $views/$module/$module.liberty.rpt SS]
    set taken {}
    foreach group $module_groups {
        lassign $group label direction patterns delay share
        set measured -1e9
        set setup {1e9 -}
        set hold {1e9 -}
        set count 0
        dict for {port fields} $ports {
            if {$port in {clk VDD VSS} || $port in $taken || [dict get $fields direction] ne $direction} continue
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set matched 1
                }
            }
            if {!$matched} continue
            lappend taken $port
            incr count

            # Share counted from the mean clock arrival at the partition's registers, at SS
            set figure [dict get $fields figure]
            set measured [expr {max($measured, $direction eq "input" ? $figure + $mean : $figure - $mean)}]
            foreach instance [dict get $instances $module] {
                set slack [pin_slack $instance $port $direction max]
                if {$slack ne "" && $slack < [lindex $setup 0]} {
                    set setup [list $slack $instance/$port]
                }
                set slack [pin_slack $instance $port $direction min]
                if {$slack ne "" && $slack < [lindex $hold 0]} {
                    set hold [list $slack $instance/$port]
                }
            }
        }
        if {!$count} {
            error "$module: no port in $label"
        }
        puts $handle [join [list $module $label $count $direction $delay $share [format %.1f $measured] \
            [format %.1f [lindex $setup 0]] [lindex $setup 1] [format %.1f [lindex $hold 0]] [lindex $hold 1]] \t]
    }
    dict for {port fields} $ports {
        if {$port ni {clk VDD VSS} && $port ni $taken} {
            error "$module: $port is in no group"
        }
    }
}
close $handle
puts "budgets: $corner figures in $out"
