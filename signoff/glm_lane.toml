include = "signoff/glm_lane.limits.toml"
design = "designs/glm_lane.json"

[files]
synth = "build/glm_lane/synth.v"
def = "build/glm_lane/final.def"
gds = "build/glm_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/glm_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glm_lane/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/glm_lane/mbist.sdc"]

# The kit's SRAMs, named in the limits, are simulated by the project's models, which behave as the kit's
# and take faults from +sram_fault. Each list holds every file of its model, shared ones included.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram/sram_fault.sv", "tb/sram/sram_port_rules.sv", "tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram/sram_fault.sv", "tb/sram/sram_port_rules.sv", "tb/sram/sram_single_port.sv", "tb/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram/sram_fault.sv", "tb/sram/sram_port_rules.sv", "tb/sram/sram_single_port.sv", "tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# Port budgets of the lane: every port is registered inside, and the top drives the static ties and the
# reset from cells beside the pins, so those get 1.0 ns and the links 4.0 ns.
[[timing.port]]
name = "*"
input_ns = [0.1, 1.0]
output_ns = [-0.1, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dist_in_*"
input_ns = [0.1, 4.0]

[[timing.port]]
name = "res_in_*"
input_ns = [0.1, 4.0]

[[timing.port]]
name = "nbr_*_in_*"
input_ns = [0.1, 4.0]

# Scan flops and chains are put in by the layout flow; the RTL has the ports with the outputs tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Workload window: the lane bench's dense run, from its first result to its last beat in
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
