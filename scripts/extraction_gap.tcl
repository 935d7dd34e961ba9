# Endpoint slacks of a routed level on the flow's extraction and on sign-off's SPEF of one corner

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set corner $::env(CORNER)
set out $::env(OUT)

read_kit $corner $macros $blocks
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
set check [expr {$corner eq "slow" ? "max" : "min"}]

# Flow extraction
# plain: the rules as the platform gives them, with the technology LEF's cut resistances
# signoff: the kit's cut resistances and the corner's capacitance
if {$::env(EXTRACTION) eq "signoff"} {
    use_signoff_extraction $build $corner
} else {
    set_extraction_rules_file $::platform_dir/IHP_rcx_patterns.rules
}
extract_parasitics -for_timing
report_checks -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 > $out.flow

# Sign-off extraction
read_spef $::env(SPEF)
report_checks -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 > $out.signoff
