include = "signoff/plover_rsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/plover_rsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/plover_rsu/base/3_place.odb"
gds = "build/flow/results/asap7/plover_rsu/base/6_final.gds"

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
