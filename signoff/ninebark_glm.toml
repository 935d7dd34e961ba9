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
