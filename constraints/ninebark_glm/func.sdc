# Top, functional mode
source constraints/ninebark_glm/clocks.sdc

# Test controls
# Scan enable and test mode are low in mission mode. The flow itself leaves them free so that the shift
# paths and the scan enable tree are repaired too.
set_case_analysis 0 [get_ports scan_en]
# Test mode takes the lanes' resets straight from the pixel reset, past the release pipelines, and is low in
# mission mode. Scan enable, not test mode, opens the clock gates.
set_case_analysis 0 [get_ports test_mode]

source constraints/ninebark_glm/boundary.sdc
source constraints/ninebark_glm/crossings.sdc
