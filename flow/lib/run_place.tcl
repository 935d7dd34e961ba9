# Placement stage
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl

read_kit slow $macros $blocks
read_db $build/floorplan.odb
read_sdc $sdc
source $::platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Test controls
# The mode files hold scan enable and test mode by case analysis. Here both stay free, so that the shift
# paths are timed and the scan enable gets its buffer tree.
free_test_ports

# First placement and scan chains
global_placement -density $place_density -skip_io
stitch_scan_chains $scan_chain_list $scan_max_flops $scan_skip_patterns $scan_last_avoid

# Port buffers, timing-driven placement and repair
buffer_ports
join_port_buffers_to_regions
# The timing-driven placer buffers and sizes on rough places and keeps what it adds, which in the lane grew a
# tree of 136 buffers on the tie-high net. It only weights nets by timing here, and repair_design buffers on
# legal places and gives constant loads tie cells of their own.
global_placement -density $place_density -timing_driven -incremental -keep_resize_below_overflow 0
place_port_buffers 100.0
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on legal places, where the wire estimate holds
estimate_parasitics -placement
repair_timing -setup

# Tie cells beside their loads
# The repairs share a tie cell among loads up to 300 um apart. Each constant load gets a tie cell of its own,
# and the repairs that follow no longer merge them.
repair_tie_fanout -separation 1.0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 1.0 [get_lib_pins */sg13g2_tiehi/L_HI]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage_reports $build/reports place
write_db $build/place.odb
write_def $build/place.def
