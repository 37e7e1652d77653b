source flow/scripts/common.tcl

read_db $build/2_floorplan.odb
read_libraries SS
read_constraints func

source flow/pdn/$level.tcl

write_db $build/3_pdn.odb
