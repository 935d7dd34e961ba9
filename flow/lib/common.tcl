# Shared procedures of the layout flow

set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Technology, cells and SRAMs with the timing views of the named corners
proc read_kit {corners macros {blocks {}}} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $::kit_dir/sg13g2_sram/lef/$macro.lef }
    foreach block $blocks { read_lef [dict get $block lef] }
    set several [expr {[llength $corners] > 1}]
    if {$several} { define_corners {*}$corners }
    foreach corner $corners {
        set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
        set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
        set option [expr {$several ? [list -corner $corner] : {}}]
        read_liberty {*}$option $::platform_dir/lib/sg13g2_stdcell_$cells.lib
        foreach macro $macros { read_liberty {*}$option $::kit_dir/sg13g2_sram/lib/${macro}_$srams.lib }
        foreach block $blocks { read_liberty {*}$option [dict get $block lib $corner] }
    }
}

# Routing tracks on the cells' grid, which the platform's own track file misses
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc snap {value grid} {
    expr {round(double($value) / $grid) * $grid}
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances whose master matches a pattern, in name order
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Instances whose name matches a pattern
proc instances_named {pattern} {
    lmap inst [[ord::get_db_block] getInsts] { if {[string match $pattern [$inst getName]]} { set inst } else continue }
}

# A placement region for a group of instances. The placer keeps all other cells out of it.
proc hold_in_region {name insts box} {
    if {[llength $insts] == 0} { error "floorplan: region $name holds no instance" }
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts "floorplan: [llength $insts] instances held in $name"
}

# Ports whose names start with a prefix
proc ports_with_prefix {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match "${prefix}*" [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lsort -dictionary $found
}

# A row of pins along one edge, from a start point in steps along the edge
proc place_pin_row {names edge start step layer size} {
    set die [[ord::get_db_block] getDieArea]
    set position $start
    foreach name $names {
        switch $edge {
            north { set location [list $position [um [$die yMax]]] }
            south { set location [list $position [um [$die yMin]]] }
            east { set location [list [um [$die xMax]] $position] }
            west { set location [list [um [$die xMin]] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

# Macro placement with a placement keep-out ring, wider on the sides without pins
proc place_macro {inst x y orient halo pin_halo} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set pin_side [expr {$orient in {MX R180} ? "north" : "south"}]
    set bottom [expr {$pin_side eq "south" ? $pin_halo : $halo}]
    set top [expr {$pin_side eq "north" ? $pin_halo : $halo}]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $bottom]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $top]}]
}

# Timing and design reports of a stage
proc write_stage_reports {dir stage} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 > $dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $dir/${stage}_hold.rpt
    report_worst_slack -max -digits 3 > $dir/${stage}_summary.rpt
    report_worst_slack -min -digits 3 >> $dir/${stage}_summary.rpt
    report_tns -digits 3 >> $dir/${stage}_summary.rpt
    report_design_area >> $dir/${stage}_summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.rpt
}

# Filler cells that stand in runs longer than max_run microns, away from any logic cell, are removed again.
# Wells and rails need fill only between cells, and the open rows of the top would otherwise take several
# hundred thousand filler instances. Each open gap is cut back to lines 20 sites apart, so that the well
# ends of neighbouring rows either line up or stand far apart: ends one or two sites apart would leave an
# N-well notch under the 0.62 um rule.
proc trim_fill {prefix max_run} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [dbu 0.48]
    set grid [expr {20 * $site}]
    set origin [[$block getCoreArea] xMin]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x $inst]
    }
    set limit [dbu $max_run]
    set removed 0
    set added 0
    dict for {y cells} $rows {
        set run {}
        foreach item [concat [lsort -integer -index 0 $cells] {{-1 {}}}] {
            set inst [lindex $item 1]
            set filler [expr {$inst ne "" && [string match "${prefix}*" [$inst getName]]}]
            # A run ends at a cell, and also where the row breaks, such as at a lane
            set joined [expr {[llength $run] == 0 || ($filler && [[$inst getBBox] xMin] == [[[lindex $run end] getBBox] xMax])}]
            if {$filler && $joined} {
                lappend run $inst
                continue
            }
            if {[llength $run] > 0} {
                set start [[lindex $run 0] getBBox]
                set end [[lindex $run end] getBBox]
                if {[$end xMax] - [$start xMin] > $limit} {
                    set left [$start xMin]
                    set right [$end xMax]
                    set orient [[lindex $run 0] getOrient]
                    foreach cell $run { odb::dbInst_destroy $cell; incr removed }
                    set open_left [expr {$origin + int(ceil(double($left - $origin) / $grid)) * $grid}]
                    set open_right [expr {$origin + int(floor(double($right - $origin) / $grid)) * $grid}]
                    incr added [fill_span $prefix $left $open_left $y $orient]
                    incr added [fill_span $prefix $open_right $right $y $orient]
                }
            }
            if {$filler} { set run [list $inst] } else { set run {} }
        }
    }
    puts "fill: $removed ${prefix} cells removed from runs over $max_run um, $added put back at the ends"
}

