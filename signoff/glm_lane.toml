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
