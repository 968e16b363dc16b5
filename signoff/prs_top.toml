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

[power]
# Written by scripts/bump_sources.py from the bump plan; see that script for the pattern.
sources.VDD = [
  ["M9", 9.28, 19.0], ["M9", 9.28, 25.0], ["M9", 9.28, 31.0],
  ["M9", 9.28, 69.0], ["M9", 9.28, 75.0], ["M9", 9.28, 81.0],
  ["M9", 9.28, 119.0], ["M9", 9.28, 125.0], ["M9", 9.28, 131.0],
  ["M9", 9.28, 169.0], ["M9", 9.28, 175.0], ["M9", 9.28, 181.0],
  ["M9", 9.28, 219.0], ["M9", 9.28, 225.0], ["M9", 9.28, 231.0],
  ["M9", 9.28, 269.0], ["M9", 9.28, 275.0], ["M9", 9.28, 281.0],
  ["M9", 9.28, 319.0], ["M9", 9.28, 325.0], ["M9", 9.28, 331.0],
  ["M9", 9.28, 369.0], ["M9", 9.28, 375.0], ["M9", 9.28, 381.0],
  ["M9", 9.28, 419.0], ["M9", 9.28, 425.0], ["M9", 9.28, 431.0],
  ["M9", 9.28, 469.0], ["M9", 9.28, 475.0], ["M9", 9.28, 481.0],
  ["M9", 59.28, 19.0], ["M9", 59.28, 25.0], ["M9", 59.28, 31.0],
  ["M9", 59.28, 69.0], ["M9", 59.28, 75.0], ["M9", 59.28, 81.0],
  ["M9", 59.28, 119.0], ["M9", 59.28, 125.0], ["M9", 59.28, 131.0],
  ["M9", 59.28, 169.0], ["M9", 59.28, 175.0], ["M9", 59.28, 181.0],
  ["M9", 59.28, 219.0], ["M9", 59.28, 225.0], ["M9", 59.28, 231.0],
  ["M9", 59.28, 269.0], ["M9", 59.28, 275.0], ["M9", 59.28, 281.0],
  ["M9", 59.28, 319.0], ["M9", 59.28, 325.0], ["M9", 59.28, 331.0],
  ["M9", 59.28, 369.0], ["M9", 59.28, 375.0], ["M9", 59.28, 381.0],
  ["M9", 59.28, 419.0], ["M9", 59.28, 425.0], ["M9", 59.28, 431.0],
  ["M9", 59.28, 469.0], ["M9", 59.28, 475.0], ["M9", 59.28, 481.0],
  ["M9", 109.28, 19.0], ["M9", 109.28, 25.0], ["M9", 109.28, 31.0],
  ["M9", 109.28, 69.0], ["M9", 109.28, 75.0], ["M9", 109.28, 81.0],
  ["M9", 109.28, 119.0], ["M9", 109.28, 125.0], ["M9", 109.28, 131.0],
  ["M9", 109.28, 169.0], ["M9", 109.28, 175.0], ["M9", 109.28, 181.0],
  ["M9", 109.28, 219.0], ["M9", 109.28, 225.0], ["M9", 109.28, 231.0],
  ["M9", 109.28, 269.0], ["M9", 109.28, 275.0], ["M9", 109.28, 281.0],
  ["M9", 109.28, 319.0], ["M9", 109.28, 325.0], ["M9", 109.28, 331.0],
  ["M9", 109.28, 369.0], ["M9", 109.28, 375.0], ["M9", 109.28, 381.0],
  ["M9", 109.28, 419.0], ["M9", 109.28, 425.0], ["M9", 109.28, 431.0],
  ["M9", 109.28, 469.0], ["M9", 109.28, 475.0], ["M9", 109.28, 481.0],
  ["M9", 159.28, 19.0], ["M9", 159.28, 25.0], ["M9", 159.28, 31.0],
  ["M9", 159.28, 69.0], ["M9", 159.28, 75.0], ["M9", 159.28, 81.0],
  ["M9", 159.28, 119.0], ["M9", 159.28, 125.0], ["M9", 159.28, 131.0],
  ["M9", 159.28, 169.0], ["M9", 159.28, 175.0], ["M9", 159.28, 181.0],
  ["M9", 159.28, 219.0], ["M9", 159.28, 225.0], ["M9", 159.28, 231.0],
  ["M9", 159.28, 269.0], ["M9", 159.28, 275.0], ["M9", 159.28, 281.0],
  ["M9", 159.28, 319.0], ["M9", 159.28, 325.0], ["M9", 159.28, 331.0],
  ["M9", 159.28, 369.0], ["M9", 159.28, 375.0], ["M9", 159.28, 381.0],
  ["M9", 159.28, 419.0], ["M9", 159.28, 425.0], ["M9", 159.28, 431.0],
  ["M9", 159.28, 469.0], ["M9", 159.28, 475.0], ["M9", 159.28, 481.0],
  ["M9", 209.28, 19.0], ["M9", 209.28, 25.0], ["M9", 209.28, 31.0],
  ["M9", 209.28, 69.0], ["M9", 209.28, 75.0], ["M9", 209.28, 81.0],
  ["M9", 209.28, 119.0], ["M9", 209.28, 125.0], ["M9", 209.28, 131.0],
  ["M9", 209.28, 169.0], ["M9", 209.28, 175.0], ["M9", 209.28, 181.0],
  ["M9", 209.28, 219.0], ["M9", 209.28, 225.0], ["M9", 209.28, 231.0],
  ["M9", 209.28, 269.0], ["M9", 209.28, 275.0], ["M9", 209.28, 281.0],
  ["M9", 209.28, 319.0], ["M9", 209.28, 325.0], ["M9", 209.28, 331.0],
  ["M9", 209.28, 369.0], ["M9", 209.28, 375.0], ["M9", 209.28, 381.0],
  ["M9", 209.28, 419.0], ["M9", 209.28, 425.0], ["M9", 209.28, 431.0],
  ["M9", 209.28, 469.0], ["M9", 209.28, 475.0], ["M9", 209.28, 481.0],
  ["M9", 259.28, 19.0], ["M9", 259.28, 25.0], ["M9", 259.28, 31.0],
  ["M9", 259.28, 69.0], ["M9", 259.28, 75.0], ["M9", 259.28, 81.0],
  ["M9", 259.28, 119.0], ["M9", 259.28, 125.0], ["M9", 259.28, 131.0],
  ["M9", 259.28, 169.0], ["M9", 259.28, 175.0], ["M9", 259.28, 181.0],
  ["M9", 259.28, 219.0], ["M9", 259.28, 225.0], ["M9", 259.28, 231.0],
  ["M9", 259.28, 269.0], ["M9", 259.28, 275.0], ["M9", 259.28, 281.0],
  ["M9", 259.28, 319.0], ["M9", 259.28, 325.0], ["M9", 259.28, 331.0],
  ["M9", 259.28, 369.0], ["M9", 259.28, 375.0], ["M9", 259.28, 381.0],
  ["M9", 259.28, 419.0], ["M9", 259.28, 425.0], ["M9", 259.28, 431.0],
  ["M9", 259.28, 469.0], ["M9", 259.28, 475.0], ["M9", 259.28, 481.0],
  ["M9", 309.28, 19.0], ["M9", 309.28, 25.0], ["M9", 309.28, 31.0],
  ["M9", 309.28, 69.0], ["M9", 309.28, 75.0], ["M9", 309.28, 81.0],
  ["M9", 309.28, 119.0], ["M9", 309.28, 125.0], ["M9", 309.28, 131.0],
  ["M9", 309.28, 169.0], ["M9", 309.28, 175.0], ["M9", 309.28, 181.0],
  ["M9", 309.28, 219.0], ["M9", 309.28, 225.0], ["M9", 309.28, 231.0],
  ["M9", 309.28, 269.0], ["M9", 309.28, 275.0], ["M9", 309.28, 281.0],
  ["M9", 309.28, 319.0], ["M9", 309.28, 325.0], ["M9", 309.28, 331.0],
  ["M9", 309.28, 369.0], ["M9", 309.28, 375.0], ["M9", 309.28, 381.0],
  ["M9", 309.28, 419.0], ["M9", 309.28, 425.0], ["M9", 309.28, 431.0],
  ["M9", 309.28, 469.0], ["M9", 309.28, 475.0], ["M9", 309.28, 481.0],
]
sources.VSS = [
  ["M9", 6.08, 44.0], ["M9", 6.08, 50.0], ["M9", 6.08, 56.0],
  ["M9", 6.08, 94.0], ["M9", 6.08, 100.0], ["M9", 6.08, 106.0],
  ["M9", 6.08, 144.0], ["M9", 6.08, 150.0], ["M9", 6.08, 156.0],
  ["M9", 6.08, 194.0], ["M9", 6.08, 200.0], ["M9", 6.08, 206.0],
  ["M9", 6.08, 244.0], ["M9", 6.08, 250.0], ["M9", 6.08, 256.0],
  ["M9", 6.08, 294.0], ["M9", 6.08, 300.0], ["M9", 6.08, 306.0],
  ["M9", 6.08, 344.0], ["M9", 6.08, 350.0], ["M9", 6.08, 356.0],
  ["M9", 6.08, 394.0], ["M9", 6.08, 400.0], ["M9", 6.08, 406.0],
  ["M9", 6.08, 444.0], ["M9", 6.08, 450.0], ["M9", 6.08, 456.0],
  ["M9", 56.08, 44.0], ["M9", 56.08, 50.0], ["M9", 56.08, 56.0],
  ["M9", 56.08, 94.0], ["M9", 56.08, 100.0], ["M9", 56.08, 106.0],
  ["M9", 56.08, 144.0], ["M9", 56.08, 150.0], ["M9", 56.08, 156.0],
  ["M9", 56.08, 194.0], ["M9", 56.08, 200.0], ["M9", 56.08, 206.0],
  ["M9", 56.08, 244.0], ["M9", 56.08, 250.0], ["M9", 56.08, 256.0],
  ["M9", 56.08, 294.0], ["M9", 56.08, 300.0], ["M9", 56.08, 306.0],
  ["M9", 56.08, 344.0], ["M9", 56.08, 350.0], ["M9", 56.08, 356.0],
  ["M9", 56.08, 394.0], ["M9", 56.08, 400.0], ["M9", 56.08, 406.0],
  ["M9", 56.08, 444.0], ["M9", 56.08, 450.0], ["M9", 56.08, 456.0],
  ["M9", 106.08, 44.0], ["M9", 106.08, 50.0], ["M9", 106.08, 56.0],
  ["M9", 106.08, 94.0], ["M9", 106.08, 100.0], ["M9", 106.08, 106.0],
  ["M9", 106.08, 144.0], ["M9", 106.08, 150.0], ["M9", 106.08, 156.0],
  ["M9", 106.08, 194.0], ["M9", 106.08, 200.0], ["M9", 106.08, 206.0],
  ["M9", 106.08, 244.0], ["M9", 106.08, 250.0], ["M9", 106.08, 256.0],
  ["M9", 106.08, 294.0], ["M9", 106.08, 300.0], ["M9", 106.08, 306.0],
  ["M9", 106.08, 344.0], ["M9", 106.08, 350.0], ["M9", 106.08, 356.0],
  ["M9", 106.08, 394.0], ["M9", 106.08, 400.0], ["M9", 106.08, 406.0],
  ["M9", 106.08, 444.0], ["M9", 106.08, 450.0], ["M9", 106.08, 456.0],
  ["M9", 156.08, 44.0], ["M9", 156.08, 50.0], ["M9", 156.08, 56.0],
  ["M9", 156.08, 94.0], ["M9", 156.08, 100.0], ["M9", 156.08, 106.0],
  ["M9", 156.08, 144.0], ["M9", 156.08, 150.0], ["M9", 156.08, 156.0],
  ["M9", 156.08, 194.0], ["M9", 156.08, 200.0], ["M9", 156.08, 206.0],
  ["M9", 156.08, 244.0], ["M9", 156.08, 250.0], ["M9", 156.08, 256.0],
  ["M9", 156.08, 294.0], ["M9", 156.08, 300.0], ["M9", 156.08, 306.0],
  ["M9", 156.08, 344.0], ["M9", 156.08, 350.0], ["M9", 156.08, 356.0],
  ["M9", 156.08, 394.0], ["M9", 156.08, 400.0], ["M9", 156.08, 406.0],
  ["M9", 156.08, 444.0], ["M9", 156.08, 450.0], ["M9", 156.08, 456.0],
  ["M9", 206.08, 44.0], ["M9", 206.08, 50.0], ["M9", 206.08, 56.0],
  ["M9", 206.08, 94.0], ["M9", 206.08, 100.0], ["M9", 206.08, 106.0],
  ["M9", 206.08, 144.0], ["M9", 206.08, 150.0], ["M9", 206.08, 156.0],
  ["M9", 206.08, 194.0], ["M9", 206.08, 200.0], ["M9", 206.08, 206.0],
  ["M9", 206.08, 244.0], ["M9", 206.08, 250.0], ["M9", 206.08, 256.0],
  ["M9", 206.08, 294.0], ["M9", 206.08, 300.0], ["M9", 206.08, 306.0],
  ["M9", 206.08, 344.0], ["M9", 206.08, 350.0], ["M9", 206.08, 356.0],
  ["M9", 206.08, 394.0], ["M9", 206.08, 400.0], ["M9", 206.08, 406.0],
  ["M9", 206.08, 444.0], ["M9", 206.08, 450.0], ["M9", 206.08, 456.0],
  ["M9", 256.08, 44.0], ["M9", 256.08, 50.0], ["M9", 256.08, 56.0],
  ["M9", 256.08, 94.0], ["M9", 256.08, 100.0], ["M9", 256.08, 106.0],
  ["M9", 256.08, 144.0], ["M9", 256.08, 150.0], ["M9", 256.08, 156.0],
  ["M9", 256.08, 194.0], ["M9", 256.08, 200.0], ["M9", 256.08, 206.0],
  ["M9", 256.08, 244.0], ["M9", 256.08, 250.0], ["M9", 256.08, 256.0],
  ["M9", 256.08, 294.0], ["M9", 256.08, 300.0], ["M9", 256.08, 306.0],
  ["M9", 256.08, 344.0], ["M9", 256.08, 350.0], ["M9", 256.08, 356.0],
  ["M9", 256.08, 394.0], ["M9", 256.08, 400.0], ["M9", 256.08, 406.0],
  ["M9", 256.08, 444.0], ["M9", 256.08, 450.0], ["M9", 256.08, 456.0],
  ["M9", 306.08, 44.0], ["M9", 306.08, 50.0], ["M9", 306.08, 56.0],
  ["M9", 306.08, 94.0], ["M9", 306.08, 100.0], ["M9", 306.08, 106.0],
  ["M9", 306.08, 144.0], ["M9", 306.08, 150.0], ["M9", 306.08, 156.0],
  ["M9", 306.08, 194.0], ["M9", 306.08, 200.0], ["M9", 306.08, 206.0],
  ["M9", 306.08, 244.0], ["M9", 306.08, 250.0], ["M9", 306.08, 256.0],
  ["M9", 306.08, 294.0], ["M9", 306.08, 300.0], ["M9", 306.08, 306.0],
  ["M9", 306.08, 344.0], ["M9", 306.08, 350.0], ["M9", 306.08, 356.0],
  ["M9", 306.08, 394.0], ["M9", 306.08, 400.0], ["M9", 306.08, 406.0],
  ["M9", 306.08, 444.0], ["M9", 306.08, 450.0], ["M9", 306.08, 456.0],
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
