# Hand-off constraints of a level in one mode, and in func a partition's clock latencies
source flow/scripts/common.tcl
set mode $::env(VIEW_MODE)
set out  $::env(VIEW_DIR)

# All three corners in one session, so that every port delay names one reference register for all of them
read_libraries {SS TT FF}
read_db $build/final.odb
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/final.spef
}

# Sign-off constraints, with the clock port's driver and without the flow's margins
set ::clock_tree_built 1
set ::handoff_constraints 1
read_constraints $mode
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $out/$level.$mode.sdc

# Clock latencies
# The slice's come from flat timing (view_slice.tcl), since here its partitions are timing models.
if {$mode eq "func" && ![llength $::settings(partitions)]} {
    set handle [open $out/$level.clock.rpt w]
    puts $handle "$level clock latency (ps) from the clock edge at the BUFx4 that drives clk: earliest and latest sink, mean at the registers"
    foreach corner {SS TT FF} {
        sta::redirect_string_begin
        report_clock_latency -scene $corner -digits 1
        set text [sta::redirect_string_end]
        if {![regexp {rise -> rise.*? latency (\S+)\n.*? latency (\S+)\n-+\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text \
                -> first last earliest latest]} {
            error "no latency in report_clock_latency at $corner"
        }
        puts $handle [format "%s: earliest %s (%s), latest %s (%s), mean %.1f" $corner $earliest $first $latest $last [mean_clock_arrival clk $corner]]
    }
    close $handle
}
