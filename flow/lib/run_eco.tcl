# ECO stage
source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_kit {slow fast} $macros $blocks
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $::platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use
free_test_ports
use_signoff_extraction $build slow
extract_parasitics -for_timing

source flow/$::env(LEVEL)/eco.tcl

global_connect
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -for_timing
write_stage_reports $build/reports final
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
