include = "signoff/plover_rsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/plover_rsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/plover_rsu/base/6_final.odb"
gds = "build/flow/results/asap7/plover_rsu/base/6_final.gds"

# Supply feed points: a 40 um array for each supply, VSS offset by 20 um, each point on the nearest
# M7 strap of its net.
# The lines below are written by `make feed-points` (scripts/feed_points.tcl) from the floorplan
# of the fixed outline, 279.6 x 187.7 um.
[power]
mode = "func"
sources.VDD = [
  ["M7", 20.992, 13.825],
  ["M7", 20.992, 53.825],
  ["M7", 20.992, 93.825],
  ["M7", 20.992, 133.825],
  ["M7", 20.992, 173.825],
  ["M7", 61.312, 13.825],
  ["M7", 61.312, 53.825],
  ["M7", 61.312, 93.825],
  ["M7", 61.312, 133.825],
  ["M7", 61.312, 173.825],
  ["M7", 101.632, 13.825],
  ["M7", 101.632, 53.825],
  ["M7", 101.632, 93.825],
  ["M7", 101.632, 133.825],
  ["M7", 101.632, 173.825],
  ["M7", 137.920, 13.825],
  ["M7", 137.920, 53.825],
  ["M7", 137.920, 93.825],
  ["M7", 137.920, 133.825],
  ["M7", 137.920, 173.825],
  ["M7", 178.240, 13.825],
  ["M7", 178.240, 53.825],
  ["M7", 178.240, 93.825],
  ["M7", 178.240, 133.825],
  ["M7", 178.240, 173.825],
  ["M7", 218.560, 13.825],
  ["M7", 218.560, 53.825],
  ["M7", 218.560, 93.825],
  ["M7", 218.560, 133.825],
  ["M7", 218.560, 173.825],
  ["M7", 258.880, 13.825],
  ["M7", 258.880, 53.825],
  ["M7", 258.880, 93.825],
  ["M7", 258.880, 133.825],
  ["M7", 258.880, 173.825],
]
sources.VSS = [
  ["M7", 2.848, 2.151],
  ["M7", 2.848, 33.825],
  ["M7", 2.848, 73.825],
  ["M7", 2.848, 113.825],
  ["M7", 2.848, 153.825],
  ["M7", 2.848, 185.499],
  ["M7", 39.136, 2.151],
  ["M7", 39.136, 33.825],
  ["M7", 39.136, 73.825],
  ["M7", 39.136, 113.825],
  ["M7", 39.136, 153.825],
  ["M7", 39.136, 185.499],
  ["M7", 79.456, 2.151],
  ["M7", 79.456, 33.825],
  ["M7", 79.456, 73.825],
  ["M7", 79.456, 113.825],
  ["M7", 79.456, 153.825],
  ["M7", 79.456, 185.499],
  ["M7", 119.776, 2.151],
  ["M7", 119.776, 33.825],
  ["M7", 119.776, 73.825],
  ["M7", 119.776, 113.825],
  ["M7", 119.776, 153.825],
  ["M7", 119.776, 185.499],
  ["M7", 160.096, 2.151],
  ["M7", 160.096, 33.825],
  ["M7", 160.096, 73.825],
  ["M7", 160.096, 113.825],
  ["M7", 160.096, 153.825],
  ["M7", 160.096, 185.499],
  ["M7", 200.416, 2.151],
  ["M7", 200.416, 33.825],
  ["M7", 200.416, 73.825],
  ["M7", 200.416, 113.825],
  ["M7", 200.416, 153.825],
  ["M7", 200.416, 185.499],
  ["M7", 240.736, 2.151],
  ["M7", 240.736, 33.825],
  ["M7", 240.736, 73.825],
  ["M7", 240.736, 113.825],
  ["M7", 240.736, 153.825],
  ["M7", 240.736, 185.499],
  ["M7", 277.024, 2.151],
  ["M7", 277.024, 33.825],
  ["M7", 277.024, 73.825],
  ["M7", 277.024, 113.825],
  ["M7", 277.024, 153.825],
  ["M7", 277.024, 185.499],
]

[platform]
lef = [
  "build/platform/asap7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/plover_rsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plover_rsu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan flops, their chains and their enable are added after global placement"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the control port answers every access with OKAY (interface, Ports)"

[[allow]]
what = "constant_output"
names = ["wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]"]
reason = "writes are whole 32-byte lines, so address bits 4:0 are zero (interface, Write port)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored (interface, Registers)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each asynchronous reset enters a two-flop synchronizer in its own clock domain"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
