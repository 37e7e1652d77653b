source flow/scripts/common.tcl
source flow/scripts/fill.tcl

read_db $build/6_route.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_route.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
set block [ord::get_db_block]

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
file mkdir $build/reports
set report $build/reports/7_eco.rpt
proc note {line} {
    global report
    puts $line
    set handle [open $report a]
    puts $handle $line
    close $handle
}
set handle [open $report w]
close $handle
proc slacks {label} {
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        note [format "%s %s: setup %.1f (tns %.1f), hold %.1f (tns %.1f)" $label $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}
slacks "before eco"

# Repair on extracted parasitics
# Setup is mended by sizing and threshold swaps only: rebuffering here builds its trees from the global routes and
# stopped on them (RSZ-0074). Only new and resized cells may move, the rest are locked around legalization, and a new cell
# that lands on a partition at the top may have to move off it.
remove_fillers
global_route -start_incremental
# Slew and capacitance first: read-out nets that placement's wire estimates left unbuffered reach 1 ns of slew on
# the routed bank (bank-signoff-3). New nets have no extracted values and are estimated (EST-0027).
repair_design
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin 5
# Port paths are repaired against the constraints as they stand. In tag-pass5's second build they were repaired
# against a minimum input delay 20 ps lower, and with its register files clocked later by the tap buffers (cts.tcl),
# the read address took hold buffers that left its setup at -99.4 ps.
repair_timing -hold -hold_margin 4 -max_buffer_percent 20
# Hold buffers on long nets broke the slew limit (tag-signoff-8: five at 0.384 ns), so slew is repaired once more.
# That sizes some hold buffers up, which took 13 ps of hold from a register file's write mask in tag-pass6's first
# ECO, so hold is repaired again after it.
repair_design
repair_timing -hold -hold_margin 4 -max_buffer_percent 20

# Hold at the chains' first flops
# Repair stops short (RSZ-0064) on the SI pins that the scan_in ports drive through their input buffers, whose
# budget counts from the registers' mean arrival (tag-pass5: -27.5 ps at FF on six of them). With both corners in
# one session these slacks read 10 ps and more better than sign-off's, so every chain's first SI gets an HB4xp67 of
# its own where its setup slack can pay for it. That adds some 30 ps at FF, which covers the 19 ps that tag-signoff-8
# missed by. At SS it took 84 ps in front of scan_in[2]'s first flop, and left that path 2.8 ps short of setup in
# tag-pass6's first ECO, so a cell that leaves less than 25 ps of setup is swapped for a smaller one.
set mended 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set load ""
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
            }
        }
        set net $next
    }
    if {$load eq ""} {
        continue
    }
    set pin [get_pins [[$load getInst] getName]/SI]
    set setup [get_property $pin slack_max]
    if {$setup <= 70.0} {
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
    note [format "eco: %s at %s, setup %.1f ps" [[$cell getMaster] getName] [[$load getInst] getName] [get_property $pin slack_max]]
    incr mended
}
note "eco: $mended delay cells at the chains' first SI pins"
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {100 60}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Signal wires
# Every signal net loses its wires and is routed again from its guides, the changed nets' guides being new. This
# router routes the whole block again in its first iteration either way. With the wires of only the changed cells'
# nets taken off (2,592 nets), the route of bank-pass5's ECO still had 30,180 markers after that iteration and
# 12,324 after the third, where the block's own route from its guides had 5,146. Clock nets keep their wires unless a
# changed cell sits on them: routed again, a leaf of the input registers grew from 39.5 to 182 um in bank-signoff-4.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set touched [$net getName] $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set touched [$net getName] $net
        }
    }
}
# Fill is out at this point and was counted before, so new cells are counted by name
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
note "eco: $added cells added, [llength $changed] cells changed, [dict size $touched] nets routed again"
global_route -end_incremental
# The wires go after the incremental global route, which otherwise routed every net again and had not ended after
# 27 minutes in bank-pass6's first ECO
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
place_fill
global_connect
check_placement -verbose
# The router can stop on a pin that has lost its access points (DRT-1231), on a net that kept its wires beside new
# buffers. Those nets lose their wires too and the route is run again.
set seen 0
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/7_eco_drc.rpt -or_seed 1 -verbose 1 \
            -droute_end_iter $::env(ROUTE_ITERATIONS)} message]} {
        break
    }
    set handle [open $build/logs/eco.log]
    set log [read $handle]
    close $handle
    set pins [lrange [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] $seen end]
    set seen [expr {$seen + [llength $pins]}]
    if {$attempt > 5 || ![llength $pins]} {
        error $message
    }
    foreach {- pin} $pins {
        set net [[$block findITerm $pin] getNet]
        note "eco: $pin has no access point, [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
write_db $build/7_eco.odb
