# Lane floorplan

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# Core size
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_width [expr {$core_sites * $site_width}]
set rows [expr {int(ceil(($macro_area + $cell_area) / $utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks
puts [format "floorplan: core %.2f x %.2f um, %d rows, cells %.0f um2, SRAMs %.0f um2" \
    $core_width $core_height $rows $cell_area $macro_area]

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set core_middle [expr {($core_left + $core_right) / 2}]

# Line buffer
# Alone in the middle of the north edge with its pins facing south, which leaves both north corners free for
# the link pins.
set line_buffer [instances_of RM_IHPSG13_2P_256x32*]
if {[llength $line_buffer] != 1} { error "floorplan: expected one 2P 256x32, found [llength $line_buffer]" }
set master [[lindex $line_buffer 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set x [snap [expr {$core_middle - $width / 2}] $site_width]
place_macro [lindex $line_buffer 0] $x [expr {$core_top - $height}] R0 $sram_halo $sram_pin_halo
set line_buffer_bottom [expr {$core_top - $height}]

# Moment banks
# Both sit on the south edge, mirrored so that their pins face north into the logic band.
set banks [instances_of RM_IHPSG13_1P_256x48*]
if {[llength $banks] != 2} { error "floorplan: expected two 1P 256x48, found [llength $banks]" }
set master [[lindex $banks 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
place_macro [lindex $banks 0] $core_left $core_bottom MX $sram_halo $sram_pin_halo
place_macro [lindex $banks 1] [snap [expr {$core_right - $width}] $site_width] $core_bottom MX $sram_halo $sram_pin_halo
set banks_top [expr {$core_bottom + $height}]

# Strip buffers
# A 2 by 2 block in the middle. The lower pair keeps its pins on the south edge and the upper pair is
# mirrored, so the two pairs stand back to back and each faces one logic band.
set strips [instances_of RM_IHPSG13_1P_512x32*]
if {[llength $strips] != 4} { error "floorplan: expected four 1P 512x32, found [llength $strips]" }
set master [[lindex $strips 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set block_bottom [expr {$core_bottom + [snap [expr {($banks_top + $line_buffer_bottom) / 2 - $height - $core_bottom}] $row_height]}]
set west [snap [expr {$core_middle - $strip_buffer_gap / 2 - $width}] $site_width]
set east [snap [expr {$core_middle + $strip_buffer_gap / 2}] $site_width]
foreach inst $strips x [list $west $east $west $east] y [list $block_bottom $block_bottom [expr {$block_bottom + $height}] [expr {$block_bottom + $height}]] \
        orient {R0 R0 MX MX} {
    place_macro $inst $x $y $orient $sram_halo $sram_pin_halo
}

# Strip buffer read capture
# The 512x32 gives its data under 1 ns before the edge, so its capture register is held in a strip of
# three rows along the SRAM's pin edge, where the rows begin again past the keep-out.
foreach inst $strips {
    set wrapper [string range [$inst getName] 0 end-[string length ".u_sram"]]
    set capture [lmap cell [$block getInsts] {
        if {[string first "$wrapper.rdata" [$cell getName]] == 0} { set cell } else continue
    }]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set bottom [expr {[um [$box yMax]] + $sram_halo}]
        set top [expr {$bottom + $capture_depth}]
    } else {
        set top [expr {[um [$box yMin]] - $sram_halo}]
        set bottom [expr {$top - $capture_depth}]
    }
    hold_in_region "capture_[lsearch $strips $inst]" $capture [list [um [$box xMin]] $bottom [um [$box xMax]] $top]
}

# Rows stop at the keep-outs, so no rail runs under an SRAM
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Link pins
# Inputs on the east edge and outputs on the west edge, near the north end, slot by slot, so that an output
# and the input that it drives in the next lane stand at the same height across the channel.
proc link_partner {name} {
    foreach {east west} {dist_in_ dist_out_ res_in_ res_out_ nbr_e_out_ nbr_w_in_ nbr_e_in_ nbr_w_out_} {
        if {[string match "${east}*" $name]} { return [string replace $name 0 [string length $east]-1 $west] }
    }
    return ""
}
set east_pins {}
foreach prefix {dist_in_ res_in_ nbr_e_in_ nbr_e_out_} { lappend east_pins {*}[ports_with_prefix $prefix] }
set west_pins {}
foreach prefix {dist_out_ res_out_ nbr_w_in_ nbr_w_out_} { lappend west_pins {*}[ports_with_prefix $prefix] }
set slots {}
set paired {}
foreach name $east_pins {
    set partner [link_partner $name]
    if {$partner in $west_pins} {
        lappend slots [list $name $partner]
        lappend paired $partner
    } else {
        lappend slots [list $name {}]
    }
}
foreach name $west_pins {
    if {$name ni $paired} { lappend slots [list {} $name] }
}
set y [snap [expr {$die_height - $link_pin_top_gap}] 0.42]
foreach slot $slots {
    lassign $slot east west
    if {$east ne ""} {
        place_pin -pin_name $east -layer $link_pin_layer -location [list $die_width $y] -pin_size $pin_size -force_to_die_boundary
    }
    if {$west ne ""} {
        place_pin -pin_name $west -layer $link_pin_layer -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
    }
    set y [expr {$y - $link_pin_pitch}]
}
puts [format "floorplan: %d link slots down to %.2f um, %.1f um of each side edge" \
    [llength $slots] $y [expr {$die_height - $y}]]

# Clock, reset, ties and test pins
# On the west edge at mid height, which faces either the west strip or the vertical channel in every lane
# of the array.
set y [snap [expr {$die_height / 2}] 0.42]
foreach name [list clk_pix rst_n edge_west edge_east scan_en test_mode {*}[ports_with_prefix scan_in] {*}[ports_with_prefix scan_out]] {
    place_pin -pin_name $name -layer $link_pin_layer -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
    set y [expr {$y - 2 * $link_pin_pitch}]
}
