# Top power grid: TopMetal2 straps over the whole die, TopMetal1 in the east arm, strip and channels,
# lanes joined from TopMetal2 to their TopMetal1 pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 15.0
# TopMetal2 carries the lanes' current from the edge taps to u_lane3 at the inside corner of the L, so its
# straps take two thirds of the die (the rule allows 70%). At 10 um the drop there was 2.57%.
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 6.0 -pitch 60.0 -offset 20.0

# Channel straps
# The TopMetal1 straps stop at the lanes, so one TopMetal1 pair runs down the vertical channel. The
# TopMetal2 straps cross the horizontal channel at their own pitch.
set core_box [$block getCoreArea]
set channel_x [expr {$west_x + $lane_width + $lane_channel / 2 - 6.0 - [um [$core_box xMin]]}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 10000.0 -offset [snap $channel_x 0.01]

# West strip straps
# The west taps feed one TopMetal2 strap each, so a wide TopMetal1 pair in the west strip spreads their
# current over every strap of the south and north rows before it heads east to the lanes.
set strip_x [expr {($west_x - 65.0) / 2 - [um [$core_box xMin]]}]
add_pdn_stripe -grid core -layer TopMetal1 -width 30.0 -spacing 5.0 -pitch 10000.0 -offset [snap $strip_x 0.01]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes
# Each lane brings its own grid up to TopMetal1, so only the vias to the TopMetal2 straps are added.
define_pdn_grid -name lanes -macro -cells glm_lane
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Supply taps
# Five per rail on TopMetal2, three on the north edge and two on the west, where the chip's ring feeds the
# unit. Each tap is a pin on the outermost strap of its rail.
proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq $layer} { lappend boxes $box }
        }
    }
    return $boxes
}
proc add_tap {net name layer x1 y1 x2 y2} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
}
set die [$block getDieArea]
set tap_length [dbu 20.0]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set boxes [strap_boxes $net TopMetal2]
    set north [lindex [lsort -integer -decreasing -command {apply {{a b} {expr {[$a yMax] - [$b yMax]}}}} $boxes] 0]
    # The outermost north strap of a rail may lie in the corridor above the lanes, where only the top's
    # TopMetal1 straps join it to the straps over the lanes. The north taps therefore stand where those
    # come up: in the west strip, over the vertical channel and at the west end of the east arm.
    foreach share {0.01 0.305 0.61} index {0 1 2} {
        set x [expr {[$die xMin] + round($share * [$die dx])}]
        add_tap $net ${name}_north_$index TopMetal2 $x [$north yMin] [expr {$x + $tap_length}] [$north yMax]
    }
    # One west tap faces each row of lanes.
    foreach share {0.25 0.72} index {0 1} {
        set target [expr {round($share * [$die dy])}]
        set west [lindex [lsort -integer -command [list apply {{target a b} {expr {abs([$a yMin] - $target) - abs([$b yMin] - $target)}}} $target] $boxes] 0]
        add_tap $net ${name}_west_$index TopMetal2 [$west xMin] [$west yMin] [expr {[$west xMin] + $tap_length}] [$west yMax]
    }
}
