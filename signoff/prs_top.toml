include = "signoff/prs_top.limits.toml"
design = "design.json"

[files]
synth = "build/prs_top/synth.v"
def = "build/prs_top/final.def"
gds = "build/prs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prs_top.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[timing.port]]
name = "port*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "prs_lane"
lef = "build/prs_lane/views/prs_lane.lef"
gds = "build/prs_lane/final.gds"
lib = { slow = "build/prs_lane/views/prs_lane_WC.lib", typical = "build/prs_lane/views/prs_lane_TC.lib", fast = "build/prs_lane/views/prs_lane_BC.lib" }

[[macro]]
name = "prs_merge"
lef = "build/prs_merge/views/prs_merge.lef"
gds = "build/prs_merge/final.gds"
lib = { slow = "build/prs_merge/views/prs_merge_WC.lib", typical = "build/prs_merge/views/prs_merge_TC.lib", fast = "build/prs_merge/views/prs_merge_BC.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first global placement"
