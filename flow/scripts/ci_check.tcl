# Gate for every landing: constraints, endpoints, macros and supplies of the globally placed level
source flow/scripts/common.tcl

read_db $build/4_1_global.odb
read_libraries SS
set failures 0

proc fail {message} {
    global failures
    if {$failures < 20} {
        puts "FAIL $message"
    }
    incr failures
}

# Constraints that match nothing
# Each object query is wrapped while the SDC is read, so an empty result stops CI instead of giving a warning.
namespace eval strict {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict::$command
    proc ::$command {args} [format {
        set result [uplevel 1 [list ::strict::%1$s {*}$args]]
        if {![llength $result] && "-quiet" ni $args} {
            fail "constraint matches nothing: %1$s $args"
        }
        return $result
    } $command]
}
if {[catch {read_constraints func} message]} {
    fail "constraints: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::strict::$command ::$command
}

# Unconstrained endpoints, unclocked registers and loops
if {![check_setup -verbose]} {
    fail "check_setup reports unconstrained or unclocked logic"
}

# Macros: placed, inside the core, on the manufacturing grid, and apart from each other
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies: every supply pin on its net, and each grid whole from its pins
# Cells are not legal yet, so the grid check leaves them out.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    }
}

puts "ci: [llength $macros] macros, $failures failures"
exit [expr {$failures ? 1 : 0}]
