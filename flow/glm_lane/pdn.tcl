# Lane power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The TopMetal1 straps are also the block's supply pins, which the top joins from its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4, so horizontal Metal5 straps cross them. One pair every 40 um
# takes a tenth of Metal5 over the SRAMs and leaves the rest to the distribution bus and the strip buffer
# wiring, which cross the SRAMs on that layer.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
