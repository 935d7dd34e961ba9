# Lane ECO on the routed database

# Timing
# Setup or hold misses left by routing, at either corner, are repaired on the extracted wires and routed
# again. Hold keeps the margin of the clock stage.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < 0.0 || $hold_slack < 0.0} {
    foreach inst [instances_named FILLER_*] { odb::dbInst_destroy $inst }
    repair_routed_timing -hold_margin $hold_margin
    filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    if {[info exists fill_run]} { trim_fill FILLER_ $fill_run }
}

# Router markers
detailed_route -check_only -output_drc $build/reports/eco_drc.rpt
set report [open $build/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: $markers router markers"
if {$markers > 0} { finish_route }
