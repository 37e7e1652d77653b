# Bank floorplan: two macro halves either side of the check stack, queue and output strip along the south edge

set data_width   16.72
set data_height  84.0
set check_width  8.36
set check_height 42.0
set margin  $settings(core_margin)
set channel $settings(channel)

# Die and rows
# The strip's height sets the bank's utilization. It is sized for the synthesized cells with scan flops, grown by
# the allowance for repair and the clock tree, and the macros' row is put on a common multiple of the M4 pitch and
# the row height (2.16 um) so that their pins meet M4 tracks. That row is rounded to the nearest step, since one
# step is 420 um2 of die, nearly 2 points of utilization.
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
set macro_area  [expr {8 * $data_width * $data_height + 4 * $check_width * $check_height}]
set core_width  [expr {0.054 * ceil((8 * $data_width + 2 * $check_width + 5 * $channel) / 0.054 - 1e-6)}]
set free_area   [expr {$cell_area * $settings(growth) / ($settings(utilization) / 100.0)}]
set strip       [expr {($free_area + $macro_area) / $core_width - $data_height}]
set macro_y     [expr {2.16 * round(($margin + $strip) / 2.16)}]
set core_height [expr {0.27 * ceil(($macro_y - $margin + $data_height) / 0.27 - 1e-6)}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
# The rows start settings(pin_edge_rows) rows above the usual margin along the pin edge. The grid's M5 straps end at
# the rows, and a pin under a strap reaches a free track on M4 in the band between (bank-pass5 had its straps 0.07 um
# above the pins' ends, and 113 router markers there).
set pin_band    [expr {0.27 * $settings(pin_edge_rows)}]
puts [format "bank: cells %.0f um2, strip %.2f um, die %.2f x %.2f um" $cell_area [expr {$macro_y - $margin - $pin_band}] \
    $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin [expr {$margin + $pin_band}] [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
# Columns from west to east. Each pair faces its pins into the channel between them, so the west macro of a pair
# is mirrored (MY) and the east one is not. Paths follow the RTL's instance names, read without escapes.
set columns {
    {fakeram_256x128 {g_quarter\[0\]\.u_low\.}  MY}
    {fakeram_256x128 {g_quarter\[1\]\.u_low\.}  R0}
    {fakeram_256x128 {g_quarter\[2\]\.u_low\.}  MY}
    {fakeram_256x128 {g_quarter\[3\]\.u_low\.}  R0}
    {fakeram7_256x32 {g_quarter\[[01]\]\.u_check\.} MY}
    {fakeram7_256x32 {g_quarter\[[23]\]\.u_check\.} R0}
    {fakeram_256x128 {g_quarter\[0\]\.u_high\.} MY}
    {fakeram_256x128 {g_quarter\[1\]\.u_high\.} R0}
    {fakeram_256x128 {g_quarter\[2\]\.u_high\.} MY}
    {fakeram_256x128 {g_quarter\[3\]\.u_high\.} R0}
}
# The check stack's two macros stand 0.192 um apart (four M4 pitches). Abutted, the upper macro's lowest pin
# (rd_out[0], 0.048 um above its edge) had its wire within M4 spacing of the lower macro's blockage, and both stacks
# kept a router marker there (bank-signoff-9).
set stack_gap 0.192
set block   [ord::get_db_block]
set x       $margin
set y       $macro_y
foreach column $columns {
    lassign $column master pattern orientation
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "no $master instance matches $pattern"
    }
    set stack_y $y
    foreach name [lsort -dictionary $found] {
        place_macro -macro_name $name -location [list $x $stack_y] -orientation $orientation
        set stack_y [expr {$stack_y + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]] + $stack_gap}]
    }
    set x [expr {$x + [ord::dbu_to_microns [[[$block findInst [lindex $found 0]] getMaster] getWidth]]}]
    # A channel follows every MY column, where the pair's pins meet
    if {$orientation eq "MY"} {
        set x [expr {$x + $channel}]
    }
}

# Pins
# Every pin is on the south edge. Data bits 0 to 127 sit under the west half and 128 to 255 under the east half,
# with each bit's command and output pins side by side. Control, clock, reset and scan sit under the check stack.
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

proc data_pins {first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "cmd_data\[$bit\]" "out_data\[$bit\]"
        if {$bit % 8 == 7} {
            lappend names "cmd_byte_en\[[expr {$bit / 8}]\]"
        }
    }
    return $names
}

set west_end   [expr {$margin + 4 * $data_width + 2 * $channel}]
set east_start [expr {$west_end + 2 * $check_width + $channel}]
place_pin_row [data_pins 0 127] $margin $west_end
place_pin_row [data_pins 128 255] $east_start [expr {$margin + $core_width}]

set control {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {![regexp {^(cmd_data|out_data|cmd_byte_en)\[} $name] && $name ne "clk"} {
        lappend control $name
    }
}
set control [lsort -dictionary $control]
set middle [expr {[llength $control] / 2}]
set control [linsert $control $middle clk]
place_pin_row $control $west_end $east_start

# Routing keep-outs around the macros
# The die's margins beside the macros and the band above them are the only horizontal routes outside the strip, and
# the global router sent 40 read and channel nets up their channels, along the top and down the die's east edge
# to reach the strip (a read gate's output 304 um long for a 52 um span, 0.72 ns of slew at the joining gate in
# bank-signoff-9). M2 to M4 are kept out above each macro and M2 to M5 out of the margins beside the outer ones.
set die [$block getDieArea]
set macro_bottom Inf
set macro_west Inf
set macro_east 0
set tech [ord::get_db_tech]
set layers [lmap name {M2 M3 M4 M5} {$tech findLayer $name}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    set macro_west [expr {min($macro_west, [$box xMin])}]
    set macro_east [expr {max($macro_east, [$box xMax])}]
    foreach layer [lrange $layers 0 2] {
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [$die yMax]
    }
}
foreach layer $layers {
    odb::dbObstruction_create $block $layer [$die xMin] $macro_bottom $macro_west [$die yMax]
    odb::dbObstruction_create $block $layer $macro_east $macro_bottom [$die xMax] [$die yMax]
}
