# Final-layout targets of one level of the slice
# Run from the repository root: LEVEL=l2s_tag ODB=build/l2s_tag/final.odb openroad -no_init -exit tests/layout_targets/check.tcl

# Targets
array set utilization_target {l2s_bank 52 l2s_tag 54}
set utilization_tolerance 2.0
set slvt_limit    35.0
set channel_limit 12.0
set outline_min   1.8
set outline_max   2.4
if {[info exists ::env(TARGETS)]} {
    source $::env(TARGETS)
}

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]

set failures 0
proc report {pass line} {
    global failures
    if {!$pass} {
        incr failures
    }
    puts "[expr {$pass ? "PASS" : "FAIL"}] $line"
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

if {[$block getName] ne $level} {
    report 0 "$level database $::env(ODB) holds [$block getName]"
    exit 1
}

# Cell area and threshold mix
set macro_area 0.0
set cell_area  0.0
set cells      0
set slvt_cells 0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {$name in {l2s_bank l2s_tag}} {
            lappend partitions $inst
        }
        continue
    }
    if {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
}

# Utilization of the partitions
if {[info exists utilization_target($level)]} {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set goal $utilization_target($level)
    report [expr {abs($utilization - $goal) <= $utilization_tolerance}] \
        [format "%s utilization %.1f%%, target %g%% +/- %g points (utilization_tolerance)" \
            $level $utilization $goal $utilization_tolerance]
}

# SLVT share of the level
if {$cells == 0} {
    report 0 "$level slvt has no standard cells to count"
} else {
    set share [expr {100.0 * $slvt_cells / $cells}]
    report [expr {$share <= $slvt_limit}] \
        [format "%s slvt %.1f%% (%d of %d cells), at most %g%%" $level $share $slvt_cells $cells $slvt_limit]
}

if {$level ne "brant_l2s"} {
    exit [expr {$failures ? 1 : 0}]
}

# Channels between side-by-side partitions
# Partitions above and below the spine face each other across its logic, which is no plain channel, so only
# west-east gaps between partitions that share rows are measured.
if {[llength $partitions] < 2} {
    report 0 "brant_l2s channels need two partitions, the top holds [llength $partitions]"
}
set channels 0
foreach partition $partitions {
    set box [$partition getBBox]
    set nearest ""
    foreach other $partitions {
        set other_box [$other getBBox]
        if {$other eq $partition || [$other_box xMin] < [$box xMax]} {
            continue
        }
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {$nearest eq "" || [$other_box xMin] < [[$nearest getBBox] xMin]} {
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        continue
    }
    incr channels
    set gap [microns [expr {[[$nearest getBBox] xMin] - [$box xMax]}]]
    report [expr {$gap <= $channel_limit}] \
        [format "brant_l2s channel %s to %s %.2f um, at most %g um" \
            [$partition getName] [$nearest getName] $gap $channel_limit]
}
if {[llength $partitions] >= 2 && $channels == 0} {
    report 0 "brant_l2s channels: no two partitions stand side by side"
}

# Outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
report [expr {$aspect >= $outline_min && $aspect <= $outline_max}] \
    [format "brant_l2s outline %.2f:1 (%.1f x %.1f um), between %g:1 and %g:1" \
        $aspect [microns [$die dx]] [microns [$die dy]] $outline_min $outline_max]

# SLVT share of the slice
# PARTITION_CELLS holds each partition's SLVT and cell counts from its own database (level, SLVT cells,
# cells, repeated). Each count is taken as many times as the top places that partition.
set counts [expr {[info exists ::env(PARTITION_CELLS)] ? $::env(PARTITION_CELLS) : ""}]
array set placed {l2s_bank 0 l2s_tag 0}
foreach partition $partitions {
    incr placed([[$partition getMaster] getName])
}
set slice_slvt  $slvt_cells
set slice_cells $cells
set missing {}
foreach partition_level {l2s_bank l2s_tag} {
    set index [lsearch -exact $counts $partition_level]
    if {$index < 0 || ![string is integer -strict [lindex $counts $index+1]] ||
        ![string is integer -strict [lindex $counts $index+2]]} {
        lappend missing $partition_level
        continue
    }
    incr slice_slvt  [expr {$placed($partition_level) * [lindex $counts $index+1]}]
    incr slice_cells [expr {$placed($partition_level) * [lindex $counts $index+2]}]
}
if {[llength $missing]} {
    report 0 "slice slvt has no counts for [join $missing { and }]"
} else {
    set share [expr {100.0 * $slice_slvt / $slice_cells}]
    report [expr {$share <= $slvt_limit}] \
        [format "slice slvt %.1f%% (%d of %d cells, top with %d tag and %d banks), at most %g%%" \
            $share $slice_slvt $slice_cells $placed(l2s_tag) $placed(l2s_bank) $slvt_limit]
}

exit [expr {$failures ? 1 : 0}]
