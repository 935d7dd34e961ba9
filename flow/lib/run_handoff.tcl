# Hand-off constraints of one mode, with the port budgets resolved against the routed clock tree
source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set mode $::env(MODE)

read_kit slow $macros $blocks
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_DIR)/${design}_$mode.sdc
