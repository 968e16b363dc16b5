include = "signoff/prs_merge.limits.toml"
design = "designs/prs_merge.json"

[files]
synth = "build/prs_merge/synth.v"
def = "build/prs_merge/final.def"
gds = "build/prs_merge/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_merge.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prs_merge.sdc"]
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
name = "link0_*"
input_ns = [0.035, 0.475]
output_ns = [-0.01, 0.475]

[[timing.port]]
name = "link1_*"
input_ns = [0.015, 0.475]
output_ns = [-0.01, 0.475]

[[timing.port]]
name = "link2_*"
input_ns = [0.02, 0.475]
output_ns = [-0.01, 0.475]

[[timing.port]]
name = "link3_*"
input_ns = [0.05, 0.475]
output_ns = [-0.01, 0.475]

[[timing.port]]
name = "vec_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_*"
input_ns = [0.03, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_n"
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
from_ns = 9878.963
to_ns = 14567.091
