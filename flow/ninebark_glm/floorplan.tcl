# Top floorplan

set block [ord::get_db_block]

# Outline
# The lanes fill the west 60% of the die in a 2 by 2 array behind the west strip, with a channel between
# them and at least notch_gap to the notch. The notch takes notch_share of width and height for the sensor
# receiver, and the east arm above it holds the top's own logic.
set lanes [instances_of glm_lane]
if {[llength $lanes] != 4} { error "floorplan: expected four lanes, found [llength $lanes]" }
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set array_east [expr {$west_strip + 2 * $lane_width + $lane_channel}]
set die_width [expr {ceil(($array_east + $notch_gap) / (1 - $notch_share) / 10.0) * 10.0}]
set die_height [expr {ceil(($south_margin + 2 * $lane_height + $lane_channel + $north_margin) / 10.0) * 10.0}]
set notch_x [expr {$die_width * (1 - $notch_share)}]
set notch_y [expr {$die_height * $notch_share}]
set outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_outline [list $core_margin $core_margin [expr {$notch_x - $core_margin}] $core_margin \
    [expr {$notch_x - $core_margin}] [expr {$notch_y + $core_margin}] [expr {$die_width - $core_margin}] [expr {$notch_y + $core_margin}] \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}] $core_margin [expr {$die_height - $core_margin}]]
initialize_floorplan -site CoreSite -die_area $outline -core_area $core_outline
make_kit_tracks
puts [format "floorplan: die %.0f x %.0f um, notch %.0f x %.0f um, lane %.2f x %.2f um, gap to notch %.1f um" \
    $die_width $die_height [expr {$die_width - $notch_x}] $notch_y $lane_width $lane_height [expr {$notch_x - $array_east}]]

# Lane array
# Stripe 0 northwest, 1 northeast, 2 southwest and 3 southeast, all in R0, so each row's stripes run west to
# east and the north and south chains enter stripes 1 and 3 from the east arm.
# Lane origins sit on the routing grid (0.48 um across, 0.42 um up), so the lanes' pins meet the top's
# tracks, and channels round down.
set west_x [snap $west_strip 0.48]
set east_x [expr {floor(($west_x + $lane_width + $lane_channel) / 0.48) * 0.48}]
set south_y [snap $south_margin 0.42]
set north_y [expr {floor(($south_y + $lane_height + $lane_channel) / 0.42) * 0.42}]
foreach inst $lanes {
    if {![regexp {(\d+)\D*$} [$inst getName] -> stripe]} { error "floorplan: no stripe number in [$inst getName]" }
    set x [lindex [list $west_x $east_x $west_x $east_x] $stripe]
    set y [lindex [list $north_y $north_y $south_y $south_y] $stripe]
    place_macro $inst $x $y R0 $lane_halo $lane_halo
}
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo

# Rows in the south margin would hold no cells and float without straps above them, so they end at the
# east arm. The north margin keeps its rows for the corridor's repeaters and link stages.
set array_bottom [dbu [expr {$south_y - $lane_halo}]]
set arm_start [dbu [expr {$east_x + $lane_width + $lane_halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $array_bottom} continue
    if {[$box xMin] >= $arm_start} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set origin [expr {int(ceil(double($arm_start) / [$site getWidth])) * [$site getWidth]}]
    set sites [expr {($x_end - $origin) / [$site getWidth]}]
    if {$sites > 0} { odb::dbRow_create $block $name $site $origin $y $orient HORIZONTAL $sites [$site getWidth] }
}

# Stripe 1 to 2 link and BIST fail bits
# By wire length alone the placer puts the link stages into the channels, which the lanes close on all
# routing layers. Three regions set the route instead: the arm stages and the arm's fail-bit register at
# the north end of the east arm beside u_lane1's link pins, the first west stages and the west fail-bit
# register at the west end of the north corridor, and the last west stages in the west strip beside
# u_lane2's link pins. The long stage then runs along the north corridor and the horizontal channel stays
# free. The placer keeps other cells out of a region, so all three are narrow.
set arm_west [expr {$east_x + $lane_width + $lane_halo}]
set array_top [expr {$north_y + $lane_height + $lane_halo}]
hold_in_region link_arm [concat [instances_named {*link_12.u_arm*}] [instances_named {u_fail_arm.*}]] \
    [list $arm_west [expr {$north_y + $lane_height - $lane_pin_zone}] [expr {$arm_west + $link_strip_width}] \
    [expr {$die_height - $core_margin}]]
hold_in_region link_corridor [concat [instances_named {*link_12.u_west0*}] [instances_named {u_fail_west.*}]] \
    [list $core_margin $array_top [expr {$west_x + $corridor_region_length}] [expr {$die_height - $core_margin}]]
set lane2_pins [expr {$south_y + $lane_height - $lane_pin_zone}]
hold_in_region link_west [instances_named {*link_12.u_west1*}] [list $core_margin [expr {$lane2_pins - $link_strip_length / 2}] \
    [expr {$west_x - $lane_halo}] [expr {$lane2_pins + $link_strip_length / 2}]]

# Pixel stream pins
# On the notch's north edge, facing the receiver, from 40 um east of the inside corner, which leaves the corner
# to the wires that turn around it. Stripes 3 and 2 take the west end, because the south chain turns west to
# u_lane3 just above the corner. Clock, reset and framing follow, then stripes 1 and 0 of the north chain.
# This edge lies inside the die's bounding box, so each pin is placed at its location, standing on the edge,
# and not forced out to the box.
set stream_data [ports_with_prefix s_axis_pix_tdata]
set stream_pins [list {*}[lreverse [lrange $stream_data 64 127]] clk_pix rst_pix_n s_axis_pix_tvalid s_axis_pix_tlast \
    s_axis_pix_tuser {*}[lreverse [lrange $stream_data 0 63]]]
set x [snap [expr {$notch_x + 40.0}] $vertical_pin_pitch]
set y [expr {$notch_y + [lindex $pin_size_vertical 1] / 2}]
foreach name $stream_pins {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size $pin_size_vertical
    set x [expr {$x + $vertical_pin_pitch}]
}

# Input stage
# Left to itself, the placer pulls the input stage up the arm toward the register file and u_lane1, 1.5 mm
# from its pins. A region above the pins holds it there, so that the pin registers stand beside the pins
# and the pipeline stages of both chains, not the pin paths, cover the distance to the lanes.
# Clock gates that serve only the input stage stand there too: placed by their enables, one ended 0.6 ns of
# wire away from its registers, which came 0.84 ns after the mean of the port registers.
set input_stage [instances_named {u_input_stage.*}]
foreach gate [instances_of sg13g2_slgcp_*] {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { [$iterm getInst] getName } else continue
    }]
    if {[llength $loads] > 0 && [llength [lsearch -all -inline -not $loads {u_input_stage.*}]] == 0} { lappend input_stage $gate }
}
set input_west [expr {$notch_x + 40.0}]
hold_in_region input_stage $input_stage \
    [list $input_west [expr {$notch_y + $core_margin}] [expr {$input_west + 300.0}] [expr {$notch_y + 240.0}]]

