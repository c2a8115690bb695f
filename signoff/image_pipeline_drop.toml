# Image pipeline netlist drop sign-off, baseline branch by default
include = "signoff/image_pipeline.limits.toml"
design = "blocks/image_pipeline/design_drop.json"

[vars]
branch = "base"

[files]
synth = "build/image_pipeline_drop/common/results/asap7/image_pipeline_drop/base/1_2_yosys.v"
odb = "build/image_pipeline_drop/$branch/results/asap7/image_pipeline_drop/base/6_final.odb"
gds = "build/image_pipeline_drop/$branch/results/asap7/image_pipeline_drop/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["blocks/image_pipeline/flow/image_pipeline.sdc", "blocks/image_pipeline/flow/image_pipeline_modes.sdc"]

[[mode]]
name = "shift"
sdc = ["blocks/image_pipeline/flow/image_pipeline.sdc", "blocks/image_pipeline/flow/image_pipeline_modes.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["blocks/image_pipeline/model/fakeram7_256x32.v"]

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
from = ["pix_rst_n", "bus_rst_n"]
reason = "each reset enters its own domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_config_handshake.request", "*u_config_handshake.acknowledge", "*u_status_handshake.request", "*u_status_handshake.acknowledge"]
reason = "the request and acknowledge toggles of each handshake pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_config_handshake.dst_data", "*u_status_handshake.dst_data"]
reason = "the held word is stable while a request is in flight and is taken only when the synchronized request arrives"
