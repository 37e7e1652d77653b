# Views of a partition for the top, one corner a session
source flow/scripts/common.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
read_libraries $corner

# The model would add the clock driver's delay to every arc, so the views are written without it
set ::timing_view 1
if {$stage eq "final"} {
    read_db $build/final.odb
    set ::clock_tree_built 1
    read_constraints func
    read_spef $build/final.spef
} else {
    read_db $build/4_place.odb
    read_constraints func
    set_wire_parasitics
    estimate_parasitics -placement
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
set view $build/$level.[string tolower $corner].lib
write_timing_model -library_name ${level}_[string tolower $corner] $view

# Clock tree paths of zero before the tree
# The arcs count from an ideal clock at the registers, but the model's clock tree paths are the unbuilt gated clock
# nets' delays (1.2 ns in a bank). The top subtracts those from every output arc, so they are set to zero until the
# views are written from a built tree.
if {$stage ne "final"} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*} \
        $text {\10.00000\20.00000} text
    set handle [open $view w]
    puts -nonewline $handle $text
    close $handle
}
