# Scan insertion by database edits: the placer has no scan commands

set ::scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    $bterm getNet
}

# Every flip-flop becomes its scan twin with the scan enable on SCE, and SCD stays open until stitching. The
# instance keeps its name and nets, so the constraints and the synthesis records still apply.
proc swap_scan_flops {{enable scan_en}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $enable]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $::scan_twins [$master getName]]} continue
        set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
        [$inst findITerm SCE] connect $enable_net
        incr count
    }
    puts "scan: $count flip-flops swapped to scan twins"

    # Clock gates that synthesis inferred come with their test enable tied low, which would stop the shift
    # clock behind them. They take the scan enable, as the wrapped gates of the RTL do.
    set gates 0
    foreach inst [instances_of sg13g2_slgcp_*] {
        set enable [$inst findITerm SCE]
        set tied 0
        foreach iterm [[$enable getNet] getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} {
            $enable disconnect
            $enable connect $enable_net
            incr gates
        }
    }
    puts "scan: $gates inferred clock gates take the scan enable"
    return $count
}

# Clock source of a flip-flop: the port reached backwards through buffers, inverters and clock gates,
# with the polarity on the way
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "unclocked" }
        foreach bterm [$net getBTerms] { return "[$bterm getName]:$inverted" }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "undriven" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        set input ""
        foreach pin {A CLK} { if {[$cell findITerm $pin] ne "NULL"} { set input [$cell findITerm $pin]; break } }
        if {$input eq ""} { return "$master:$inverted" }
        set net [$input getNet]
    }
    return "deep"
}

# Position of a point along a Hilbert curve over an n by n grid, n a power of 2. Flops taken in this order
# stay near their neighbours, so a chain rarely jumps across the die.
proc hilbert_index {n x y} {
    set index 0
    for {set step [expr {$n / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc hilbert_order {insts} {
    set die [[ord::get_db_block] getDieArea]
    set n 1024
    set span [expr {double(max([$die dx], [$die dy]))}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {min($n - 1, int(($x - [$die xMin]) / $span * $n))}]
        set row [expr {min($n - 1, int(($y - [$die yMin]) / $span * $n))}]
        lappend keyed [list [hilbert_index $n $column $row] $inst]
    }
    lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}

# Stitch chains by location. chains is a list of {scan_in scan_out domain}. Each domain's flops are taken
# along a Hilbert curve over the die and cut into equal runs, one per chain. Flops whose names match one
# of skip_patterns stay off the chains, and falling-edge flops lead their chain. No chain ends on a flop that
# matches one of last_avoid, such as a synchronizer's first stage, since the scan output would then
# carry a metastable value.
proc stitch_scan_chains {chains max_flops {skip_patterns {}} {last_avoid {}}} {
    set block [ord::get_db_block]
    set twins [dict values $::scan_twins]
    set by_domain {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $twins} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $skip_patterns { if {[string match $pattern $name]} { set skip 1 } }
        if {$skip} continue
        set domain [clock_domain $inst]
        dict lappend by_domain [lindex [split $domain :] 0] [list $inst [lindex [split $domain :] end]]
    }
    set chains_of {}
    foreach chain $chains { dict lappend chains_of [lindex $chain 2] $chain }
    dict for {domain flops} $by_domain {
        if {![dict exists $chains_of $domain]} { error "scan: no chain for clock domain $domain ([llength $flops] flops)" }
    }
    set report {}
    dict for {domain domain_chains} $chains_of {
        if {![dict exists $by_domain $domain]} { error "scan: no flops in domain $domain" }
        set flops [dict get $by_domain $domain]
        set count [llength $domain_chains]
        set falling_edge {}
        foreach item $flops { dict set falling_edge [lindex $item 0] [lindex $item 1] }
        set sorted [lmap inst [hilbert_order [dict keys $falling_edge]] { list $inst [dict get $falling_edge $inst] }]
        set size [expr {int(ceil(double([llength $sorted]) / $count))}]
        # Longer chains are still stitched, so that the layout goes on, and the floorplan check reports them.
        if {$size > $max_flops} { puts "scan: domain $domain needs chains of $size flops, over the limit of $max_flops" }
        set index 0
        foreach chain $domain_chains {
            lassign $chain scan_in scan_out
            set members [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            incr index
            set falling [lmap item $members { if {[lindex $item 1]} { lindex $item 0 } else continue }]
            set rising [lmap item $members { if {![lindex $item 1]} { lindex $item 0 } else continue }]
            set order [concat $falling $rising]
            set order [move_off_end $order $last_avoid]
            set previous [port_net $scan_in]
            foreach inst $order {
                [$inst findITerm SCD] connect $previous
                set q [$inst findITerm Q]
                set previous [$q getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_[$inst getName]_q"]
                    $q connect $previous
                }
            }
            connect_scan_output $order $scan_out
            lappend report [format "%s -> %s: %d flops (%s)" $scan_in $scan_out [llength $order] $domain]
        }
    }
    foreach line $report { puts "scan: $line" }
}

proc move_off_end {order patterns} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        set avoided 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set avoided 1 } }
        if {!$avoided} break
    }
    if {$index < 0 || $index == [llength $order] - 1} { return $order }
    set last [lindex $order $index]
    concat [lreplace $order $index $index] [list $last]
}

# The scan output port joins the last flop's output net, and buffer_ports later gives it its own buffer. The
# tie cell that held the port low goes too, once nothing else hangs on its net.
proc connect_scan_output {order scan_out} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $scan_out]
    set old_net [$bterm getNet]
    $bterm disconnect
    set loads [lmap iterm [$old_net getITerms] { if {[$iterm isOutputSignal]} continue else { set iterm } }]
    if {[llength $loads] == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $old_net
    }
    $bterm connect [[[lindex $order end] findITerm Q] getNet]
}
