# Clock stage
source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_kit {slow fast} $macros $blocks
read_db $build/place.odb
read_sdc $sdc
source $::platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
free_test_ports

source flow/$::env(LEVEL)/clock.tcl

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $sdc
free_test_ports
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_reports $build/reports clock
report_clock_skew > $build/reports/clock_skew.rpt
report_clock_latency > $build/reports/clock_latency.rpt
write_db $build/clock.odb
write_def $build/clock.def
