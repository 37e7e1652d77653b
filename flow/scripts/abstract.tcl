# Early views of a placed partition, one corner a session
source flow/scripts/common.tcl

set corner $::env(VIEW_CORNER)
read_db $build/4_place.odb
read_libraries $corner

# The model would add the clock driver's delay to every arc, so the views are written without it
set ::timing_view 1
read_constraints func
set_wire_parasitics
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_[string tolower $corner] $build/$level.[string tolower $corner].lib
