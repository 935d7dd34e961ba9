include = "signoff/ninebark_glm.limits.toml"
design = "designs/ninebark_glm.json"

[files]
synth = "build/ninebark_glm/synth.v"
def = "build/ninebark_glm/final.def"
gds = "build/ninebark_glm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ninebark_glm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ninebark_glm/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ninebark_glm/mbist.sdc"]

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

# The lane as the top sees it: the routed lane's abstract, one timing view per corner written in its own
# session, its GDS and its own sign-off run
[[macro]]
name = "glm_lane"
lef = "build/glm_lane/glm_lane.lef"
gds = "build/glm_lane/final.gds"
lib = { slow = "build/glm_lane/glm_lane_slow.lib", typical = "build/glm_lane/glm_lane_typ.lib", fast = "build/glm_lane/glm_lane_fast.lib" }
report = "build/signoff/glm_lane/report.json"

# Ports without a budget of the specification: scan, test controls and the pixel reset
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan flops and chains are put in by the layout flow; the RTL has the ports with the outputs tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Supply taps of the floorplan: three on the north edge and two on the west, on the TopMetal2 straps
# that the power grid script marks with pins. The coordinates follow the die of the floorplan.
[power]
workload = "test=workload"
from_ns = 14316
to_ns = 100484
sources.VDD = [["TopMetal2", 88.60, 3593.56], ["TopMetal2", 1463.30, 3593.56], ["TopMetal2", 2904.64, 3593.56], ["TopMetal2", 35.80, 893.56], ["TopMetal2", 35.80, 2633.56]]
sources.VSS = [["TopMetal2", 56.60, 3627.56], ["TopMetal2", 1431.30, 3627.56], ["TopMetal2", 2872.64, 3627.56], ["TopMetal2", 27.80, 927.56], ["TopMetal2", 27.80, 2667.56]]

# The register slave treats every transfer alike, whatever its burst type or protection, and tells an
# active transfer from htrans[1] alone, since sequential and non-sequential transfers are answered alike.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite burst, protection and the sequential bit of htrans do not change the slave's response"

# Clock domain crossings of the register handshake, the BIST status and the pixel events
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.arm_acknowledge", "u_ahb_slave.request", "u_bist_ctrl.busy", "u_bist_ctrl.done", "u_bist_ctrl.fail", "u_bist_ctrl.fail_bits", "u_bist_ctrl.refused", "u_bist_ctrl.tap_acknowledge", "u_input_stage.frame_active", "u_pixel_events.alive", "u_pixel_events.event_request", "u_regfile.acknowledge", "u_regfile.arm_request", "u_regfile.ready", "u_status_sync.event_acknowledge", "u_status_sync.reset_seen", "u_tap.start_request"]
reason = "request and acknowledge levels and sticky status bits, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data"]
to = ["u_ahb_slave.pixel_data"]
reason = "read data is held stable by the pixel side until the synchronized acknowledge lets the register slave take it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_index", "u_ahb_slave.held_wdata", "u_ahb_slave.held_write"]
reason = "index, write data and direction are held by the register slave until the synchronized request lets the pixel side take them"
