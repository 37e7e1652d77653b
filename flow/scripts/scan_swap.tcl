# Scan flops in place of DFFHQN
# OpenROAD's scan_replace doesn't work on ASAP7, so each DFFHQNxN is rebuilt as SDFHxN under its own name with the
# same pins and SE on scan_en. SI stays open until the chains are stitched.
set block    [ord::get_db_block]
set database [ord::get_db]
set scan_net [$block findNet scan_en]
set swapped  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        continue
    }
    set scan_master [$database findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_net
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan flops: $swapped"
