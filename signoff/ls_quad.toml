include = "signoff/ls_quad.limits.toml"
design = "designs/ls_quad.json"

[files]
synth = "build/synth/ls_quad/ls_quad.v"
def = "build/pnr/ls_quad/10_finish.def"
gds = "build/pnr/ls_quad/ls_quad.gds"

[[mode]]
name = "func"
sdc = ["constraints/ls_quad/func.sdc"]
# the 800 MHz grade's core clock period in ps
vars = { CLK_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/ls_quad/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.45]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"
