# Top power grid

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
# current over every strap of the south and north rows before it heads east to the lanes. The pair fills
# the gap between the core grid's straps at 4 um spacing, VSS first, next to its taps, which stand 8 um
# west of the VDD taps. pdngen leaves out a strap that overlaps another or comes closer than this.
set strip_width 18.0
set strip_west [expr {15.0 + 8.0 + 2.0 + 4.0}]
add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width $strip_width -pitch 10000.0 \
    -offset [expr {$strip_west + $strip_width / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $strip_width -pitch 10000.0 \
    -offset [expr {$strip_west + $strip_width * 1.5 + 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes
# Each lane brings its own grid up to TopMetal1, so only the vias to the TopMetal2 straps are added.
define_pdn_grid -name lanes -macro -cells glm_lane
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Strap shapes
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
# A strap that the core edge clips to a sliver does not count as the outermost one.
proc northmost {boxes} {
    set full [lmap box $boxes { if {[$box dy] < [dbu 10.0]} continue; set box }]
    lindex [lsort -integer -decreasing -command {apply {{a b} {expr {[$a yMax] - [$b yMax]}}}} $full] 0
}
set die [$block getDieArea]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set north_vdd [northmost [strap_boxes $vdd TopMetal2]]
set north_vss [northmost [strap_boxes $vss TopMetal2]]
set below {}
foreach box [strap_boxes $vss TopMetal2] {
    if {[$box yMax] < [$north_vdd yMin]} { lappend below $box }
}
set inner_vss [northmost $below]
set vdd_y1 [$north_vdd yMin]
set vdd_y2 [$north_vdd yMax]

# North VSS bridges
# The outermost VSS strap lies in the corridor above the lanes and touches none of their pins, so the
# north VSS taps fed the lanes only through the top's TopMetal1 in the strip, channel and east arm. At each
# north tap a TopMetal2 bridge joins it to the first VSS strap over the lanes, through a gap cut in the
# VDD strap between them. The VDD vias inside the gap go with it. Bridges 60 um wide instead of 20 moved the
# worst VSS drop only from 1.090 % to 1.085 %, so they are as wide as the taps.
set tap_length [dbu 20.0]
set bridge_width [dbu 20.0]
set bridge_gap [dbu 6.0]
set tap_shares {0.01 0.305 0.6143}
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
foreach share $tap_shares {
    set x1 [expr {[$die xMin] + 10 * round($share * [$die dx] / 10.0)}]
    set x2 [expr {$x1 + $bridge_width}]
    set gap_x1 [expr {$x1 - $bridge_gap}]
    set gap_x2 [expr {$x2 + $bridge_gap}]
    foreach swire [$vdd getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $gap_x1 || [$box xMin] >= $gap_x2} continue
            if {[$box yMax] <= $vdd_y1 || [$box yMin] >= $vdd_y2} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[$via getTopLayer] eq $tm2} { odb::dbSBox_destroy $box }
                continue
            }
            if {[$box getTechLayer] ne $tm2} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] bx1 by1 bx2 by2 shape
            odb::dbSBox_destroy $box
            if {$bx1 < $gap_x1} { odb::dbSBox_create $swire $tm2 $bx1 $by1 $gap_x1 $by2 $shape }
            if {$bx2 > $gap_x2} { odb::dbSBox_create $swire $tm2 $gap_x2 $by1 $bx2 $by2 $shape }
        }
    }
    set swire [lindex [$vss getSWires] 0]
    odb::dbSBox_create $swire $tm2 $x1 [$inner_vss yMin] $x2 [$north_vss yMax] STRIPE
}

# VDD jumper under the third bridge
# The third tap feeds the lanes to the west and the east arm, so much of its current crosses the gap in the
# outermost VDD strap. Without a path of its own there, it crossed on the Metal1 rails of the corridor rows
# under the gap, at 107% to 119% of their allowed density. A TopMetal1 plate as tall as the strap runs from
# the VDD strap of the core pair west of the gap to a via stack just east of it. The bridge is placed between
# two core pairs, so that the plate crosses no strap of the other net.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set swire [lindex [$vdd getSWires] 0]
set west_via ""
foreach box [$swire getWires] {
    if {![$box isVia] || [$box xMax] > $gap_x1 || [$box yMin] != $vdd_y1} continue
    if {$west_via eq "" || [$box xMax] > [$west_via xMax]} { set west_via $box }
}
if {$west_via eq ""} { error "pdn: no VDD via west of the third bridge" }
set via [$west_via getBlockVia]
if {$via eq "NULL"} { error "pdn: the VDD via west of the third bridge is not a block via" }
set via_width [$west_via dx]
set east_x1 [expr {$gap_x2 + [dbu 1.0]}]
odb::dbSBox_create $swire $tm1 [$west_via xMin] $vdd_y1 [expr {$east_x1 + $via_width}] $vdd_y2 STRIPE
odb::dbSBox_create $swire $via [expr {$east_x1 + $via_width / 2}] [expr {($vdd_y1 + $vdd_y2) / 2}] STRIPE
puts "pdn: VDD jumper from [um [$west_via xMin]] to [um [expr {$east_x1 + $via_width}]] um under the third bridge"

# Supply taps
# Five per rail on TopMetal2, three on the north edge and two on the west, where the chip's ring feeds the
# unit. Each tap is a pin on the outermost strap of its rail, the north VDD taps just east of the gaps.
proc add_tap {net name layer x1 y1 x2 y2} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
}
set north_spans [list [list $vdd_y1 $vdd_y2] [list [$north_vss yMin] [$north_vss yMax]]]
foreach net [list $vdd $vss] span $north_spans offset [list [expr {$bridge_width + 2 * $bridge_gap}] 0] {
    set name [$net getName]
    foreach share $tap_shares index {0 1 2} {
        set x [expr {[$die xMin] + 10 * round($share * [$die dx] / 10.0) + $offset}]
        add_tap $net ${name}_north_$index TopMetal2 $x [lindex $span 0] [expr {$x + $tap_length}] [lindex $span 1]
    }
    # One west tap faces each row of lanes.
    set boxes [strap_boxes $net TopMetal2]
    foreach share {0.25 0.72} index {0 1} {
        set target [expr {round($share * [$die dy])}]
        set west [lindex [lsort -integer -command [list apply {{target a b} {expr {abs([$a yMin] - $target) - abs([$b yMin] - $target)}}} $target] $boxes] 0]
        add_tap $net ${name}_west_$index TopMetal2 [$west xMin] [$west yMin] [expr {[$west xMin] + $tap_length}] [$west yMax]
    }
}