# Fill cells over one span of a row, widest first
proc fill_span {prefix left right y orient} {
    set db [ord::get_db]
    set count 0
    set x $left
    foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
        set master [$db findMaster $name]
        while {$x + [$master getWidth] <= $right} {
            set inst [odb::dbInst_create [ord::get_db_block] $master "${prefix}end_[incr ::fill_ends]"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            incr count
        }
    }
    return $count
}

# Constant inputs
# Synthesis leaves each constant as one tie cell with up to a thousand loads, some behind buffers of its own,
# and repairs would carry the constant across the die through them. The buffers are removed, and the
# placement repairs give the loads tie cells of their own beside them.
proc remove_constant_buffers {} {
    set buffers {}
    set nets {}
    foreach tie [instances_of sg13g2_tie*] {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_inv* $master]} { error "floorplan: constant net [$net getName] drives an inverter" }
            if {![string match sg13g2_buf* $master]} continue
            lappend buffers [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    puts "floorplan: [llength $buffers] buffers removed from constant nets"
    if {[llength $buffers] > 0} { remove_buffers {*}$buffers }
}

# Test ports in the flow
# The flow times scan_en and test_mode free, so that shift paths get hold repair, and sign-off's modes hold
# them by case analysis. Paths that exist only with both free can be listed by a level in ::flow_exceptions,
# a script run after the constraints.
# Port buffers beside their pins
# The placer pulls a port buffer towards its loads, which left up to 0.2 pF of wire between a pin and its
# buffer. A parent's driver sees that wire as a lumped pin capacitance in the timing view and comes out slower
# than on the real wire, so the view's hold at such a pin was optimistic. A buffer farther than max_distance um
# from its pin goes to the core's edge beside it, and the repair that follows buffers the wire behind it. Moving
# every port buffer disturbed the placement enough to take the lane's clock skew to 0.33 ns.
proc place_port_buffers {max_distance} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        set pin [[lindex [$term getBPins] 0] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x - $x) + abs($inst_y - $y) <= [dbu $max_distance]} continue
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        $inst setLocation $x $y
        incr moved
    }
    puts "place: $moved port buffers moved beside their pins"
}

# Port buffers whose loads all stand in one region join it, since the placer keeps every other cell out of a
# region and pushed the buffers of the top's pixel pins to the far edge of the input stage region, up to 256 um
# from their pins.
proc join_port_buffers_to_regions {} {
    set block [ord::get_db_block]
    set joined 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} continue
        set groups {}
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set group [[$iterm getInst] getGroup]
            lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] != 1 || [lindex $groups 0] eq ""} continue
        [$block findGroup [lindex $groups 0]] addInst $buffer
        incr joined
    }
    puts "place: $joined port buffers join the region of their loads"
}

proc free_test_ports {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    if {[info exists ::flow_exceptions]} { uplevel #0 $::flow_exceptions }
}

# Extraction as sign-off reads it
# Sign-off extracts with the kit's cut resistances, ten times the technology LEF's, and reads the slow corner
# at 1.12 times the rules' capacitance and the fast corner at 0.88 times. On the lane of release 1.3 the
# flow's own extraction read setup 0.12 ns better than sign-off on average and up to 0.5 ns on single
# endpoints; with these values the two agree within 0.06 ns at the slow corner and 0.01 ns at the fast one.
# A copy of the rules with the corner's capacitance is written into the build folder.
set ::corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
proc use_signoff_extraction {build corner} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set factor [dict get $::corner_capacitance $corner]
    set source [open $::platform_dir/IHP_rcx_patterns.rules]
    set rules $build/extraction_$corner.rules
    set target [open $rules w]
    set resistance_table 0
    while {[gets $source line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "Metal"} { set resistance_table [expr {"RESOVER" in $words}] }
        if {!$resistance_table && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
            lassign $words distance coupling fringe resistance
            set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
        }
        puts $target $line
    }
    close $source
    close $target
    set_extraction_rules_file $rules
    return $rules
}

