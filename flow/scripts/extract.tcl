# Parasitics of a partition's ECO result, for its threshold swaps (eco_vt.tcl)
# Extraction drops the router's patches from the database in memory, so this session writes no database.
source flow/scripts/common.tcl

read_db $build/7_eco_sized.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco_sized.spef
