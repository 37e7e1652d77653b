# Tag floorplan: three columns of register files against the north edge, each facing a logic channel to its east

set array_width  8.36
set array_height 33.6
set margin $settings(core_margin)

# Die and rows
# The width is the tag's column of the top. The height is sized for the synthesized cells with scan flops, grown by
# the allowance for repair and the clock tree, and never less than the macro columns with a 6 um strip below.
set scan_extra 0.0729
set cell_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match DFFHQN* [$master getName]]} {
        set area [expr {$area + $scan_extra}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set macro_area  [expr {9 * $array_width * $array_height}]
set core_width  [expr {0.054 * floor(($settings(die_width) - 2 * $margin) / 0.054)}]
set free_area   [expr {$cell_area * $settings(growth) / ($settings(utilization) / 100.0)}]
set core_height [expr {max(($free_area + $macro_area) / $core_width, 3 * $array_height + 6.0)}]
set core_height [expr {0.27 * ceil($core_height / 0.27)}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set channel     [expr {($core_width - 3 * $array_width) / 3}]
puts [format "tag: cells %.0f um2, channels %.2f um, die %.2f x %.2f um" $cell_area $channel $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
# Every column is mirrored (MY), so its pins face the channel to its east. The tag and valid files go in the west
# column and the top of the middle one, with the dirty and LRU file below them, so they share the two western
# channels with the compare logic. Paths follow the RTL's instance names, read without escapes. Each stack's
# bottom sits on a multiple of 2.16 um, so the pins meet M4 tracks.
set columns {
    {{g_pair\[0\]\.u_tag\.}   {g_pair\[1\]\.u_tag\.}   {g_pair\[2\]\.u_tag\.}}
    {{g_pair\[3\]\.u_tag\.}   {(^|\.)u_state\.}         {g_pair\[0\]\.u_stamp\.}}
    {{g_pair\[1\]\.u_stamp\.} {g_pair\[2\]\.u_stamp\.} {g_pair\[3\]\.u_stamp\.}}
}
set block   [ord::get_db_block]
set stack_y [expr {2.16 * floor(($margin + $core_height - 3 * $array_height) / 2.16)}]
set x       $margin
foreach column $columns {
    set y [expr {$stack_y + 2 * $array_height}]
    foreach pattern $column {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeregfile_128x64" &&
                [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend found [$inst getName]
            }
        }
        if {[llength $found] != 1} {
            error "[llength $found] register files match $pattern"
        }
        place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation MY
        set y [expr {$y - $array_height}]
    }
    set x [expr {$x + $array_width + $channel}]
}

# Pins
# Every pin is on the south edge, which faces the ingress and the spine. The issue port and write-back status sit
# in the west half, nearest the issue mux, the clock in the middle, and the decision register, release acknowledge
# and epoch status in the east half, nearest station S1.
proc place_pin_row {names x_start x_end} {
    global settings
    set pitch [expr {($x_end - $x_start) / [llength $names]}]
    set x [expr {$x_start + $pitch / 2}]
    foreach name $names {
        set track_x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer $settings(pin_layer) -location [list $track_x 0.192] -pin_size {0.024 0.384} \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Scan pins go at the east end, because they run unregistered to the slice's test pins at the middle of its south
# edge, 390 um away from the west end.
set west {}
set east {}
set scan {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name eq "clk"} {
        continue
    }
    if {[string match scan_* $name]} {
        lappend scan $name
    } elseif {[regexp {^(iss_|wb_sent_|claim|stall|rst_n)} $name]} {
        lappend west $name
    } else {
        lappend east $name
    }
}
set middle [expr {$margin + $core_width / 2}]
place_pin_row [lsort -dictionary $west] $margin [expr {$middle - 0.5}]
place_pin_row clk [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row [concat [lsort -dictionary $east] [lsort -dictionary $scan]] [expr {$middle + 0.5}] [expr {$margin + $core_width}]
