# Floorplan, scan and flow-setting checks of a placed level
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/place.def"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
foreach block $blocks { read_lef [dict get $block lef] }
read_def $def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::units} }
proc result {ok text} {
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr ::failures }
}
proc insts_of {pattern} {
    lmap inst [$::block getInsts] { if {[string match $pattern [[$inst getMaster] getName]]} { set inst } else continue }
}
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc port_names {prefixes} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach prefix $prefixes { if {[string match "${prefix}*" [$bterm getName]]} { lappend names [$bterm getName] } }
    }
    return $names
}
proc on_edge {name edge} {
    set die [$::block getDieArea]
    lassign [pin_box $name] x1 y1 x2 y2
    if {$x1 eq ""} { return 0 }
    switch $edge {
        west { expr {$x1 == [$die xMin]} }
        east { expr {$x2 == [$die xMax]} }
        north { expr {$y2 == [$die yMax]} }
        south { expr {$y1 == [$die yMin]} }
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
proc die_points {} {
    set vector [[$::block getDieAreaPolygon] getPoints]
    set points {}
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend points [list [$point getX] [$point getY]]
    }
    return $points
}

# The next scan flop on a net, through buffers and inverters that repair put on the way
proc next_scan_flop {net twins} {
    set nets [list $net]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD" && $master in $twins} { return $inst }
                if {[[$iterm getMTerm] getName] ne "A"} continue
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    lappend further [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets [lmap net $further { if {$net eq "NULL"} continue else { set net } }]
    }
    return ""
}
puts "check $level: $def"

# Every instance placed
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
result [expr {$unplaced == 0}] "all [llength [$block getInsts]] instances placed ($unplaced not)"

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "glm_lane"} {
    set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    result [expr {$used >= 100.0 * $utilization - 1.0 && $used <= 100.0 * $utilization + 6.0}] \
        [format "utilization %.1f%% of the core (start %.0f%%, placement adds buffers up to 6 points)" $used [expr {100.0 * $utilization}]]
} else {
    puts [format "note top cells %.0f um2, lanes %.0f um2" $cell_area $macro_area]
}

# SRAM orientation and keep-outs
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
proc covered {box margin} {
    foreach cover $::blockages {
        if {[$cover xMin] <= [$box xMin] - $margin && [$cover yMin] <= [$box yMin] - $margin &&
            [$cover xMax] >= [$box xMax] + $margin && [$cover yMax] >= [$box yMax] + $margin} { return 1 }
    }
    return 0
}
proc intrusions {box} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} { incr count }
    }
    return $count
}
if {$level eq "glm_lane"} {
    set line [insts_of RM_IHPSG13_2P_256x32*]
    set banks [insts_of RM_IHPSG13_1P_256x48*]
    set strips [insts_of RM_IHPSG13_1P_512x32*]
    result [expr {[llength $line] == 1 && [llength $banks] == 2 && [llength $strips] == 4}] \
        "SRAM count [llength $line] + [llength $banks] + [llength $strips]"
    foreach inst $line {
        set box [$inst getBBox]
        set west_corner [um [expr {[$box xMin] - [$core xMin]}]]
        set east_corner [um [expr {[$core xMax] - [$box xMax]}]]
        result [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax] && $west_corner >= 280 && $east_corner >= 280}] \
            [format "line buffer %s on the north edge, pins south, corners %.0f and %.0f um" [$inst getOrient] $west_corner $east_corner]
    }
    foreach inst $banks {
        set box [$inst getBBox]
        result [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}] \
            "moment bank [$inst getName] [$inst getOrient] on the south edge, pins north"
    }
    set lower [lmap inst $strips { if {[$inst getOrient] eq "R0"} { set inst } else continue }]
    set upper [lmap inst $strips { if {[$inst getOrient] eq "MX"} { set inst } else continue }]
    set back_to_back [expr {[llength $lower] == 2 && [llength $upper] == 2}]
    foreach low $lower high $upper {
        if {$low eq "" || $high eq ""} { set back_to_back 0; continue }
        if {[[$low getBBox] yMax] != [[$high getBBox] yMin]} { set back_to_back 0 }
    }
    result $back_to_back "strip buffers: two R0 below, two MX above, back to back"
    foreach inst [concat $line $banks $strips] {
        set box [$inst getBBox]
        result [expr {[covered $box [expr {round($sram_pin_halo * $units)}]] && [intrusions $box] == 0}] \
            "keep-out around [$inst getName]"
    }
}

# Lane array and channels
if {$level eq "ninebark_glm"} {
    set lanes [insts_of glm_lane]
    result [expr {[llength $lanes] == 4}] "four lanes"
    set box {}
    foreach inst $lanes {
        regexp {(\d+)\D*$} [$inst getName] -> stripe
        dict set box $stripe [$inst getBBox]
        result [expr {[$inst getOrient] eq "R0"}] "lane [$inst getName] in [$inst getOrient]"
    }
    if {[dict size $box] == 4} {
        set vertical [list [um [expr {[[dict get $box 1] xMin] - [[dict get $box 0] xMax]}]] \
            [um [expr {[[dict get $box 3] xMin] - [[dict get $box 2] xMax]}]]]
        set horizontal [list [um [expr {[[dict get $box 0] yMin] - [[dict get $box 2] yMax]}]] \
            [um [expr {[[dict get $box 1] yMin] - [[dict get $box 3] yMax]}]]]
        foreach width [concat $vertical $horizontal] {
            result [expr {$width > 0 && $width <= 25.0}] [format "channel %.2f um wide, at most 25" $width]
        }
        set notch_x [lindex [lsort -integer -unique [lmap point [die_points] { lindex $point 0 }]] 1]
        set gap [um [expr {$notch_x - [[dict get $box 3] xMax]}]]
        result [expr {$gap >= 50.0}] [format "lane array %.1f um from the notch, at least 50" $gap]
        result [expr {[um [[dict get $box 0] xMin]] >= 55.0}] [format "west strip %.1f um" [um [[dict get $box 0] xMin]]]
    }
}

