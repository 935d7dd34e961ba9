# Port timing of one level at one corner, from its routed layout or from its timing view alone

set side $::env(SIDE)
set level $::env(LEVEL)
set out [open $::env(CHECK_OUT) w]

proc fail {message} {
    puts "view timing: FAIL, $message"
    exit 1
}

# Libraries, netlist and parasitics
foreach library $::env(LIBRARIES) {
    if {![file exists $library]} { fail "missing $library" }
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {$side eq "layout"} {
    read_spef $::env(SPEF)
}

# Constraints
# The layout is timed with the level's own constraints, so that its exceptions hold, and the view with the
# clocks and case analysis alone. Both then take the same port delays of zero, no derate and no uncertainty.
# The port budgets stay on the ideal clock edge, because no clock tree is declared built.
set ::timing_view 1
read_sdc $::env(SDC)
source $::env(PORTS)
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_propagated_clock [all_clocks]

# Worst path end of a port, or none
proc worst {direction kind port} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option [get_ports $port] -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return {} }
    return [lindex $ends 0]
}

# Each point of the tables
# A point is the notes' driver and load, or a slew on every input with a load on each output. The driver
# comes last, because an input transition set after it would replace it.
foreach point $points {
    lassign $point name slew
    if {$name eq "notes"} {
        set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    } else {
        set_input_transition $slew [all_inputs]
    }
    foreach port [all_outputs] {
        set_load [dict get $loads [get_name $port] $name] $port
    }

    # Inputs: setup and hold requirement at the pin. Outputs: clock to output, latest and earliest.
    foreach {direction ports kinds} [list input $input_ports {max setup min hold} output $output_ports {max late min early}] {
        foreach port $ports {
            foreach {kind name_of_kind} $kinds {
                set end [worst $direction $kind $port]
                if {$end eq ""} {
                    puts $out [list $name $port $name_of_kind none]
                    continue
                }
                set slack [get_property $end slack]
                if {$direction eq "output"} {
                    set clock [get_property $end startpoint_clock]
                    set value [get_property $end arrival]
                    set other [get_property $end startpoint]
                } else {
                    set clock [get_property $end endpoint_clock]
                    set value [expr {$kind eq "max" ? [get_property $clock period] - $slack : -$slack}]
                    set other [get_property $end endpoint]
                }
                puts $out [list $name $port $name_of_kind [get_name $clock] $value [get_full_name $other]]
            }
        }
    }

    # Clock pins: slew and arrival at the pin, and on the layout the arrival at each kind of sink
    foreach clock $clock_ports {
        if {$side eq "view"} {
            set pin [get_pins $::env(INSTANCE)/$clock]
            puts $out [list $name $clock slew [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
            continue
        }
        puts $out [list $name $clock slew [get_property [get_ports $clock] slew_max]]
        set sinks {}
        # Hardened lanes count among the registers, since their views hold setup and hold checks.
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set ref [get_property [get_cells -of_objects $pin] ref_name]
            lappend sinks $pin [expr {[string match RM_* $ref] ? "sram" : $ref eq "glm_lane" ? "lane" : "register"}]
        }
        foreach cell [get_cells -quiet -filter "ref_name =~ RM_*"] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[string match *CLK [get_property $pin lib_pin_name]]} { lappend sinks $pin sram }
            }
        }
        foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
            lappend sinks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] "clock gate"
        }
        set arrivals {}
        set seen {}
        foreach {pin kind} $sinks {
            if {[dict exists $seen [get_full_name $pin]]} continue
            dict set seen [get_full_name $pin] 1
            if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
            # The transition that the clock's rise brings comes first; the other one is half a period later.
            set edge [expr {[get_property $pin arrival_max_rise] <= [get_property $pin arrival_max_fall] ? "rise" : "fall"}]
            dict lappend arrivals $kind [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]
        }
        dict for {kind times} $arrivals {
            set early [tcl::mathfunc::min {*}[lmap {e l} $times {set e}]]
            set late [tcl::mathfunc::max {*}[lmap {e l} $times {set l}]]
            puts $out [list $name $clock insertion:$kind [expr {[llength $times] / 2}] $early $late]
        }
    }
}
close $out
puts "view timing: $side of $level done"
