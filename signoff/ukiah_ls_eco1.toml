include = "signoff/ukiah_ls.limits.toml"
design = "design_eco1.json"

[files]
synth = "build/synth-eco1/ukiah_ls/ukiah_ls.v"
def = "build/eco1/ukiah_ls/10_finish.def"
gds = "build/eco1/ukiah_ls/ukiah_ls.gds"
# the write error change on the routed top of its revision, in metal and via layers only
[frozen]
start = "build/pnr/ukiah_ls/10_finish.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the write error change is wired from spare cells on M2 to M4 and vias V1 to V3, so every cell, fill cell, pin and the outline stay as in the routed top that it starts from, and the layers from V4 up keep their shapes. M1 changes as well: every cell pin is on M1, and each via that reaches or leaves a pin has an M1 pad of 18 x 22 nm, which stands 2 nm beyond a horizontal pin of 18 nm"

[[mode]]
name = "func"
sdc = ["constraints/ukiah_ls/func.sdc"]
# the 800 MHz grade's core clock period in ps
vars = { CLK_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/ukiah_ls/shift.sdc"]

[[macro]]
name = "ls_sched"
lef = "build/pnr/ls_sched/abstract/ls_sched.lef"
gds = "build/pnr/ls_sched/ls_sched.gds"
lib = { slow = "build/pnr/ls_sched/abstract/ls_sched_SS.lib", typical = "build/pnr/ls_sched/abstract/ls_sched_TT.lib", fast = "build/pnr/ls_sched/abstract/ls_sched_FF.lib" }
# the power and verdict of this grade's run of the partition, which shares its layout with the other grade's
report = "build/signoff/ls_sched/report.json"

[[macro]]
name = "ls_quad"
lef = "build/pnr/ls_quad/abstract/ls_quad.lef"
gds = "build/pnr/ls_quad/ls_quad.gds"
lib = { slow = "build/pnr/ls_quad/abstract/ls_quad_SS.lib", typical = "build/pnr/ls_quad/abstract/ls_quad_TT.lib", fast = "build/pnr/ls_quad/abstract/ls_quad_FF.lib" }
# the power and verdict of this grade's run of the partition, which shares its layout with the other grade's
report = "build/signoff/ls_quad/report.json"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "s_axil_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axil_aresetn"]
reason = "both resets are asynchronous at the pins and each passes a two-flop synchronizer on its own clock, in mission mode and in capture at the shift clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide at word offsets, and the interface ignores the two low address bits"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "only CTRL bits 1 and 0 and CLEAR bit 0 are writable; every other register bit is read-only or reserved"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable bit lies in byte 0, so only its strobe is read"


[[mutants.keep]]
module = "ls_clock_gate"
reason = "unchanged since release 1.2, whose configuration draws its mutants; this one draws from the changed register file and the top's own logic"








[[mutants.keep]]
module = "ls_sched"
reason = "unchanged since release 1.2, whose configuration draws its mutants; this one draws from the changed register file and the top's own logic"


[[mutants.keep]]
module = "ls_quad"
reason = "unchanged since release 1.2, whose configuration draws its mutants; this one draws from the changed register file and the top's own logic"

[[mutants.keep]]
module = "ls_reset"
reason = "unchanged since release 1.2, whose configuration draws its mutants; this one draws from the changed register file and the top's own logic"

[[mutants.keep]]
module = "ls_axil_clock"
reason = "unchanged since release 1.2, whose configuration draws its mutants; this one draws from the changed register file and the top's own logic"

[[mutants.keep]]
module = "ls_spine"
reason = "unchanged since release 1.2, whose configuration draws its mutants; this one draws from the changed register file and the top's own logic"

[[mutants.keep]]
module = "ls_counters"
reason = "unchanged since release 1.2, whose configuration draws its mutants; this one draws from the changed register file and the top's own logic"

