# Top steps ahead of routing

set block [ord::get_db_block]

# Price of speed
# The east arm is mostly empty, and the repair of the pixel reset across the die stops where 1 % of the period
# costs 2.6 % of area (RSZ-9933), 0.3 ns short of the routed margin. Area counts for little here, so repairs
# may spend ten times more.
set_opt_config -area_per_period 10

# Long top nets
# The cells' own limit of 2.5 ns let size-1 and size-2 buffers drive wires across the die at over 1.6 ns.
# With the tree built and every cell in place, those wires are buffered to a tenth of the clock period.
# The new buffers lengthen the reset paths across the die, so setup repair follows at once. Set at
# placement instead, the target also reshaped the placement, which missed setup by 0.6 ns and overflowed
# the west strip.
set ::design_max_transition 0.8
set_max_transition $::design_max_transition [current_design]

# Pixel reset tree
# The pixel reset reaches 1,695 registers over the whole die. Placement repair strings its buffers into
# chains up to 38 deep, whose recovery paths missed by 0.49 ns, so its repair buffers are taken out and the
# tree is built again here with the long nets.
# The tree crosses the die like a clock trunk and keeps to the clock's layers. On the lower layers its
# recovery paths to the west edge read 0.2 ns worse at sign-off than here and missed by 0.2 ns; on Metal3 to
# Metal5 sign-off gave the top +1.08 ns.
set tree {}
set nets [list [[$block findBTerm rst_pix_n] getNet]]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[regexp {^(rebuffer|load_slew|max_length|fanout)\d+$} [$inst getName]]} { lappend tree [$inst getName] }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
            }
        }
    }
    set nets $next
}
puts "reset tree: [llength $tree] repair buffers removed"
if {[llength $tree] > 0} { remove_buffers {*}$tree }
set_net_routing -layers Metal3-Metal5 [[[$block findBTerm rst_pix_n] getNet] getName]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup
# One pass can end far short when its last steps lengthen the reset paths again. With a lane view whose reset
# pin asks 0.57 ns more setup, it ended at -1.95 ns on the pixel reset, and a second pass closed it. The
# second pass aims 0.5 ns beyond, since sign-off reads these paths later than the flow does.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.5
detailed_placement

# East arm decap
# The arm holds the top's logic on a third of its rows. Decap cells go into the gaps of those rows, near
# the logic that draws the current, before detailed routing, where they cannot meet a routed wire.
# The one-site fill cell only closes gaps that the decap widths leave, and goes again with the cells
# outside the arm.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_1}
set arm_start 0
foreach lane [instances_of glm_lane] { set arm_start [expr {max($arm_start, [[$lane getBBox] xMax] + [dbu $lane_halo])}] }
set outside 0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq "sg13g2_fill_1" || [lindex [$inst getLocation] 0] < $arm_start} {
        odb::dbInst_destroy $inst
        incr outside
    }
}
puts "route: $outside decap and gap cells outside the east arm or between decaps removed"
trim_fill DECAP_ $decap_run
global_connect
detailed_placement
check_placement

# Clock trunks
# The lanes close Metal1 to Metal5 over most of the die, so a trunk whose estimate runs across a lane is
# routed round it through the channels.
hold_clock_trunks
