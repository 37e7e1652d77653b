# Outline of a placed level for its picture: die, macros with their pin edge, cells, pins and top supply straps
source flow/scripts/common.tcl

set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set handle [open $build/$stage.boxes w]

proc box_line {kind box} {
    return [format "%s %.3f %.3f %.3f %.3f" $kind \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $handle [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $handle [box_line macro $box]
        if {![string match fake* [$master getName]]} {
            continue
        }
        # A mirrored memory has its pins on the east edge
        set pin_x [expr {[$inst getOrient] in {MY R180} ? [$box xMax] - 400 : [$box xMin]}]
        puts $handle [format "macro_pins %.3f %.3f %.3f %.3f" [ord::dbu_to_microns $pin_x] \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [expr {$pin_x + 400}]] [ord::dbu_to_microns [$box yMax]]]
    } elseif {[string match TAPCELL* [$master getName]]} {
        puts $handle [box_line tap $box]
    } else {
        puts $handle [box_line cell $box]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $handle [box_line pin $box]
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $settings(supply_top_layer)} {
                puts $handle [box_line strap $box]
            }
        }
    }
}
close $handle
