# Development netlist and estimated SPEF of one placed level, in the layout of the final files
# Run from the repository root with LEVEL, BUILD_DIR, PLATFORM_DIR, PARTITION_ROOT, THREADS, ODB and OUT set.
source flow/scripts/common.tcl

read_db $::env(ODB)
read_libraries TT
set block [ord::get_db_block]

# Nets named like a port they don't carry
# Output buffering leaves the old net with the port's bit name (dec_wb_entry[9] in the tag), and the Verilog writer
# then ties it to the port through an assign, which shorts the buffer's input to its output. Such nets are renamed.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename [$bterm getName]_inner
        incr renamed
    }
}
puts "dev views: $renamed nets renamed"

# Placement parasitics and netlist
set_wire_parasitics
estimate_parasitics -placement -spef_file $::env(OUT)/final.spef
write_verilog -remove_cells {TAPCELL*} $::env(OUT)/final.v
puts "dev views: $level, [llength [$block getInsts]] instances"
