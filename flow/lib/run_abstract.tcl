# Abstract stage
# Each session writes the Liberty view of one corner (CORNER), since a session with several corners loaded gives
# the fast view the slow corner's clock-to-output.
source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set corner $::env(CORNER)

read_kit $corner $macros $blocks
read_db $build/final.odb
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
# Each view takes its corner's capacitance and the kit's cut resistances, as sign-off extracts them. The timer
# reads the extraction back from SPEF: timed straight from extract_parasitics -for_timing, the fast view gave
# the lane's hold checks 0.07 ns less clock insertion than the same extraction read back from SPEF, so the
# top's hold into the lane was too optimistic.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [use_signoff_extraction $build $corner]
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef

    # Gate areas for every layer
    # The layout tool's antenna check counts a pin's gate area only on the layer that it names, and so
    # missed long wires into the lane's inputs at the top. The gate areas are written without a layer.
    set handle [open $build/$design.lef]
    set text [read $handle]
    close $handle
    set count [regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER [^ ;]+ ;} $text {\1 ;} text]
    set handle [open $build/$design.lef w]
    puts -nonewline $handle $text
    close $handle
    puts "abstract: $count gate areas written for every layer"
}
