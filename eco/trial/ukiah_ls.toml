include = "signoff/ukiah_ls.limits.toml"
design = "design.json"
name = "ukiah_ls_trial"

[vars]
base = "build/pnr"
trial = "build/trial"

[files]
synth = "build/synth/ukiah_ls/ukiah_ls.v"
def = "$trial/ukiah_ls/10_finish.def"

# The router reaches M1 to M7 through their vias, so only the masks above them are held.
[frozen]
start = "$base/ukiah_ls/10_finish.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a trial of the spare cells: one group is wired into a small change with new wires only, and every cell, fill cell and pin stays where it was placed"

[[macro]]
name = "ls_sched"
lef = "$base/ls_sched/abstract/ls_sched.lef"
lib = { slow = "$base/ls_sched/abstract/ls_sched_SS.lib", typical = "$base/ls_sched/abstract/ls_sched_TT.lib", fast = "$base/ls_sched/abstract/ls_sched_FF.lib" }

[[macro]]
name = "ls_quad"
lef = "$base/ls_quad/abstract/ls_quad.lef"
lib = { slow = "$base/ls_quad/abstract/ls_quad_SS.lib", typical = "$base/ls_quad/abstract/ls_quad_TT.lib", fast = "$base/ls_quad/abstract/ls_quad_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
