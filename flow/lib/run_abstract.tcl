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
if {[file exists flow/$::env(LEVEL)/abstract.tcl]} {
    source flow/$::env(LEVEL)/abstract.tcl
}

# Parasitics
# Each view is timed on sign-off's extraction of its corner, which the parent reads too. The flow's own
# extraction, even with sign-off's cut resistances and corner capacitance, gave the lane's outputs up to
# 0.05 ns more clock-to-output than sign-off's at the slow corner.
set condition [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_spef $build/signoff/parasitics/$condition.spef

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
