include = "signoff/wlr_part.limits.toml"
design = "designs/wlr_part.json"

[files]
synth = "build/wlr_part/results/asap7/wlr_part/base/1_2_yosys.v"
odb = "build/wlr_part/results/asap7/wlr_part/base/6_final.odb"
gds = "build/wlr_part/results/asap7/wlr_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wlr_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wlr_part/shift.sdc"]
