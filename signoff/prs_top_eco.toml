include = "signoff/prs_top.limits.toml"
design = "eco/prs_top/prs_top_eco.json"

[files]
synth = "build/prs_top/synth.v"
def = "build/prs_top/final.def"
gds = "build/eco/prs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prs_top.sdc"]
vars = { SDC_MODE = "shift" }

[frozen]
# The base top's routed database in the flow's own DEF. [files] names the DEF that was written from the
# same database for sign-off, and a start equal to that file byte for byte is refused as no comparison.
start = "build/prs_top/final/results/asap7/prs_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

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
lef = "build/eco/prs_lane/views/prs_lane.lef"
gds = "build/eco/prs_lane/final.gds"
lib = { slow = "build/eco/prs_lane/views/prs_lane_WC.lib", typical = "build/eco/prs_lane/views/prs_lane_TC.lib", fast = "build/eco/prs_lane/views/prs_lane_BC.lib" }

[[macro]]
name = "prs_merge"
lef = "build/eco/prs_merge/views/prs_merge.lef"
gds = "build/eco/prs_merge/final.gds"
lib = { slow = "build/eco/prs_merge/views/prs_merge_WC.lib", typical = "build/eco/prs_merge/views/prs_merge_TC.lib", fast = "build/eco/prs_merge/views/prs_merge_BC.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first global placement"

[power]
# The parse window of the counted workload run, written by scripts/power_window.py (make power-window).
from_ns = 9878.963
to_ns = 14567.091
# Written by scripts/bump_sources.py from the bump plan; see that script for the pattern.
sources.VDD = [
  ["M9", 13.06, 19.0], ["M9", 13.06, 25.0], ["M9", 13.06, 31.0],
  ["M9", 13.06, 69.0], ["M9", 13.06, 75.0], ["M9", 13.06, 81.0],
  ["M9", 13.06, 119.0], ["M9", 13.06, 125.0], ["M9", 13.06, 131.0],
  ["M9", 13.06, 169.0], ["M9", 13.06, 175.0], ["M9", 13.06, 181.0],
  ["M9", 13.06, 219.0], ["M9", 13.06, 225.0], ["M9", 13.06, 231.0],
  ["M9", 13.06, 269.0], ["M9", 13.06, 275.0], ["M9", 13.06, 281.0],
  ["M9", 13.06, 319.0], ["M9", 13.06, 325.0], ["M9", 13.06, 331.0],
  ["M9", 13.06, 369.0], ["M9", 13.06, 375.0], ["M9", 13.06, 381.0],
  ["M9", 13.06, 419.0], ["M9", 13.06, 425.0], ["M9", 13.06, 431.0],
  ["M9", 13.06, 469.0], ["M9", 13.06, 475.0], ["M9", 13.06, 481.0],
  ["M9", 63.06, 19.0], ["M9", 63.06, 25.0], ["M9", 63.06, 31.0],
  ["M9", 63.06, 69.0], ["M9", 63.06, 75.0], ["M9", 63.06, 81.0],
  ["M9", 63.06, 119.0], ["M9", 63.06, 125.0], ["M9", 63.06, 131.0],
  ["M9", 63.06, 169.0], ["M9", 63.06, 175.0], ["M9", 63.06, 181.0],
  ["M9", 63.06, 219.0], ["M9", 63.06, 225.0], ["M9", 63.06, 231.0],
  ["M9", 63.06, 269.0], ["M9", 63.06, 275.0], ["M9", 63.06, 281.0],
  ["M9", 63.06, 319.0], ["M9", 63.06, 325.0], ["M9", 63.06, 331.0],
  ["M9", 63.06, 369.0], ["M9", 63.06, 375.0], ["M9", 63.06, 381.0],
  ["M9", 63.06, 419.0], ["M9", 63.06, 425.0], ["M9", 63.06, 431.0],
  ["M9", 63.06, 469.0], ["M9", 63.06, 475.0], ["M9", 63.06, 481.0],
  ["M9", 113.06, 19.0], ["M9", 113.06, 25.0], ["M9", 113.06, 31.0],
  ["M9", 113.06, 69.0], ["M9", 113.06, 75.0], ["M9", 113.06, 81.0],
  ["M9", 113.06, 119.0], ["M9", 113.06, 125.0], ["M9", 113.06, 131.0],
  ["M9", 113.06, 169.0], ["M9", 113.06, 175.0], ["M9", 113.06, 181.0],
  ["M9", 113.06, 219.0], ["M9", 113.06, 225.0], ["M9", 113.06, 231.0],
  ["M9", 113.06, 269.0], ["M9", 113.06, 275.0], ["M9", 113.06, 281.0],
  ["M9", 113.06, 319.0], ["M9", 113.06, 325.0], ["M9", 113.06, 331.0],
  ["M9", 113.06, 369.0], ["M9", 113.06, 375.0], ["M9", 113.06, 381.0],
  ["M9", 113.06, 419.0], ["M9", 113.06, 425.0], ["M9", 113.06, 431.0],
  ["M9", 113.06, 469.0], ["M9", 113.06, 475.0], ["M9", 113.06, 481.0],
  ["M9", 163.06, 19.0], ["M9", 163.06, 25.0], ["M9", 163.06, 31.0],
  ["M9", 163.06, 69.0], ["M9", 163.06, 75.0], ["M9", 163.06, 81.0],
  ["M9", 163.06, 119.0], ["M9", 163.06, 125.0], ["M9", 163.06, 131.0],
  ["M9", 163.06, 169.0], ["M9", 163.06, 175.0], ["M9", 163.06, 181.0],
  ["M9", 163.06, 219.0], ["M9", 163.06, 225.0], ["M9", 163.06, 231.0],
  ["M9", 163.06, 269.0], ["M9", 163.06, 275.0], ["M9", 163.06, 281.0],
  ["M9", 163.06, 319.0], ["M9", 163.06, 325.0], ["M9", 163.06, 331.0],
  ["M9", 163.06, 369.0], ["M9", 163.06, 375.0], ["M9", 163.06, 381.0],
  ["M9", 163.06, 419.0], ["M9", 163.06, 425.0], ["M9", 163.06, 431.0],
  ["M9", 163.06, 469.0], ["M9", 163.06, 475.0], ["M9", 163.06, 481.0],
  ["M9", 213.06, 19.0], ["M9", 213.06, 25.0], ["M9", 213.06, 31.0],
  ["M9", 213.06, 69.0], ["M9", 213.06, 75.0], ["M9", 213.06, 81.0],
  ["M9", 213.06, 119.0], ["M9", 213.06, 125.0], ["M9", 213.06, 131.0],
  ["M9", 213.06, 169.0], ["M9", 213.06, 175.0], ["M9", 213.06, 181.0],
  ["M9", 213.06, 219.0], ["M9", 213.06, 225.0], ["M9", 213.06, 231.0],
  ["M9", 213.06, 269.0], ["M9", 213.06, 275.0], ["M9", 213.06, 281.0],
  ["M9", 213.06, 319.0], ["M9", 213.06, 325.0], ["M9", 213.06, 331.0],
  ["M9", 213.06, 369.0], ["M9", 213.06, 375.0], ["M9", 213.06, 381.0],
  ["M9", 213.06, 419.0], ["M9", 213.06, 425.0], ["M9", 213.06, 431.0],
  ["M9", 213.06, 469.0], ["M9", 213.06, 475.0], ["M9", 213.06, 481.0],
  ["M9", 263.06, 19.0], ["M9", 263.06, 25.0], ["M9", 263.06, 31.0],
  ["M9", 263.06, 69.0], ["M9", 263.06, 75.0], ["M9", 263.06, 81.0],
  ["M9", 263.06, 119.0], ["M9", 263.06, 125.0], ["M9", 263.06, 131.0],
  ["M9", 263.06, 169.0], ["M9", 263.06, 175.0], ["M9", 263.06, 181.0],
  ["M9", 263.06, 219.0], ["M9", 263.06, 225.0], ["M9", 263.06, 231.0],
  ["M9", 263.06, 269.0], ["M9", 263.06, 275.0], ["M9", 263.06, 281.0],
  ["M9", 263.06, 319.0], ["M9", 263.06, 325.0], ["M9", 263.06, 331.0],
  ["M9", 263.06, 369.0], ["M9", 263.06, 375.0], ["M9", 263.06, 381.0],
  ["M9", 263.06, 419.0], ["M9", 263.06, 425.0], ["M9", 263.06, 431.0],
  ["M9", 263.06, 469.0], ["M9", 263.06, 475.0], ["M9", 263.06, 481.0],
  ["M9", 313.06, 19.0], ["M9", 313.06, 25.0], ["M9", 313.06, 31.0],
  ["M9", 313.06, 69.0], ["M9", 313.06, 75.0], ["M9", 313.06, 81.0],
  ["M9", 313.06, 119.0], ["M9", 313.06, 125.0], ["M9", 313.06, 131.0],
  ["M9", 313.06, 169.0], ["M9", 313.06, 175.0], ["M9", 313.06, 181.0],
  ["M9", 313.06, 219.0], ["M9", 313.06, 225.0], ["M9", 313.06, 231.0],
  ["M9", 313.06, 269.0], ["M9", 313.06, 275.0], ["M9", 313.06, 281.0],
  ["M9", 313.06, 319.0], ["M9", 313.06, 325.0], ["M9", 313.06, 331.0],
  ["M9", 313.06, 369.0], ["M9", 313.06, 375.0], ["M9", 313.06, 381.0],
  ["M9", 313.06, 419.0], ["M9", 313.06, 425.0], ["M9", 313.06, 431.0],
  ["M9", 313.06, 469.0], ["M9", 313.06, 475.0], ["M9", 313.06, 481.0],
]
sources.VSS = [
  ["M9", 9.86, 44.0], ["M9", 9.86, 50.0], ["M9", 9.86, 56.0],
  ["M9", 9.86, 94.0], ["M9", 9.86, 100.0], ["M9", 9.86, 106.0],
  ["M9", 9.86, 144.0], ["M9", 9.86, 150.0], ["M9", 9.86, 156.0],
  ["M9", 9.86, 194.0], ["M9", 9.86, 200.0], ["M9", 9.86, 206.0],
  ["M9", 9.86, 244.0], ["M9", 9.86, 250.0], ["M9", 9.86, 256.0],
  ["M9", 9.86, 294.0], ["M9", 9.86, 300.0], ["M9", 9.86, 306.0],
  ["M9", 9.86, 344.0], ["M9", 9.86, 350.0], ["M9", 9.86, 356.0],
  ["M9", 9.86, 394.0], ["M9", 9.86, 400.0], ["M9", 9.86, 406.0],
  ["M9", 9.86, 444.0], ["M9", 9.86, 450.0], ["M9", 9.86, 456.0],
  ["M9", 59.86, 44.0], ["M9", 59.86, 50.0], ["M9", 59.86, 56.0],
  ["M9", 59.86, 94.0], ["M9", 59.86, 100.0], ["M9", 59.86, 106.0],
  ["M9", 59.86, 144.0], ["M9", 59.86, 150.0], ["M9", 59.86, 156.0],
  ["M9", 59.86, 194.0], ["M9", 59.86, 200.0], ["M9", 59.86, 206.0],
  ["M9", 59.86, 244.0], ["M9", 59.86, 250.0], ["M9", 59.86, 256.0],
  ["M9", 59.86, 294.0], ["M9", 59.86, 300.0], ["M9", 59.86, 306.0],
  ["M9", 59.86, 344.0], ["M9", 59.86, 350.0], ["M9", 59.86, 356.0],
  ["M9", 59.86, 394.0], ["M9", 59.86, 400.0], ["M9", 59.86, 406.0],
  ["M9", 59.86, 444.0], ["M9", 59.86, 450.0], ["M9", 59.86, 456.0],
  ["M9", 109.86, 44.0], ["M9", 109.86, 50.0], ["M9", 109.86, 56.0],
  ["M9", 109.86, 94.0], ["M9", 109.86, 100.0], ["M9", 109.86, 106.0],
  ["M9", 109.86, 144.0], ["M9", 109.86, 150.0], ["M9", 109.86, 156.0],
  ["M9", 109.86, 194.0], ["M9", 109.86, 200.0], ["M9", 109.86, 206.0],
  ["M9", 109.86, 244.0], ["M9", 109.86, 250.0], ["M9", 109.86, 256.0],
  ["M9", 109.86, 294.0], ["M9", 109.86, 300.0], ["M9", 109.86, 306.0],
  ["M9", 109.86, 344.0], ["M9", 109.86, 350.0], ["M9", 109.86, 356.0],
  ["M9", 109.86, 394.0], ["M9", 109.86, 400.0], ["M9", 109.86, 406.0],
  ["M9", 109.86, 444.0], ["M9", 109.86, 450.0], ["M9", 109.86, 456.0],
  ["M9", 159.86, 44.0], ["M9", 159.86, 50.0], ["M9", 159.86, 56.0],
  ["M9", 159.86, 94.0], ["M9", 159.86, 100.0], ["M9", 159.86, 106.0],
  ["M9", 159.86, 144.0], ["M9", 159.86, 150.0], ["M9", 159.86, 156.0],
  ["M9", 159.86, 194.0], ["M9", 159.86, 200.0], ["M9", 159.86, 206.0],
  ["M9", 159.86, 244.0], ["M9", 159.86, 250.0], ["M9", 159.86, 256.0],
  ["M9", 159.86, 294.0], ["M9", 159.86, 300.0], ["M9", 159.86, 306.0],
  ["M9", 159.86, 344.0], ["M9", 159.86, 350.0], ["M9", 159.86, 356.0],
  ["M9", 159.86, 394.0], ["M9", 159.86, 400.0], ["M9", 159.86, 406.0],
  ["M9", 159.86, 444.0], ["M9", 159.86, 450.0], ["M9", 159.86, 456.0],
  ["M9", 209.86, 44.0], ["M9", 209.86, 50.0], ["M9", 209.86, 56.0],
  ["M9", 209.86, 94.0], ["M9", 209.86, 100.0], ["M9", 209.86, 106.0],
  ["M9", 209.86, 144.0], ["M9", 209.86, 150.0], ["M9", 209.86, 156.0],
  ["M9", 209.86, 194.0], ["M9", 209.86, 200.0], ["M9", 209.86, 206.0],
  ["M9", 209.86, 244.0], ["M9", 209.86, 250.0], ["M9", 209.86, 256.0],
  ["M9", 209.86, 294.0], ["M9", 209.86, 300.0], ["M9", 209.86, 306.0],
  ["M9", 209.86, 344.0], ["M9", 209.86, 350.0], ["M9", 209.86, 356.0],
  ["M9", 209.86, 394.0], ["M9", 209.86, 400.0], ["M9", 209.86, 406.0],
  ["M9", 209.86, 444.0], ["M9", 209.86, 450.0], ["M9", 209.86, 456.0],
  ["M9", 259.86, 44.0], ["M9", 259.86, 50.0], ["M9", 259.86, 56.0],
  ["M9", 259.86, 94.0], ["M9", 259.86, 100.0], ["M9", 259.86, 106.0],
  ["M9", 259.86, 144.0], ["M9", 259.86, 150.0], ["M9", 259.86, 156.0],
  ["M9", 259.86, 194.0], ["M9", 259.86, 200.0], ["M9", 259.86, 206.0],
  ["M9", 259.86, 244.0], ["M9", 259.86, 250.0], ["M9", 259.86, 256.0],
  ["M9", 259.86, 294.0], ["M9", 259.86, 300.0], ["M9", 259.86, 306.0],
  ["M9", 259.86, 344.0], ["M9", 259.86, 350.0], ["M9", 259.86, 356.0],
  ["M9", 259.86, 394.0], ["M9", 259.86, 400.0], ["M9", 259.86, 406.0],
  ["M9", 259.86, 444.0], ["M9", 259.86, 450.0], ["M9", 259.86, 456.0],
  ["M9", 309.86, 44.0], ["M9", 309.86, 50.0], ["M9", 309.86, 56.0],
  ["M9", 309.86, 94.0], ["M9", 309.86, 100.0], ["M9", 309.86, 106.0],
  ["M9", 309.86, 144.0], ["M9", 309.86, 150.0], ["M9", 309.86, 156.0],
  ["M9", 309.86, 194.0], ["M9", 309.86, 200.0], ["M9", 309.86, 206.0],
  ["M9", 309.86, 244.0], ["M9", 309.86, 250.0], ["M9", 309.86, 256.0],
  ["M9", 309.86, 294.0], ["M9", 309.86, 300.0], ["M9", 309.86, 306.0],
  ["M9", 309.86, 344.0], ["M9", 309.86, 350.0], ["M9", 309.86, 356.0],
  ["M9", 309.86, 394.0], ["M9", 309.86, 400.0], ["M9", 309.86, 406.0],
  ["M9", 309.86, 444.0], ["M9", 309.86, 450.0], ["M9", 309.86, 456.0],
]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word addresses; the interface specification ignores address bits 1:0"

[[crossing]]
scheme = "synchroniser"
from = ["u_access.ack_q", "u_access.busy_q", "u_apb.req"]
reason = "table-access handshake: request into clk, acknowledge and busy into pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two flops in the domain that it resets; rst_n also into pclk as the core's reset status"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_q", "u_apb.g_data[*].value_q"]
reason = "command registers are loaded a cycle or more before req rises and stay stable until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_access.answer_q"]
reason = "answer is held stable while ack is high and taken into rdata_q only on the synchronized acknowledge"
