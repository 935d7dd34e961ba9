# Routing stage
source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_kit {slow fast} $macros $blocks
read_db $build/clock.odb
set ::clock_tree_built 1
read_sdc $sdc
source $::platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
free_test_ports

# Steps of the level ahead of routing
if {[file exists flow/$::env(LEVEL)/route.tcl]} { source flow/$::env(LEVEL)/route.tcl }

# Global route
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
write_stage_reports $build/reports global_route

# Antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires
limit_routed_capacitance
repair_routed_corners $build $hold_margin [list -output_drc $build/reports/route_drc.rpt]
limit_routed_capacitance 0

# Fill
# Plain fill cells only: decap in fill breaks the Metal1 spacing rule next to routed wires.
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[info exists fill_run]} { trim_fill FILLER_ $fill_run }
global_connect
check_placement

# Checks and reports
detailed_route -check_only -output_drc $build/reports/route_drc.rpt
check_antennas -report_file $build/reports/antenna.rpt
check_wiring
write_db $build/route.odb
write_def $build/route.def

extract_parasitics -for_timing
write_stage_reports $build/reports route
report_clock_skew > $build/reports/route_skew.rpt
report_clock_latency > $build/reports/route_latency.rpt