# Margins and limits of the routed stages
# The routed stages time on sign-off's extraction, so the cells' own capacitance and slew limits hold as they
# are, and setup is aimed a little over the 0.32 ns that the lane keeps at sign-off. A level can set its own.
set ::routed_setup_margin 0.4
set ::cell_max_capacitance 0.3
set ::cell_max_transition 2.507
# The design's limit counts only where it is below a cell's own, so the cells' limits come back with one far
# above them. Reports are written with those.
proc limit_routed_capacitance {{on 1}} {
    set own [expr {[info exists ::design_max_transition] ? $::design_max_transition : 10.0}]
    if {$on} {
        set_max_capacitance $::cell_max_capacitance [current_design]
        set_max_transition [expr {min($own, $::cell_max_transition)}] [current_design]
    } else {
        set_max_capacitance 10.0 [current_design]
        set_max_transition $own [current_design]
    }
}

# Routed repair at both corners
# One extraction serves both corners of a session, so setup and limits are repaired on the slow corner's
# capacitance, and hold then on the fast corner's. Timed on the slow corner's, hold at the SRAM inputs read up
# to 0.07 ns better than at sign-off.
proc repair_routed_corners {build hold_margin {route_args {}}} {
    use_signoff_extraction $build slow
    repair_routed_timing -skip_hold -setup_margin $::routed_setup_margin -route_args $route_args
    use_signoff_extraction $build fast
    repair_routed_timing -hold_margin $hold_margin -hold_args -hold_missed_only -setup_margin 0.0 -route_args $route_args
    use_signoff_extraction $build slow
    extract_parasitics -for_timing
}

# Routed repair of an ECO: setup misses within the routed margin, hold misses at either corner and
# capacitance over the routed limit are repaired on the extracted wires and routed again, and router markers
# are cleared.
proc repair_routed_layout {build hold_margin} {
    limit_routed_capacitance
    use_signoff_extraction $build fast
    extract_parasitics -for_timing
    set hold_slack [sta::worst_slack -min]
    use_signoff_extraction $build slow
    extract_parasitics -for_timing
    set setup_slack [sta::worst_slack -max]
    set over_capacitance [sta::max_capacitance_violation_count]
    set over_slew [sta::max_slew_violation_count]
    puts [format "eco: worst setup %.3f ns, worst hold %.3f ns, %d drivers over the routed capacitance limit, %d pins over the routed slew limit" \
        $setup_slack $hold_slack $over_capacitance $over_slew]
    if {$setup_slack < $::routed_setup_margin || $hold_slack < 0.0 || $over_capacitance > 0 || $over_slew > 0} {
        foreach inst [instances_named FILLER_*] { odb::dbInst_destroy $inst }
        repair_routed_corners $build $hold_margin
        filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        if {[info exists ::fill_run]} { trim_fill FILLER_ $::fill_run }
    }

    limit_routed_capacitance 0

    detailed_route -check_only -output_drc $build/reports/eco_drc.rpt
    set report [open $build/reports/eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "eco: $markers router markers"
    if {$markers > 0} { finish_route }
}

# Clock trunks held near their estimated length
# The tree builder balances on wires that run straight between its cells, but routed round macros a trunk
# can come out twice as long and clock a whole branch late. Clock nets that drive tree cells over more than
# min_span um are held within a quarter of their span, with a little slack, which also has the router take
# them first.
proc hold_clock_trunks {{min_span 100.0}} {
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set trunk 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            lappend xs $x
            lappend ys $y
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|slgcp)} $master]} { set trunk 1 }
        }
        if {!$trunk || [llength $xs] < 2} continue
        set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$span < $min_span} continue
        set_net_routing -max_length [expr {round(1.25 * $span + 20.0)}] [$net getName]
        incr held
    }
    puts "route: $held clock trunk nets held near their estimated length"
}
