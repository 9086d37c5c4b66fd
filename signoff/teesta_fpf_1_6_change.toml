# Sign-off configuration of the test change on the 1.6 final layout: a
# register on hclk behind the opened spare gate, held to the portrait limits.
# Only its layout checks are run (make portrait-change-layout-check).
include = ["signoff/teesta_fpf_portrait.limits.toml"]
name = "teesta_fpf_1_6_change"
design = "portrait/design.json"
patience = 2

# A copy with a planted fault is judged with -D layout=FOLDER
[vars]
layout = "build/portrait/change_test"

# The synthesis netlist is 1.6's with the test list's function added
[files]
synth = "$layout/synth/teesta_fpf.v"
def = "$layout/8_eco.def"
gds = "$layout/8_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAM's own simulation model, since the kit's ORs writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
