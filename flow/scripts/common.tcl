# Setup common to every OpenROAD stage
set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

source $platform/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
source flow/settings/$level.tcl

# Liberty for the named corners, the first being the default for reports
proc read_libraries {corners} {
    global lib_dir level build
    set files {
        AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set flags [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {RVT LVT SLVT} {
            foreach file $files {
                read_liberty {*}$flags $lib_dir/asap7sc7p5t_[format $file $vt $corner]
            }
        }
        foreach macro $::settings(memories) {
            read_liberty {*}$flags $lib_dir/$macro.lib
        }
        foreach partition $::settings(partitions) {
            read_liberty {*}$flags $::env(PARTITION_ROOT)/$partition/$partition.[string tolower $corner].lib
        }
    }
}

# A stage's report file, made empty
proc new_report {path} {
    file mkdir [file dirname $path]
    close [open $path w]
    return $path
}

# A line for the log and for a report: note REPORT LINE, or note LINE for the stage's own report, $::report
proc note {args} {
    if {[llength $args] == 2} {
        lassign $args report line
    } else {
        set report $::report
        set line [lindex $args 0]
    }
    puts $line
    set handle [open $report a]
    puts $handle $line
    close $handle
}

# The level's constraints of a mode. A level with settings(output_margin) closes its outputs' setup that much (ps)
# inside their budgets, in every stage of the flow but not in its hand-off constraints (::handoff_constraints):
# the budgets count from the mean clock arrival at the registers, which the top's own timing takes among its own
# registers and flat timing of the slice among all of them, the partitions' too.
proc read_constraints {mode} {
    global level settings
    set margin [expr {[info exists settings(output_margin)] && ![info exists ::handoff_constraints]
                      ? $settings(output_margin) : 0.0}]
    if {$margin == 0.0} {
        read_sdc flow/sdc/$level.$mode.sdc
        return
    }
    rename ::set_output_delay ::budget_set_output_delay
    proc ::set_output_delay {args} {
        set at [lsearch -exact $args -max]
        if {$at >= 0} {
            lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] + $::settings(output_margin)}]
        }
        uplevel 1 [list ::budget_set_output_delay {*}$args]
    }
    set status [catch {read_sdc flow/sdc/$level.$mode.sdc} message options]
    rename ::set_output_delay {}
    rename ::budget_set_output_delay ::set_output_delay
    if {$status} {
        return -options $options $message
    }
    puts [format "constraints: outputs' setup closed %.1f ps inside their budgets (settings(output_margin))" $margin]
}

# Parasitic estimates from the platform's layer values, with the clock on M5
proc set_wire_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# The port budgets start at a reference register that at_mean_arrival picks when the constraints are read: the one
# nearest the clock's mean at every corner of the session at once, on the parasitics of that moment. Sign-off reads
# the parasitics first and one corner at a time. On tag-9d's final layout a read address from iss_source[1] read
# -1.1 ps of hold at FF so (as in tag-signoff-17), -0.3 ps with SS and FF in one session, and +4.0 ps with the
# constraints read before the parasitics as well, as the ECO reads them. This gives the reference's arrival less the
# corner's mean, in ps, on the parasitics as they stand; 0 without a reference.
proc reference_offset {corner} {
    if {![array exists ::clock_arrival::chosen]} {
        return 0.0
    }
    lassign [::clock_arrival::measure clk] name pins means
    set keys [array names ::clock_arrival::chosen clk,*]
    if {[llength $keys] != 1 || ![dict exists $means $corner]} {
        error "reference_offset: [llength $keys] reference registers for clk, corners [dict keys $means]"
    }
    set pin $::clock_arrival::chosen([lindex $keys 0])
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [expr {[dict get $times clk $corner] - [dict get $means $corner]}]]
}

# Hold at the chains' first flops
# Repair stops short (RSZ-0064) on the SI pins that the scan_in ports drive through their input buffers, whose
# budget counts from the registers' mean arrival (tag-pass5: -27.5 ps at FF on six of them). With both corners in
# one session these slacks read 10 ps and more better than sign-off's (reference_offset), so every chain's first SI
# gets an HB4xp67 of its own where its setup slack can pay for it. That adds some 30 ps at FF, which covers the 19 ps
# that tag-signoff-8 missed by. At SS it took 84 ps in front of scan_in[2]'s first flop, and left that path 2.8 ps
# short of setup in tag-pass6's first ECO, so a cell that leaves less than 25 ps of setup is swapped for a smaller
# one. A first SI with 70 ps of setup or less, or with one of these cells in front of it already, is left alone. Returns
# a line for each cell placed.
proc mend_chain_heads {} {
    set block [ord::get_db_block]
    set lines {}
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in\[*} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set load ""
        set delayed 0
        for {set step 0} {$step < 8 && $net ne "NULL" && $load eq ""} {incr step} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    set load $iterm
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm Y] getNet]
                    if {[string match hold_mend* [$inst getName]]} {
                        set delayed 1
                    }
                }
            }
            set net $next
        }
        if {$load eq "" || $delayed} {
            continue
        }
        set pin [get_pins [[$load getInst] getName]/SI]
        if {[get_property $pin slack_max] <= 70.0} {
            continue
        }
        lassign [$load getAvgXY] - x y
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name hold_mend -net_name hold_mend_net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set cell [$iterm getInst]
            }
        }
        foreach smaller {HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L} {
            if {[get_property $pin slack_max] >= 25.0} {
                break
            }
            $cell swapMaster [[ord::get_db] findMaster $smaller]
        }
        lappend lines [format "%s at %s, setup %.1f ps" [[$cell getMaster] getName] [[$load getInst] getName] \
            [get_property $pin slack_max]]
    }
    return $lines
}

# Legal placement of the given cells alone, with every other placed cell held where it stands
proc legalize_only {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {100 60}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
