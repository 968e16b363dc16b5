include = "signoff/prs_lane.limits.toml"
design = "designs/prs_lane.json"

[files]
synth = "build/prs_lane/results/1_synth.v"
def = "build/prs_lane/results/6_final.def"
gds = "build/prs_lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_lane.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prs_lane.sdc"]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first global placement"
