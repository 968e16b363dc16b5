include = "signoff/prs_lane5.limits.toml"
design = "designs/prs_lane5.json"

[files]
synth = "build/prs_lane5/synth.v"
def = "build/prs_lane5/final.def"
gds = "build/prs_lane5/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_lane.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prs_lane.sdc"]
vars = { SDC_MODE = "shift" }

[sim]
# The top's RTL around this block uses the kit-cell test select in its reset synchronizers, whose cells
# the bench of this level does not load.
models = ["models/prs_test_mux.sv"]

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
name = "in_*"
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

[[timing.port]]
name = "link_*"
input_ns = [0.005, 0.475]
output_ns = [-0.01, 0.475]

[[timing.port]]
name = "tbl_*"
input_ns = [0.025, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "lane_id*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first global placement"

[power]
# The parse window of the counted workload run, written by scripts/power_window.py (make power-window).
from_ns = 11358.371
to_ns = 16052.331
