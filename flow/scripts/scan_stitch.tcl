# Scan chains by location
# The scan flops are ordered in 10 um columns, up one column and down the next, and cut into as many chains of
# equal length as the level has chains of its own (the first scan_in ports). Each chain's last QN takes over its
# scan_out port from the tie cell.
set block  [ord::get_db_block]
set band   [ord::microns_to_dbu 10.0]
set flops  {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set column [expr {$x / $band}]
        lappend flops [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]

set chains $settings(scan_chains)
set length [expr {([llength $flops] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
        set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$inst getITerms]] > 0} {
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        odb::dbNet_destroy $tied
    }
}
puts "scan chains: $chains of up to $length flops"
