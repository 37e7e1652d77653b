# Setup common to every OpenROAD stage
set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

source $platform/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
source flow/settings/$level.tcl

# Liberty for the named corners, the first being the default for reports
proc read_libraries {corners} {
    global lib_dir level build
    set files {
        AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set flags [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {RVT LVT SLVT} {
            foreach file $files {
                read_liberty {*}$flags $lib_dir/asap7sc7p5t_[format $file $vt $corner]
            }
        }
        foreach macro $::settings(memories) {
            read_liberty {*}$flags $lib_dir/$macro.lib
        }
        foreach partition $::settings(partitions) {
            read_liberty {*}$flags $::env(PARTITION_ROOT)/$partition/$partition.[string tolower $corner].lib
        }
    }
}

proc read_constraints {mode} {
    global level
    read_sdc flow/sdc/$level.$mode.sdc
}

# Parasitic estimates from the platform's layer values, with the clock on M5
proc set_wire_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Legal placement of the given cells alone, with every other placed cell held where it stands
proc legalize_only {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {100 60}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
