include = "signoff/ls_sched.limits.toml"
design = "designs/ls_sched.json"

[files]
synth = "build/synth/ls_sched/ls_sched.v"
def = "build/pnr/ls_sched/10_finish.def"
gds = "build/pnr/ls_sched/ls_sched.gds"

[[mode]]
name = "func"
sdc = ["constraints/ls_sched/func.sdc"]
# the 800 MHz grade's core clock period in ps
vars = { CLK_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/ls_sched/shift.sdc"]


# the quadrants' SRAMs stand in the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "rd*_req_*"
modes = ["func"]
input_ns = [0.06, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rd*_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "wr_req_*"
modes = ["func"]
input_ns = [0.06, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rd*_req_*"
load_ff = 4

[[timing.port]]
name = "rd*_rsp_*"
load_ff = 4

[[timing.port]]
name = "wr_req_*"
load_ff = 4

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.06, 0.45]

[[timing.port]]
name = "rst_in"
modes = ["func"]
input_ns = [0.06, 0.45]

[[timing.port]]
name = "rd*_req_*"
modes = ["shift"]
input_ns = [0.06, 3.0]

[[timing.port]]
name = "wr_req_*"
modes = ["shift"]
input_ns = [0.06, 3.0]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.06, 3.0]

[[timing.port]]
name = "rst_in"
modes = ["shift"]
input_ns = [0.06, 3.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"
