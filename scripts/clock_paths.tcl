# Clock network of a routed level at one corner, cell by cell, for the clock records

set level $::env(LEVEL)
set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc need {path} {
    if {![file exists $path]} { error "clock paths: missing $path" }
    return $path
}

# Layout and libraries
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef [need $platform_dir/lef/sg13g2_tech.lef]
read_lef [need $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef [need $kit_dir/sg13g2_sram/lef/$macro.lef]
    read_liberty [need $kit_dir/sg13g2_sram/lib/${macro}_$memories.lib]
}
if {$::env(BLOCK_LEF) ne ""} {
    read_lef [need $::env(BLOCK_LEF)]
    read_liberty [need $::env(BLOCK_LIB)]
}
read_liberty [need $platform_dir/lib/sg13g2_stdcell_$cells.lib]
read_def [need $::env(DEF)]

# Constraints and parasitics, without derates as in the clock tree check
set ::clock_tree_built 1
read_sdc [need constraints/$level/func.sdc]
set_propagated_clock [all_clocks]
unset_timing_derate
# A placed layout is timed on the tree builder's own wire estimate
if {$::env(SPEF) ne ""} {
    read_spef [need $::env(SPEF)]
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
}

# Late rising arrival at a pin, or at its falling transition behind an inverter
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    if {![regexp {\((\S+) \^\) r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $text -> clock early late fall_early fall_late]} {
        return NA
    }
    expr {[string is double -strict $late] ? $late : $fall_late}
}

# Walk from the clock port through buffers, inverters and clock gates
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "instance\tmaster\tx\ty\tparent\tarrival"
set queue [list [list [[$block findBTerm $::env(CLOCK)] getNet] port]]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parent
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        set box [$inst getBBox]
        set x [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]
        set y [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        set pin [get_pins -quiet "[string map {\\ \\\\} $name]/[[$iterm getMTerm] getName]"]
        set arrival [expr {[llength $pin] ? [late_arrival $pin] : "NA"}]
        puts $out "$name/[[$iterm getMTerm] getName]\t$master\t$x\t$y\t$parent\t$arrival"
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $name]
                }
            }
        }
    }
}
close $out
