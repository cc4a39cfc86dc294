include = "signoff/ls_quad.limits.toml"
design = "designs/ls_quad.json"
name = "ls_quad_trial"

[vars]
base = "build/pnr"
trial = "build/trial"

[files]
synth = "build/synth/ls_quad/ls_quad.v"
def = "$trial/ls_quad/10_finish.def"

# The router reaches M1 to M6 through their vias, so only the masks above them are held.
[frozen]
start = "$base/ls_quad/10_finish.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a trial of the spare cells: one group is wired into a small change with new wires only, and every cell, fill cell and pin stays where it was placed"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
