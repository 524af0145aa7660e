include = "signoff/wlr_top.limits.toml"
design = "designs/wlr_top.json"

[files]
synth = "build/wlr_top/results/asap7/wlr_top/base/1_2_yosys.v"
odb = "build/wlr_top/results/asap7/wlr_top/base/6_final.odb"
gds = "build/wlr_top/results/asap7/wlr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wlr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wlr_top/shift.sdc"]

# MACROS
# The kit's Verilog models of these macros have the wrong ports, so the
# project's own models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