# Result pins
# On the west edge halfway between the result outputs of stripes 0 and 2, beside the merge register in the
# west strip
set result_pins [list {*}[ports_with_prefix m_axis_res_tdata] m_axis_res_tvalid m_axis_res_tlast m_axis_res_tuser]
set result_middle [expr {($south_y + $north_y) / 2 + $lane_height - $lane_pin_zone / 2}]
set start [snap [expr {$result_middle - [llength $result_pins] * $pin_pitch / 2}] 0.42]
place_pin_row $result_pins west $start $pin_pitch Metal3 $pin_size_horizontal

# Register bus and TAP pins
# On the north edge of the east arm, above the register file and the TAP
set bus_pins [list hclk hresetn ahb_hsel {*}[ports_with_prefix ahb_haddr] {*}[ports_with_prefix ahb_htrans] ahb_hwrite \
    {*}[ports_with_prefix ahb_hsize] {*}[ports_with_prefix ahb_hburst] {*}[ports_with_prefix ahb_hprot] \
    {*}[ports_with_prefix ahb_hwdata] ahb_hready {*}[ports_with_prefix ahb_hrdata] ahb_hreadyout ahb_hresp irq \
    tck trst_n tms tdi tdo]
set start [snap [expr {$array_east + $notch_gap + 40.0}] $vertical_pin_pitch]
set next [place_pin_row $bus_pins north $start $vertical_pin_pitch Metal2 $pin_size_vertical]

# Test pins
# Each lane takes five bits of the scan ports on its west edge, so stripes 0 and 2 get theirs above the west
# strip and stripes 1 and 3 theirs above the vertical channel, with scan_en and test_mode. This keeps the
# chains out of the horizontal channel, which the stripe 1 to 2 link fills. The top's own bits follow the
# bus pins.
proc lane_scan_pins {stripes} {
    set names {}
    foreach stripe $stripes {
        foreach bit {0 1 2 3 4} {
            set index [expr {5 * $stripe + $bit}]
            lappend names "scan_in\[$index\]" "scan_out\[$index\]"
        }
    }
    return $names
}
place_pin_row [lane_scan_pins {0 2}] north [snap [expr {$core_margin + 2.0}] $vertical_pin_pitch] \
    $vertical_pin_pitch Metal2 $pin_size_vertical
set channel_pins [list scan_en test_mode {*}[lane_scan_pins {1 3}]]
set start [snap [expr {$west_x + $lane_width + $lane_channel / 2 - [llength $channel_pins] * $vertical_pin_pitch / 2}] \
    $vertical_pin_pitch]
place_pin_row $channel_pins north $start $vertical_pin_pitch Metal2 $pin_size_vertical
set top_test_pins {}
foreach index {20 21 22 23} { lappend top_test_pins "scan_in\[$index\]" "scan_out\[$index\]" }
place_pin_row $top_test_pins north [expr {$next + 10 * $vertical_pin_pitch}] $vertical_pin_pitch Metal2 $pin_size_vertical
