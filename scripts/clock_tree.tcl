# Clock arrival at every register and SRAM clock pin of a routed level, at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(CHECK_OUT)
set max_skew $::env(MAX_SKEW)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

proc fail {message} {
    puts "clock tree: FAIL, $message"
    exit 1
}

proc need {path} {
    if {![file exists $path]} { fail "missing $path" }
    return $path
}

# Libraries and netlist
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty [need $platform_dir/lib/sg13g2_stdcell_$cells.lib]
set netlist [need $::env(NETLIST)]
set handle [open $netlist]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]
close $handle
foreach macro $macros {
    read_liberty [need $kit_dir/sg13g2_sram/lib/${macro}_$memories.lib]
}
if {$::env(BLOCK_LIB) ne ""} {
    read_liberty [need $::env(BLOCK_LIB)]
}
read_verilog $netlist
link_design $level

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc [need constraints/$level/func.sdc]
set_propagated_clock [all_clocks]
# Derates are taken off, so that the arrivals are the tree's own delays at this corner.
unset_timing_derate
read_spef [need $::env(SPEF)]

# Clock sinks
# Registers, the SRAMs' clock pins and the clock pins of hardened blocks. A block's pin is timed with the
# insertion delay of its timing view added, since its registers lie behind it.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] { dict set sinks [get_full_name $pin] register }
foreach inst [get_cells -quiet -filter "ref_name =~ RM_*"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[string match *CLK [get_property $pin lib_pin_name]]} { dict set sinks [get_full_name $pin] sram }
    }
}
if {$::env(BLOCK_LIB) ne ""} {
    foreach inst [get_cells -quiet -filter "ref_name == glm_lane"] {
        set pin [get_pins [get_full_name $inst]/clk_pix]
        dict set sinks [get_full_name $pin] block
    }
}
if {[dict size $sinks] == 0} { fail "no clock sink in $level" }

# Insertion delay of a block's clock pin from its timing view, by the pin's slew
proc view_insertion {library kind slew} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {![regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]*)"\)} $text -> index]} {
        fail "no slew index in $library"
    }
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]*)"}]
    if {![regexp $pattern $text -> values]} {
        fail "no ${kind}_clock_tree_path in $library"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# The driving clock gate, or the clock root, of a sink
proc clock_group {pin_name} {
    set pin [get_pins $pin_name]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} { return root }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} { return root }
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {[string match sg13g2_slgcp* $ref]} { return [get_full_name $cell] }
        if {![string match sg13g2_buf* $ref] && ![string match sg13g2_inv* $ref]} { return root }
        set pin [get_pins [get_full_name $cell]/A]
    }
}

# Arrivals of the rising edge of each sink's clock, early and late
set rows {}
dict for {name kind} $sinks {
    with_output_to_variable text [list report_arrival -digits 5 [get_pins $name]]
    # An inverted clock pin sees the rising edge as its falling transition.
    if {![regexp {\((\S+) \^\) r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $text -> clock early late fall_early fall_late]} {
        fail "no clock arrival at $name"
    }
    if {![string is double -strict $early]} {
        set early $fall_early
        set late $fall_late
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} { fail "no clock arrival at $name" }
    # A block counts with its view's longest insertion delay. Its own skew is checked at its level, and the
    # view's shortest path need not end at a register.
    if {$kind eq "block"} {
        set slew [get_property [get_pins $name] slew_max]
        set early [expr {$early + [view_insertion $::env(BLOCK_LIB) max $slew]}]
        set late [expr {$late + [view_insertion $::env(BLOCK_LIB) max $slew]}]
    }
    lappend rows [list $name $kind [clock_group $name] $early $late $clock]
}

set report [open $out/clock_tree_$corner.txt w]
puts $report "level $level, corner $corner, [dict size $sinks] clock pins"
set failed 0
foreach clock [lsort -unique [lmap row $rows { lindex $row 5 }]] {
    set clocked [lmap row $rows { if {[lindex $row 5] eq $clock} { set row } else continue }]

    # Insertion delay and skew
    # The SRAM clocks are advanced on purpose for their read paths, so the skew is taken over the registers and
    # blocks alone, and the SRAMs' advance is reported beside it.
    set timed [lmap row $clocked { if {[lindex $row 1] ne "sram"} { set row } else continue }]
    if {[llength $timed] == 0} continue
    set first [lindex [lsort -real -index 3 $timed] 0]
    set last [lindex [lsort -real -index 4 $timed] end]
    set skew [expr {[lindex $last 4] - [lindex $first 3]}]
    set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    set line [format "%s %s %s %s, insertion %.3f to %.3f ns, skew %.3f ns (bound %.3f)" \
        $verdict $level $corner $clock [lindex $first 3] [lindex $last 4] $skew $max_skew]
    puts "clock tree: $line"

    puts $report ""
    puts $report "clock $clock: $line"
    puts $report "earliest [lindex $first 0] ([lindex $first 1])"
    puts $report "latest [lindex $last 0] ([lindex $last 1])"
    foreach kind {register sram block} {
        set found [lmap row $clocked { if {[lindex $row 1] eq $kind} { lindex $row 4 } else continue }]
        if {[llength $found] == 0} continue
        puts $report [format "%-8s %5d pins, arrival %.3f to %.3f ns" $kind [llength $found] \
            [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
    }
    foreach row $clocked {
        if {[lindex $row 1] ne "sram"} continue
        puts $report [format "sram %s %.3f ns, %.3f ns ahead of the earliest register" [lindex $row 0] \
            [lindex $row 4] [expr {[lindex $first 3] - [lindex $row 4]}]]
    }

    # By clock gate, latest groups first
    set groups {}
    foreach row $clocked { dict lappend groups [lindex $row 2] [lindex $row 4] }
    set summary {}
    dict for {group arrivals} $groups {
        lappend summary [list $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals]]
    }
    puts $report "clock gate groups: [dict size $groups] (root: the ungated clock)"
    puts $report [format "%-8s %-8s %-8s %s" min max pins group]
    foreach entry [lsort -real -decreasing -index 3 $summary] {
        lassign $entry group count low high
        puts $report [format "%-8.3f %-8.3f %-8d %s" $low $high $count $group]
    }
}
close $report

# Every sink with its arrivals
set table [open $out/clock_tree_${corner}_pins.txt w]
foreach row $rows { puts $table [join $row \t] }
close $table

if {$failed} { exit 1 }
