# Floorplan stage
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl

read_kit slow $macros $blocks
read_verilog $netlist
link_design $design
read_sdc $sdc
source $::platform_dir/setRC.tcl

swap_scan_flops
remove_constant_buffers
source flow/$::env(LEVEL)/floorplan.tcl
source flow/$::env(LEVEL)/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/floorplan.odb
write_def $build/floorplan.def
