source flow/scripts/common.tcl
source flow/scripts/fill.tcl

read_db $build/5_grt.odb
set_routing_layers -signal M2-$settings(route_top_layer) -clock M4-$settings(route_top_layer)

# Fill before routing
# Filler and decap go in ahead of the router, so that it sees them and no later cell can break spacing to a wire.
place_fill
global_connect
check_placement -verbose

# Detailed route
# The kit has no antenna rules, so there is no antenna repair. The seed is fixed, so runs repeat.
file mkdir $build/reports
# A level may cap the router's iterations, so that a congested first pass ends with its violations counted.
set iterations $::env(ROUTE_ITERATIONS)
detailed_route -output_drc $build/reports/6_route_drc.rpt -or_seed 1 -verbose 1 -drc_report_iter_step 10 \
    -droute_end_iter $iterations
write_db $build/6_route.odb

# Parasitics for the ECO
# Extraction drops the router's patches, so the database is written first and nothing is written after.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
