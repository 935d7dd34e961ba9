# Timing sessions of the top, flat or with the lanes' views, and the export of a level's netlist and parasitics

set step $::env(STEP)
set out $::env(CHECK_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

proc fail {message} {
    puts "flat timing: FAIL, $message"
    exit 1
}

proc need {path} {
    if {![file exists $path]} { fail "missing $path" }
    return $path
}

# Netlist and parasitics of a layout database
if {$step eq "export"} {
    set level $::env(LEVEL)
    set database [need $::env(CHECK_DB)]
    read_db $database
    write_verilog $out/$level.v
    set handle [open $out/$level.stage w]
    puts $handle [file rootname [file tail $database]]
    close $handle

    # Parasitics are estimated from the placement, unless the router's extraction is given
    if {$::env(PARASITICS) eq ""} {
        read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement -spef_file $out/$level.spef
        puts "flat timing: $level estimated parasitics from $database"
    }
    puts "flat timing: $level netlist from $database"
    exit 0
}

# Timing session
set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Libraries and netlists
read_liberty [need $platform_dir/lib/sg13g2_stdcell_$cells.lib]
set lane_netlist [need $::env(LANE_NETLIST)]
set handle [open $lane_netlist]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]
close $handle
foreach macro $macros {
    read_liberty [need $kit_dir/sg13g2_sram/lib/${macro}_$memories.lib]
}
if {$step eq "flat"} {
    read_verilog $lane_netlist
} else {
    read_liberty [need $::env(LANE_LIB)]
}
read_verilog [need $::env(TOP_NETLIST)]
link_design $top
set lanes [get_cells -filter "ref_name == glm_lane" *]
if {[llength $lanes] == 0} { fail "no lane instance in $top" }

# Constraints
# A layout with its clock tree is timed on propagated clocks, and the port budgets then follow the tree.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc [need constraints/$top/$mode.sdc]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Lane reset gates
# The lane's own constraints hold its one exception: the reset pin never releases the lane through the
# gate beside its release register. The flat netlist gets it for each lane.
if {$step eq "flat"} {
    foreach lane $lanes {
        set gate_net [get_nets -quiet [get_full_name $lane]/gated_reset_n]
        if {[llength $gate_net] == 0} { fail "no reset gate net in [get_full_name $lane]" }
        set gate_pin [get_pins -of_objects $gate_net -filter "direction == output"]
        set_false_path -rise_through [get_pins [get_full_name $lane]/rst_n] -through $gate_pin
    }
}

# Parasitics
read_spef [need $::env(TOP_SPEF)]
if {$step eq "flat"} {
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] [need $::env(LANE_SPEF)]
    }
}

# Where a pin lies: the top, or one of the lanes
proc place_of {name lanes} {
    foreach lane $lanes {
        set prefix "[get_full_name $lane]/"
        if {[string first $prefix $name] == 0} { return [get_full_name $lane] }
    }
    return top
}

# Worst slack by path class (start place to end place) over the worst ends of each group
set results [open $out/result.txt w]
foreach side {max min} {
    set worst ""
    set by_class {}
    set ends [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$slack eq "" || $slack eq "INF"} continue
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set from [place_of $start $lanes]
        set to [place_of $end $lanes]
        set class "[expr {$from eq "top" ? "top" : "lane"}]-[expr {$to eq "top" ? "top" : "lane"}]"
        if {$from ne "top" && $from eq $to && $step eq "flat"} { set class "inside-lane" }
        if {![dict exists $by_class $class] || $slack < [lindex [dict get $by_class $class] 0]} {
            dict set by_class $class [list $slack $start $end]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $start $end] }
    }
    if {$worst eq ""} { fail "no constrained path in $mode at $corner" }
    set kind [dict get {max setup min hold} $side]
    puts $results [list worst $kind {*}$worst]
    dict for {class found} $by_class { puts $results [list class $kind $class {*}$found] }
    with_output_to_variable total { report_tns -$side -digits 4 }
    puts $results [list tns $kind [string trim $total]]
    puts "flat timing: $step $mode $corner worst $kind [format %.3f [lindex $worst 0]] ns"
}

# Clock arrival at register clock pins, by place in the hierarchy
foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -digits 5 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
        dict lappend found [place_of [get_full_name $pin] $lanes] [list $early $late]
    }
    dict for {place arrivals} $found {
        set earliest [tcl::mathfunc::min {*}[lmap item $arrivals { lindex $item 0 }]]
        set latest [tcl::mathfunc::max {*}[lmap item $arrivals { lindex $item 1 }]]
        set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { expr {([lindex $item 0] + [lindex $item 1]) / 2} }]] \
            / [llength $arrivals]}]
        puts $results [list latency $name $place [llength $arrivals] $earliest $latest $mean]
    }
}
close $results
puts "flat timing: $step $mode $corner done"
