# Top, functional mode
source constraints/ninebark_glm/clocks.sdc

# Test controls
# Scan enable and test mode are low in mission mode. The flow itself leaves them free so that the shift
# paths and the scan enable tree are repaired too.
set_case_analysis 0 [get_ports scan_en]
# Test mode only forces the clock gates open and is low in mission mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/ninebark_glm/boundary.sdc
source constraints/ninebark_glm/crossings.sdc
