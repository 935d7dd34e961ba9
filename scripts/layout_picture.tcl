# Layout picture of one stage of a level
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_{2P_256x32,1P_256x48,1P_512x32}_c2_bm_bist.lef] { read_lef $lef }
if {$level eq "ninebark_glm"} { read_lef [file dirname $build]/glm_lane/glm_lane.lef }
read_def $build/$stage.def

# About 800 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 800.0}] $build/reports/$stage.png
