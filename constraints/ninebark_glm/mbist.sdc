# Top, memory BIST mode
# The BIST controller runs March C- at the full pixel rate, started from either the register bus or the TAP,
# so the clocking and crossings are those of mission mode.
source constraints/ninebark_glm/clocks.sdc

# Test controls
# Memory BIST runs with functional clocking, so scan stays off.
set_case_analysis 0 [get_ports scan_en]
# Test mode takes the lanes' resets straight from the pixel reset, past the release pipelines, and is low
# while the March test runs.
set_case_analysis 0 [get_ports test_mode]

source constraints/ninebark_glm/boundary.sdc
source constraints/ninebark_glm/crossings.sdc
