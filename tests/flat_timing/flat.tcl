# Flat timing of brant_l2s at one corner and mode, in one OpenSTA session
# Run from the repository root: CORNER=SS MODE=func VIEWS=build REPORTS=DIR sta -no_splash -exit tests/flat_timing/flat.tcl
# EXTRA_SDC names a file read after the mode's SDC.

set start [clock milliseconds]
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set reports $::env(REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $reports

proc note {line} {
    global reports
    puts $line
    set handle [open $reports/notes.txt a]
    puts $handle $line
    close $handle
}

# Final views
# A missing file stops the session here, before any of the others is read.
set levels {brant_l2s l2s_tag l2s_bank}
foreach level $levels {
    foreach kind {v spef} {
        set path $views/$level/final.$kind
        if {![file readable $path]} {
            error "missing $path"
        }
        set view($level,$kind) $path
    }
}

# Libraries
# The memories have a typical view only, which is read at every corner. At FF the kit's 211120 SIMPLE RVT file is a
# link to a newer one (250407). Message 1212 is the kit's timing group on an output port, which the platform
# silences too.
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $file $vt $corner]
    }
}
set memory_names {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
foreach memory $memory_names {
    read_liberty $lib_dir/$memory.lib
}
set_cmd_units -time ps -capacitance fF

# Netlists
foreach level $levels {
    read_verilog $view($level,v)
}
# The linker makes a black box of any cell or module it can't find and only warns, so its output is checked.
sta::redirect_string_begin
link_design brant_l2s
set linked [sta::redirect_string_end]
puts -nonewline $linked
if {[regexp {not found} $linked]} {
    error "the slice did not link whole"
}
set partitions {u_tag l2s_tag u_bank0 l2s_bank u_bank1 l2s_bank u_bank2 l2s_bank u_bank3 l2s_bank}
dict for {instance module} $partitions {
    set found [get_cells -quiet $instance]
    if {![llength $found] || [get_property $found ref_name] ne $module || ![get_property $found is_hierarchical]} {
        error "$instance is not an instance of the netlist's $module"
    }
}
note "$corner $mode: [llength [get_cells -hierarchical *]] cells"

# Parasitics
read_spef $view(brant_l2s,spef)
dict for {instance module} $partitions {
    read_spef -path $instance $view($module,spef)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set handle [open $reports/parasitics.rpt w]
puts $handle [join $annotation \n]
close $handle

# Unannotated drivers
# A memory output bit that drives nothing has no net in the SPEF, so it is listed as unannotated. Only drivers
# whose net has a load count.
set unannotated 0
set dangling 0
set sections {}
set section ""
foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        lappend sections $section
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "unannotated driver $name not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$section eq "unannotated" && (![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2)} {
            incr dangling
        } else {
            incr unannotated
        }
    } elseif {[string trim $line] ne ""} {
        error "unparsed annotation line: $line"
    }
}
if {$sections ne {unannotated {partially unannotated}}} {
    error "the parasitic annotation report lacks its driver counts"
}
note "$corner $mode: $dangling drivers without a load left unannotated"

# Constraints
# The top SDC derates the memories only when it finds their cells, so every call is logged here and the derates
# are checked after the SDC, and added if they are missing.
rename ::set_timing_derate ::flat_set_timing_derate
set derated {}
proc ::set_timing_derate {args} {
    global derated
    if {"-cell_delay" in $args && [llength $args] == 4} {
        set side [expr {"-early" in $args ? "-early" : "-late"}]
        foreach cell [lindex $args end] {
            dict set derated [$cell name] $side [lindex $args end-1]
        }
    }
    uplevel 1 [list ::flat_set_timing_derate {*}$args]
}
set ::clock_tree_built 1
read_sdc flow/sdc/brant_l2s.$mode.sdc
rename ::set_timing_derate {}
rename ::flat_set_timing_derate ::set_timing_derate
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    note "$corner $mode: extra constraints $::env(EXTRA_SDC)"
    read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Clock gates held open
# OpenSTA stops the clock at an ICG whose SE or ENA is a constant 1, although the gate is then open, so in shift
# (scan_en at 1) every gated register would lose its clock. Such pins are set to don't-care, which lets the clock
# through on the same arcs, and the gate's own check on that pin goes untimed.
suppress_msg 1521
set held {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    foreach name {SE ENA} {
        set pin [get_pins [get_full_name $gate]/$name]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
    }
}
if {[llength $held]} {
    set_logic_dc $held
}
set held_names [lmap pin $held {get_full_name $pin}]
note "$corner $mode: [llength $held] clock-gate pins at 1 set to don't-care"

# Memory derates
foreach memory $memory_names {
    foreach {side factor} {-early 0.90 -late 1.10} {
        if {![dict exists $derated $memory $side]} {
            set_timing_derate -cell_delay $side $factor [get_lib_cells */$memory]
            note "$corner $mode: derate $side $factor on $memory added, the SDC left it out"
        } elseif {abs([dict get $derated $memory $side] - $factor) > 1e-6} {
            error "$memory carries a derate of [dict get $derated $memory $side] $side, not $factor"
        }
    }
}

# Setup and hold
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/hold.rpt
foreach {kind side} {setup max hold min} {
    set handle [open $reports/$kind.rpt]
    set text [read $handle]
    close $handle
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "no $kind path in $reports/$kind.rpt"
    }
    set worst($kind) [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total($kind) [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violating($kind) [sta::endpoint_violation_count $side]
}

# Constraint coverage
# check_setup gives a warning line for each kind of gap (unconstrained endpoints, unclocked registers, ports without
# a delay, loops), followed by its pins or clocks. The clock-gate pins set to don't-care above are not counted.
check_setup -verbose > $reports/check_setup.rpt
set handle [open $reports/check_setup.rpt]
set coverage [split [read $handle] \n]
close $handle
set gaps 0
set section ""
foreach line $coverage {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count section]} {
        incr gaps $count
    } elseif {[string match "unconstrained endpoint*" $section] && [string trim $line] in $held_names} {
        incr gaps -1
    } elseif {[string match Warning* $line] || [string match Error* $line]} {
        error "unparsed check_setup line: $line"
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/electrical.rpt

# Result
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set failed [expr {$worst(setup) < 0 || $worst(hold) < 0 || $gaps > 0 || $unannotated > 0}]
set summary [format "%s %s: setup %.1f ps (TNS %.1f, %d violating), hold %.1f ps (TNS %.1f, %d violating), %d check_setup items, %d unannotated, %.0f s: %s" \
    $corner $mode $worst(setup) $total(setup) $violating(setup) $worst(hold) $total(hold) $violating(hold) $gaps \
    $unannotated $seconds [expr {$failed ? "FAIL" : "PASS"}]]
set handle [open $reports/summary.txt w]
puts $handle $summary
close $handle
note "flat timing $summary"
exit $failed
