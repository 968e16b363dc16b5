include = "signoff/prs_top5.limits.toml"
design = "designs/prs_top5.json"

[files]
synth = "build/prs_top5/synth.v"
def = "build/prs_top5/final.def"
gds = "build/prs_top5/final.gds"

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
lef = "build/prs_lane5/views/prs_lane.lef"
gds = "build/prs_lane5/final.gds"
lib = { slow = "build/prs_lane5/views/prs_lane_WC.lib", typical = "build/prs_lane5/views/prs_lane_TC.lib", fast = "build/prs_lane5/views/prs_lane_BC.lib" }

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

[power]
# The parse window of the counted workload run, written by scripts/power_window.py (make power-window).
from_ns = 11358.371
to_ns = 16052.331
# Written by scripts/bump_sources.py from the bump plan; see that script for the pattern.
sources.VDD = [
  ["M9", 16.87, 19.0], ["M9", 16.87, 25.0], ["M9", 16.87, 31.0],
  ["M9", 16.87, 69.0], ["M9", 16.87, 75.0], ["M9", 16.87, 81.0],
  ["M9", 16.87, 119.0], ["M9", 16.87, 125.0], ["M9", 16.87, 131.0],
  ["M9", 16.87, 169.0], ["M9", 16.87, 175.0], ["M9", 16.87, 181.0],
  ["M9", 16.87, 219.0], ["M9", 16.87, 225.0], ["M9", 16.87, 231.0],
  ["M9", 16.87, 269.0], ["M9", 16.87, 275.0], ["M9", 16.87, 281.0],
  ["M9", 16.87, 319.0], ["M9", 16.87, 325.0], ["M9", 16.87, 331.0],
  ["M9", 16.87, 369.0], ["M9", 16.87, 375.0], ["M9", 16.87, 381.0],
  ["M9", 16.87, 419.0], ["M9", 16.87, 425.0], ["M9", 16.87, 431.0],
  ["M9", 16.87, 469.0], ["M9", 16.87, 475.0], ["M9", 16.87, 481.0],
  ["M9", 66.87, 19.0], ["M9", 66.87, 25.0], ["M9", 66.87, 31.0],
  ["M9", 66.87, 69.0], ["M9", 66.87, 75.0], ["M9", 66.87, 81.0],
  ["M9", 66.87, 119.0], ["M9", 66.87, 125.0], ["M9", 66.87, 131.0],
  ["M9", 66.87, 169.0], ["M9", 66.87, 175.0], ["M9", 66.87, 181.0],
  ["M9", 66.87, 219.0], ["M9", 66.87, 225.0], ["M9", 66.87, 231.0],
  ["M9", 66.87, 269.0], ["M9", 66.87, 275.0], ["M9", 66.87, 281.0],
  ["M9", 66.87, 319.0], ["M9", 66.87, 325.0], ["M9", 66.87, 331.0],
  ["M9", 66.87, 369.0], ["M9", 66.87, 375.0], ["M9", 66.87, 381.0],
  ["M9", 66.87, 419.0], ["M9", 66.87, 425.0], ["M9", 66.87, 431.0],
  ["M9", 66.87, 469.0], ["M9", 66.87, 475.0], ["M9", 66.87, 481.0],
  ["M9", 116.87, 19.0], ["M9", 116.87, 25.0], ["M9", 116.87, 31.0],
  ["M9", 116.87, 69.0], ["M9", 116.87, 75.0], ["M9", 116.87, 81.0],
  ["M9", 116.87, 119.0], ["M9", 116.87, 125.0], ["M9", 116.87, 131.0],
  ["M9", 116.87, 169.0], ["M9", 116.87, 175.0], ["M9", 116.87, 181.0],
  ["M9", 116.87, 219.0], ["M9", 116.87, 225.0], ["M9", 116.87, 231.0],
  ["M9", 116.87, 269.0], ["M9", 116.87, 275.0], ["M9", 116.87, 281.0],
  ["M9", 116.87, 319.0], ["M9", 116.87, 325.0], ["M9", 116.87, 331.0],
  ["M9", 116.87, 369.0], ["M9", 116.87, 375.0], ["M9", 116.87, 381.0],
  ["M9", 116.87, 419.0], ["M9", 116.87, 425.0], ["M9", 116.87, 431.0],
  ["M9", 116.87, 469.0], ["M9", 116.87, 475.0], ["M9", 116.87, 481.0],
  ["M9", 166.87, 19.0], ["M9", 166.87, 25.0], ["M9", 166.87, 31.0],
  ["M9", 166.87, 69.0], ["M9", 166.87, 75.0], ["M9", 166.87, 81.0],
  ["M9", 166.87, 119.0], ["M9", 166.87, 125.0], ["M9", 166.87, 131.0],
  ["M9", 166.87, 169.0], ["M9", 166.87, 175.0], ["M9", 166.87, 181.0],
  ["M9", 166.87, 219.0], ["M9", 166.87, 225.0], ["M9", 166.87, 231.0],
  ["M9", 166.87, 269.0], ["M9", 166.87, 275.0], ["M9", 166.87, 281.0],
  ["M9", 166.87, 319.0], ["M9", 166.87, 325.0], ["M9", 166.87, 331.0],
  ["M9", 166.87, 369.0], ["M9", 166.87, 375.0], ["M9", 166.87, 381.0],
  ["M9", 166.87, 419.0], ["M9", 166.87, 425.0], ["M9", 166.87, 431.0],
  ["M9", 166.87, 469.0], ["M9", 166.87, 475.0], ["M9", 166.87, 481.0],
  ["M9", 216.87, 19.0], ["M9", 216.87, 25.0], ["M9", 216.87, 31.0],
  ["M9", 216.87, 69.0], ["M9", 216.87, 75.0], ["M9", 216.87, 81.0],
  ["M9", 216.87, 119.0], ["M9", 216.87, 125.0], ["M9", 216.87, 131.0],
  ["M9", 216.87, 169.0], ["M9", 216.87, 175.0], ["M9", 216.87, 181.0],
  ["M9", 216.87, 219.0], ["M9", 216.87, 225.0], ["M9", 216.87, 231.0],
  ["M9", 216.87, 269.0], ["M9", 216.87, 275.0], ["M9", 216.87, 281.0],
  ["M9", 216.87, 319.0], ["M9", 216.87, 325.0], ["M9", 216.87, 331.0],
  ["M9", 216.87, 369.0], ["M9", 216.87, 375.0], ["M9", 216.87, 381.0],
  ["M9", 216.87, 419.0], ["M9", 216.87, 425.0], ["M9", 216.87, 431.0],
  ["M9", 216.87, 469.0], ["M9", 216.87, 475.0], ["M9", 216.87, 481.0],
  ["M9", 266.87, 19.0], ["M9", 266.87, 25.0], ["M9", 266.87, 31.0],
  ["M9", 266.87, 69.0], ["M9", 266.87, 75.0], ["M9", 266.87, 81.0],
  ["M9", 266.87, 119.0], ["M9", 266.87, 125.0], ["M9", 266.87, 131.0],
  ["M9", 266.87, 169.0], ["M9", 266.87, 175.0], ["M9", 266.87, 181.0],
  ["M9", 266.87, 219.0], ["M9", 266.87, 225.0], ["M9", 266.87, 231.0],
  ["M9", 266.87, 269.0], ["M9", 266.87, 275.0], ["M9", 266.87, 281.0],
  ["M9", 266.87, 319.0], ["M9", 266.87, 325.0], ["M9", 266.87, 331.0],
  ["M9", 266.87, 369.0], ["M9", 266.87, 375.0], ["M9", 266.87, 381.0],
  ["M9", 266.87, 419.0], ["M9", 266.87, 425.0], ["M9", 266.87, 431.0],
  ["M9", 266.87, 469.0], ["M9", 266.87, 475.0], ["M9", 266.87, 481.0],
  ["M9", 316.87, 19.0], ["M9", 316.87, 25.0], ["M9", 316.87, 31.0],
  ["M9", 316.87, 69.0], ["M9", 316.87, 75.0], ["M9", 316.87, 81.0],
  ["M9", 316.87, 119.0], ["M9", 316.87, 125.0], ["M9", 316.87, 131.0],
  ["M9", 316.87, 169.0], ["M9", 316.87, 175.0], ["M9", 316.87, 181.0],
  ["M9", 316.87, 219.0], ["M9", 316.87, 225.0], ["M9", 316.87, 231.0],
  ["M9", 316.87, 269.0], ["M9", 316.87, 275.0], ["M9", 316.87, 281.0],
  ["M9", 316.87, 319.0], ["M9", 316.87, 325.0], ["M9", 316.87, 331.0],
  ["M9", 316.87, 369.0], ["M9", 316.87, 375.0], ["M9", 316.87, 381.0],
  ["M9", 316.87, 419.0], ["M9", 316.87, 425.0], ["M9", 316.87, 431.0],
  ["M9", 316.87, 469.0], ["M9", 316.87, 475.0], ["M9", 316.87, 481.0],
]
sources.VSS = [
  ["M9", 13.67, 44.0], ["M9", 13.67, 50.0], ["M9", 13.67, 56.0],
  ["M9", 13.67, 94.0], ["M9", 13.67, 100.0], ["M9", 13.67, 106.0],
  ["M9", 13.67, 144.0], ["M9", 13.67, 150.0], ["M9", 13.67, 156.0],
  ["M9", 13.67, 194.0], ["M9", 13.67, 200.0], ["M9", 13.67, 206.0],
  ["M9", 13.67, 244.0], ["M9", 13.67, 250.0], ["M9", 13.67, 256.0],
  ["M9", 13.67, 294.0], ["M9", 13.67, 300.0], ["M9", 13.67, 306.0],
  ["M9", 13.67, 344.0], ["M9", 13.67, 350.0], ["M9", 13.67, 356.0],
  ["M9", 13.67, 394.0], ["M9", 13.67, 400.0], ["M9", 13.67, 406.0],
  ["M9", 13.67, 444.0], ["M9", 13.67, 450.0], ["M9", 13.67, 456.0],
  ["M9", 63.67, 44.0], ["M9", 63.67, 50.0], ["M9", 63.67, 56.0],
  ["M9", 63.67, 94.0], ["M9", 63.67, 100.0], ["M9", 63.67, 106.0],
  ["M9", 63.67, 144.0], ["M9", 63.67, 150.0], ["M9", 63.67, 156.0],
  ["M9", 63.67, 194.0], ["M9", 63.67, 200.0], ["M9", 63.67, 206.0],
  ["M9", 63.67, 244.0], ["M9", 63.67, 250.0], ["M9", 63.67, 256.0],
  ["M9", 63.67, 294.0], ["M9", 63.67, 300.0], ["M9", 63.67, 306.0],
  ["M9", 63.67, 344.0], ["M9", 63.67, 350.0], ["M9", 63.67, 356.0],
  ["M9", 63.67, 394.0], ["M9", 63.67, 400.0], ["M9", 63.67, 406.0],
  ["M9", 63.67, 444.0], ["M9", 63.67, 450.0], ["M9", 63.67, 456.0],
  ["M9", 113.67, 44.0], ["M9", 113.67, 50.0], ["M9", 113.67, 56.0],
  ["M9", 113.67, 94.0], ["M9", 113.67, 100.0], ["M9", 113.67, 106.0],
  ["M9", 113.67, 144.0], ["M9", 113.67, 150.0], ["M9", 113.67, 156.0],
  ["M9", 113.67, 194.0], ["M9", 113.67, 200.0], ["M9", 113.67, 206.0],
  ["M9", 113.67, 244.0], ["M9", 113.67, 250.0], ["M9", 113.67, 256.0],
  ["M9", 113.67, 294.0], ["M9", 113.67, 300.0], ["M9", 113.67, 306.0],
  ["M9", 113.67, 344.0], ["M9", 113.67, 350.0], ["M9", 113.67, 356.0],
  ["M9", 113.67, 394.0], ["M9", 113.67, 400.0], ["M9", 113.67, 406.0],
  ["M9", 113.67, 444.0], ["M9", 113.67, 450.0], ["M9", 113.67, 456.0],
  ["M9", 163.67, 44.0], ["M9", 163.67, 50.0], ["M9", 163.67, 56.0],
  ["M9", 163.67, 94.0], ["M9", 163.67, 100.0], ["M9", 163.67, 106.0],
  ["M9", 163.67, 144.0], ["M9", 163.67, 150.0], ["M9", 163.67, 156.0],
  ["M9", 163.67, 194.0], ["M9", 163.67, 200.0], ["M9", 163.67, 206.0],
  ["M9", 163.67, 244.0], ["M9", 163.67, 250.0], ["M9", 163.67, 256.0],
  ["M9", 163.67, 294.0], ["M9", 163.67, 300.0], ["M9", 163.67, 306.0],
  ["M9", 163.67, 344.0], ["M9", 163.67, 350.0], ["M9", 163.67, 356.0],
  ["M9", 163.67, 394.0], ["M9", 163.67, 400.0], ["M9", 163.67, 406.0],
  ["M9", 163.67, 444.0], ["M9", 163.67, 450.0], ["M9", 163.67, 456.0],
  ["M9", 213.67, 44.0], ["M9", 213.67, 50.0], ["M9", 213.67, 56.0],
  ["M9", 213.67, 94.0], ["M9", 213.67, 100.0], ["M9", 213.67, 106.0],
  ["M9", 213.67, 144.0], ["M9", 213.67, 150.0], ["M9", 213.67, 156.0],
  ["M9", 213.67, 194.0], ["M9", 213.67, 200.0], ["M9", 213.67, 206.0],
  ["M9", 213.67, 244.0], ["M9", 213.67, 250.0], ["M9", 213.67, 256.0],
  ["M9", 213.67, 294.0], ["M9", 213.67, 300.0], ["M9", 213.67, 306.0],
  ["M9", 213.67, 344.0], ["M9", 213.67, 350.0], ["M9", 213.67, 356.0],
  ["M9", 213.67, 394.0], ["M9", 213.67, 400.0], ["M9", 213.67, 406.0],
  ["M9", 213.67, 444.0], ["M9", 213.67, 450.0], ["M9", 213.67, 456.0],
  ["M9", 263.67, 44.0], ["M9", 263.67, 50.0], ["M9", 263.67, 56.0],
  ["M9", 263.67, 94.0], ["M9", 263.67, 100.0], ["M9", 263.67, 106.0],
  ["M9", 263.67, 144.0], ["M9", 263.67, 150.0], ["M9", 263.67, 156.0],
  ["M9", 263.67, 194.0], ["M9", 263.67, 200.0], ["M9", 263.67, 206.0],
  ["M9", 263.67, 244.0], ["M9", 263.67, 250.0], ["M9", 263.67, 256.0],
  ["M9", 263.67, 294.0], ["M9", 263.67, 300.0], ["M9", 263.67, 306.0],
  ["M9", 263.67, 344.0], ["M9", 263.67, 350.0], ["M9", 263.67, 356.0],
  ["M9", 263.67, 394.0], ["M9", 263.67, 400.0], ["M9", 263.67, 406.0],
  ["M9", 263.67, 444.0], ["M9", 263.67, 450.0], ["M9", 263.67, 456.0],
  ["M9", 313.67, 44.0], ["M9", 313.67, 50.0], ["M9", 313.67, 56.0],
  ["M9", 313.67, 94.0], ["M9", 313.67, 100.0], ["M9", 313.67, 106.0],
  ["M9", 313.67, 144.0], ["M9", 313.67, 150.0], ["M9", 313.67, 156.0],
  ["M9", 313.67, 194.0], ["M9", 313.67, 200.0], ["M9", 313.67, 206.0],
  ["M9", 313.67, 244.0], ["M9", 313.67, 250.0], ["M9", 313.67, 256.0],
  ["M9", 313.67, 294.0], ["M9", 313.67, 300.0], ["M9", 313.67, 306.0],
  ["M9", 313.67, 344.0], ["M9", 313.67, 350.0], ["M9", 313.67, 356.0],
  ["M9", 313.67, 394.0], ["M9", 313.67, 400.0], ["M9", 313.67, 406.0],
  ["M9", 313.67, 444.0], ["M9", 313.67, 450.0], ["M9", 313.67, 456.0],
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
