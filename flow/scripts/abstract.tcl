# Views of a partition for the top, one corner a session
source flow/scripts/common.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
read_libraries $corner

# Input transitions (ps) at which the setup and hold arcs of every input pin are written. The model's checks are
# single values taken at the slew that the constraints give the pin, and the top drives its partitions' pins at
# slews of its own: on top-12b up to 389.6 ps, where a bank's input hold buffer is some 0.3 ps slower for each ps of
# slew than at the BUFx4 driver of the partition's constraints. So each check is written at each of these slews,
# into a table on the pin's own transition, and the largest is each input's max_transition, which the top's repair
# and its sign-off then hold the pin to.
set input_slews {5 20 40 80 120 160}

# The model would add the clock driver's delay to every arc, so the views are written without it. The inputs'
# driver is left out too: a check is taken from the pin's own transition, so that the top counts its own driver
# once. The ports' budgets are left out as well, since the model sets its own delays and the checks' derating below
# launches every input at the clock's edge.
set ::timing_view 1
set skipped {set_driving_cell set_input_delay set_output_delay}
foreach command $skipped {
    rename ::$command ::abstract_$command
    proc ::$command {args} {}
}
if {$stage eq "final"} {
    read_db $build/final.odb
    set ::clock_tree_built 1
    read_constraints func
    read_spef $build/final.spef
} else {
    read_db $build/4_place.odb
    read_constraints func
    set_wire_parasitics
    estimate_parasitics -placement
}
foreach command $skipped {
    rename ::$command {}
    rename ::abstract_$command ::$command
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
set view $build/$level.[string tolower $corner].lib
set inputs [all_inputs -no_clocks]

set texts {}
foreach slew $input_slews {
    set_input_transition $slew $inputs
    write_timing_model -library_name ${level}_[string tolower $corner] $view.$slew
    set handle [open $view.$slew]
    lappend texts [read $handle]
    close $handle
    file delete $view.$slew
}

# The partition's derates in its checks
# The model is written at nominal delays: write_timing_model sets the derates aside. The top derates a view's
# clock-to-output arcs as its own cells, but a setup or hold check is no delay, so the partition's own OCV on its
# capture clock and on the data path behind the pin would be lost (about 15 ps of setup at a bank's command inputs
# against flat timing of top-12c). Each input is launched at the clock's edge, and its slack with the constraints'
# derates and without them gives the amount that each of its checks is raised by, for each edge of the input.
set_input_delay 0 -clock clk $inputs
set_input_transition 40 $inputs
proc port_slacks {inputs} {
    set found {}
    foreach port $inputs {
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            dict set found [get_full_name $port] $property [get_property $port $property]
        }
    }
    return $found
}
set derated [port_slacks $inputs]
unset_timing_derate
set nominal [port_slacks $inputs]
proc ocv_raise {pin kind edge} {
    global derated nominal
    set side [expr {$kind eq "setup_rising" ? "max" : "min"}]
    set property slack_${side}_$edge
    if {![dict exists $nominal $pin]} {
        error "the model has a check on $pin, which is no input of the design"
    }
    set plain [dict get $nominal $pin $property]
    set late [dict get $derated $pin $property]
    if {![string is double -strict $plain] || ![string is double -strict $late] || abs($plain) > 1e6 || abs($late) > 1e6} {
        error "$pin has a $kind check in the model but no $side slack of its $edge edge ($plain, $late)"
    }
    return [expr {max(0.0, $plain - $late)}]
}

# The checks of each model in file order: {start end rise fall} of each check's two scalar groups
set check_pattern {timing_type : (?:setup|hold)_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([^"]*)"\);\s*\}}
proc model_checks {text} {
    global check_pattern
    set found {}
    set start 0
    while {[regexp -start $start -indices $check_pattern $text whole rise fall]} {
        lassign $whole first last
        lappend found [list $first $last [string range $text {*}$rise] [string range $text {*}$fall]]
        set start [expr {$last + 1}]
    }
    return $found
}
set frame [lindex $texts 0]
set checks {}
foreach text $texts {
    set found [model_checks $text]
    # The models differ in the checks' values alone.
    set bare_frame [regsub -all $check_pattern $frame {}]
    if {[regsub -all $check_pattern $text {}] ne $bare_frame} {
        error "the models at input transitions $input_slews differ in more than their checks"
    }
    lappend checks $found
}
set count [llength [lindex $checks 0]]
if {$count == 0} {
    error "the model has no setup or hold check on any input"
}

# The checks as tables on the constrained pin's transition, in the first model's frame
set index [join $input_slews ", "]
set pins {}
foreach place [regexp -all -indices -inline {\n *pin\("[^"]+"\)} $frame] {
    lappend pins [lindex $place 0]
}
set merged ""
set at 0
set raised {setup_rising {} hold_rising {}}
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $checks 0 $i] first last
    regexp {timing_type : (\w+);} [string range $frame $first $last] -> kind
    set owner [lindex $pins [expr {[lsearch -integer -sorted -bisect $pins $first]}]]
    regexp {pin\("([^"]+)"\)} [string range $frame $owner end] -> pin
    set groups ""
    foreach {edge column} {rise 2 fall 3} {
        set raise [ocv_raise $pin $kind $edge]
        dict lappend raised $kind $raise
        set values [lmap found $checks {format %.5f [expr {[lindex $found $i $column] + $raise}]}]
        append groups "\n        ${edge}_constraint(input_transition) \{\n          index_1(\"$index\");\n" \
            "          values(\"[join $values ", "]\");\n        \}"
    }
    append merged [string range $frame $at [expr {$first - 1}]] "timing_type : $kind;" $groups
    set at [expr {$last + 1}]
}
append merged [string range $frame $at end]

# The table's template after the model's own, and the limit on every input pin but the clock and the supplies
set template "  lu_table_template(input_transition) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
if {![regexp -indices {\n  lu_table_template\(} $merged place]} {
    error "the model has no table template"
}
set merged [string replace $merged [lindex $place 0] [lindex $place 0] "\n$template"]
set limit [lindex $input_slews end]
set limited 0
set text $merged
set merged ""
set at 0
while {[regexp -start $at -indices {\n( *)pin\("([^"]+)"\) \{\n\s*direction : input;} $text whole indent name]} {
    lassign $whole first last
    append merged [string range $text $at $last]
    if {[string range $text {*}$name] ni {clk VDD VSS}} {
        append merged "\n[string range $text {*}$indent]  max_transition : $limit;"
        incr limited
    }
    set at [expr {$last + 1}]
}
append merged [string range $text $at end]
if {$limited != [llength $inputs]} {
    error "max_transition on $limited pins, but the design has [llength $inputs] inputs besides the clock"
}
set handle [open $view w]
puts -nonewline $handle $merged
close $handle
puts [format "abstract: %s %s, %d checks as tables at input transitions of %s ps, max_transition %s ps on %d inputs" \
    $level $corner $count $index $limit $limited]
dict for {kind values} $raised {
    puts [format "abstract: %s %s %s checks raised by the derates %.1f ps on average, %.1f ps at most" $level $corner \
        [string map {_rising ""} $kind] [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}] \
        [tcl::mathfunc::max 0 {*}$values]]
}

# Clock tree paths of zero before the tree
# The arcs count from an ideal clock at the registers, but the model's clock tree paths are the unbuilt gated clock
# nets' delays (1.2 ns in a bank). The top subtracts those from every output arc, so they are set to zero until the
# views are written from a built tree.
if {$stage ne "final"} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*} \
        $text {\10.00000\20.00000} text
    set handle [open $view w]
    puts -nonewline $handle $text
    close $handle
}
