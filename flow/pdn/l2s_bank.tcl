# Bank grid: M1 and M2 rails, M5 straps that also serve as the bank's supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps end at the core, short of the signal pins on the south edge (floorplan). Their pitch and offset keep
# every strap over a channel's rows 2.6 um or more from the macros' pin edges and clear of the read gates' column
# in its middle. At a pitch of 5.4 um and an offset of 0.3, the straps' M2-M5 stacks stood 0.6 to 1.4 um from
# quarter 2's pins in both of its channels, where the router left 12 of bank-signoff-9's 14 markers and its 3 shorts.
# An offset that kept the stacks off the pin edges at that pitch put them on the read gates, whose select nets then
# went around through the strip (bank-grt-8a, 949 ps of slew at SS).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.572 -offset 2.748
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Channel mouths
# Five strap pairs cross a macro's pin edge at a channel's mouth (at 25.6, 59.0, 92.4, 125.8 and 176.0 um), and
# their M2-M5 stacks stand in the strip's top rows, just where the read gates' outputs turn out of the channel. In
# bank-signoff-11 the router shorted two of channel 2's outputs to the stacks at 59.0 um (M4, 33.75 and 34.01 um).
# Those stacks are taken out of the top rows within a micron of every pin edge, and the rails there are fed along
# M1 and M2 from the next pair, 5.6 um away.
set block [ord::get_db_block]
set mouth_rows 8
set reach [ord::microns_to_dbu 1.0]
set edges {}
set strip_top Inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend edges [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set strip_top [expr {min($strip_top, [$box yMin])}]
}
set edges [lsort -unique -integer $edges]
set floor [expr {$strip_top - [ord::microns_to_dbu [expr {0.54 + 0.27 * $mouth_rows}]]}]
set removed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] < $floor || [$box yMax] > $strip_top || [$box xMax] - [$box xMin] > $reach} {
                continue
            }
            if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4}} {
                continue
            }
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach edge $edges {
                if {abs($middle - $edge) <= $reach} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $removed stack shapes taken out of the strip's top $mouth_rows rows at [llength $edges] pin edges"

# Pin edges on M5
# M5 is free over the macros, and a gcell that straddles a pin edge lets the router run a net on M5 just inside the
# macro. In bank-signoff-11 a read gate's output (u_array.pair_23[242]) came down there and dropped through V4 onto
# the upper data memory's read_data[84] pin and its VDD bar at 167.68 um. A band along every pin edge, inside the
# macro, is kept free of M5, so a net can leave M5 only outside the macro.
set band [ord::microns_to_dbu 0.48]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $band}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $band}] [$box yMax]
    }
}

# Strap stacks in the strip
# Every M2-M5 stack has M4 pads that block three M4 tracks where it stands, and a strap pair has one at every rail,
# so a horizontal M4 wire crossing a pair found only about half of its tracks free. In bank-pass9 the pairs' gcell
# columns held 175 of the global route's 218 M4 overflow in the strip's rows, and 25 of the ECO's 26 markers in the
# strip stood on a pair or within 0.44 um of one (36.7, 53.4, 86.8 um). In the strip each strap now gets an M3 strap
# over its VIA23 column, which still joins every rail, and keeps its VIA34 and VIA45 only on every fourth rail of its
# net. The kept stacks stand at the same heights in every pair, 2.16 um apart, so the tracks they block are the same
# across the strip.
set m3 [[ord::get_db_tech] findLayer M3]
set row_base [[$block getCoreArea] yMin]
set rail_pitch [ord::microns_to_dbu 0.27]
set stack_every 4
set columns [dict create]
set thinned 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMax] > $strip_top} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                continue
            }
            set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set rail [expr {round(double(([$box yMin] + [$box yMax]) / 2 - $row_base) / $rail_pitch)}]
            switch -glob [$via getName] {
                VIA23* {
                    dict lappend columns [list $name $swire $middle_x] [$box yMin] [$box yMax]
                }
                VIA34* -
                VIA45* {
                    if {($rail / 2) % $stack_every != 0} {
                        odb::dbSBox_destroy $box
                        incr thinned
                    }
                }
            }
        }
    }
}
set half_width [ord::microns_to_dbu 0.045]
dict for {key heights} $columns {
    lassign $key name swire middle_x
    odb::dbSBox_create $swire $m3 [expr {$middle_x - $half_width}] [tcl::mathfunc::min {*}$heights] \
        [expr {$middle_x + $half_width}] [tcl::mathfunc::max {*}$heights] STRIPE
}
puts "pdn: [dict size $columns] M3 straps in the strip, $thinned stack vias taken off"
