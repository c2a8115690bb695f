# Entropy coder sign-off, baseline branch by default
include = "signoff/entropy_coder.limits.toml"
design = "blocks/entropy_coder/design.json"

[vars]
branch = "base"

[files]
synth = "build/entropy_coder/common/results/asap7/entropy_coder/base/1_2_yosys.v"
odb = "build/entropy_coder/$branch/results/asap7/entropy_coder/base/6_final.odb"
gds = "build/entropy_coder/$branch/results/asap7/entropy_coder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["blocks/entropy_coder/flow/entropy_coder.sdc", "blocks/entropy_coder/flow/entropy_coder_modes.sdc"]

[[mode]]
name = "shift"
sdc = ["blocks/entropy_coder/flow/entropy_coder.sdc", "blocks/entropy_coder/flow/entropy_coder_modes.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["blocks/entropy_coder/model/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the scan outputs are read only in shift mode, where every scan element is on test_clk"

[[crossing]]
scheme = "reset"
from = ["coder_rst_n", "bus_rst_n"]
reason = "each reset enters its own domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_command_crossing.request", "*u_command_crossing.acknowledge", "*u_status_crossing.request", "*u_status_crossing.acknowledge", "u_bus.control"]
reason = "the handshake levels and the control bits each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_command_crossing.dst_data", "*u_command_crossing.response", "*u_status_crossing.dst_data"]
reason = "the held command, response and status words are stable while a request is in flight and are taken only once the synchronized request or acknowledge arrives"

[[allow]]
what = "unread_input"
names = ["bus_wdata[9]", "bus_wdata[10]", "bus_wdata[11]", "bus_wdata[12]", "bus_wdata[13]", "bus_wdata[14]", "bus_wdata[15]", "bus_wdata[16]", "bus_wdata[17]", "bus_wdata[18]", "bus_wdata[19]", "bus_wdata[20]", "bus_wdata[21]", "bus_wdata[22]", "bus_wdata[23]", "bus_wdata[24]", "bus_wdata[25]", "bus_wdata[26]", "bus_wdata[27]", "bus_wdata[28]", "bus_wdata[29]", "bus_wdata[30]", "bus_wdata[31]"]
reason = "the widest register, INDEX, holds 9 bits, so the bus never reads bus_wdata[31:9]"
