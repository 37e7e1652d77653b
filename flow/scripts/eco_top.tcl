# ECO of the slice's top
# A buffer that repair puts beside a partition's pin may land on the partition and must move off it, which can be
# farther than the partitions' own ECO allows.
rename detailed_placement legalize_placement
proc detailed_placement {args} {
    set index [lsearch -exact $args -max_displacement]
    if {$index >= 0} {
        set args [lreplace $args $index [expr {$index + 1}]]
    }
    legalize_placement -max_displacement {500 300} {*}$args
}

# The router ends after as many iterations as the level's first route
rename detailed_route route_details
proc detailed_route {args} {
    route_details -droute_end_iter $::env(ROUTE_ITERATIONS) {*}$args
}

# The router's stops are read back from the stage's log, which is named after this script here
file delete $::env(BUILD_DIR)/logs/eco.log
file link -symbolic $::env(BUILD_DIR)/logs/eco.log eco_top.log

source flow/scripts/eco.tcl