# Pin sides
if {$level eq "glm_lane"} {
    set top [$die yMax]
    set limit [expr {round(215.0 * $units)}]
    foreach {prefixes edge} {{dist_in_ res_in_ nbr_e_} east {dist_out_ res_out_ nbr_w_} west} {
        set names [port_names $prefixes]
        set bad [lmap name $names { if {[on_edge $name $edge] && $top - [lindex [pin_box $name] 1] <= $limit} continue else { set name } }]
        result [expr {[llength $names] > 0 && [llength $bad] == 0}] \
            "[llength $names] link pins on the $edge edge within the north 215 um ([llength $bad] not, such as [lindex $bad 0])"
    }
    set pairs 0
    set unequal {}
    foreach {east west} {dist_in_ dist_out_ res_in_ res_out_ nbr_e_out_ nbr_w_in_ nbr_e_in_ nbr_w_out_} {
        foreach name [port_names $east] {
            set partner [string replace $name 0 [string length $east]-1 $west]
            if {[$block findBTerm $partner] eq "NULL"} continue
            incr pairs
            if {[lindex [pin_box $name] 1] != [lindex [pin_box $partner] 1]} { lappend unequal $name }
        }
    }
    result [expr {$pairs > 0 && [llength $unequal] == 0}] "$pairs facing link pin pairs at equal heights ([llength $unequal] not)"
} else {
    foreach {prefixes edge} {{m_axis_res_} west {ahb_ tck tms tdi tdo trst_n hclk hresetn irq} north} {
        set names [port_names $prefixes]
        set bad [lmap name $names { if {[on_edge $name $edge]} continue else { set name } }]
        result [expr {[llength $names] > 0 && [llength $bad] == 0}] "[llength $names] $prefixes pins on the $edge edge ([llength $bad] not)"
    }

    # Pixel pins on the notch's north edge, inside the die
    set notch_x [lindex [lsort -integer -unique [lmap point [die_points] { lindex $point 0 }]] 1]
    set notch_y [lindex [lsort -integer -unique [lmap point [die_points] { lindex $point 1 }]] 1]
    set names [port_names {s_axis_pix_ clk_pix rst_pix_n}]
    set bad {}
    foreach name $names {
        lassign [pin_box $name] x1 y1 x2 y2
        if {$x1 eq "" || $y1 != $notch_y || $x1 < $notch_x || $x2 > [$die xMax]} { lappend bad $name }
    }
    result [expr {[llength $names] > 0 && [llength $bad] == 0}] [format \
        "%d pixel pins on the notch's north edge at y %.2f um, x %.2f to %.2f um (%d not%s)" \
        [llength $names] [um $notch_y] [um $notch_x] [um [$die xMax]] [llength $bad] \
        [expr {[llength $bad] ? ", such as [lindex $bad 0]" : ""}]]
}

# Routing layers
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set highest [lindex [split $signal_layers -] end]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[lsearch $layer_order [[$box getTechLayer] getName]] > [lsearch $layer_order $highest]} { lappend high_pins [$bterm getName] }
        }
    }
}
result [expr {$highest eq "Metal5" && [llength $high_pins] == 0}] "signal routing up to $highest, no signal pin above it ([llength $high_pins])"
set supply_layers {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set wanted [expr {$level eq "glm_lane" ? {Metal1 Metal5 TopMetal1} : {Metal1 TopMetal1 TopMetal2}}]
result [expr {$supply_layers eq [lsort $wanted]}] "supply grid on $supply_layers"

# Scan chains
set twins {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set plain [llength [insts_of sg13g2_dfrbp*]]
result [expr {$plain == 0}] "no flip-flop without scan ($plain)"
set on_chain 0
foreach index [lsort -integer [lmap name [port_names scan_in] { regexp {\[(\d+)\]} $name -> bit; set bit }]] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set seen {}
    while {$net ne "NULL" && $length < 100000} {
        set next [next_scan_flop $net $twins]
        if {$next eq "" || [dict exists $seen [$next getName]]} break
        dict set seen [$next getName] 1
        set last [$next getName]
        incr length
        set net [[$next findITerm Q] getNet]
    }
    if {$length == 0} continue
    incr on_chain $length
    result [expr {$length <= $scan_max_flops}] "chain $index: $length flops, at most $scan_max_flops"
    set avoided [lmap pattern $scan_last_avoid { if {[string match $pattern $last]} { set pattern } else continue }]
    result [expr {[llength $avoided] == 0}] "chain $index ends on $last"
}
set flops [llength [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] in $twins} { set inst } else continue }]]
result [expr {$flops > 0 && $on_chain == $flops}] "$on_chain of $flops scan flops on chains"

puts "check $level: $failures failed"
if {$failures} { exit 1 }
