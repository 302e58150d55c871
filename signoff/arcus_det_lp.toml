include = "signoff/arcus_det_lp.limits.toml"
name = "arcus_det_lp"
design = "build/lp/design.json"
patience = 4
related_clocks = [["core_clk", "lite_clk"]]

[vars]
stage = "final"

[files]
synth = "build/lp/synth/arcus_det.v"
def = "build/lp/$stage/arcus_det.def"
gds = "build/lp/$stage/arcus_det.gds"

[[mode]]
name = "func"
sdc = ["constraints/arcus_det_func.sdc"]
vars = { core_period = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/arcus_det_shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_lite_in", "scan_lite_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "pix_tdata[24]", "pix_tdata[25]", "pix_tdata[26]", "pix_tdata[27]", "pix_tdata[28]", "pix_tdata[29]", "pix_tdata[30]", "pix_tdata[31]"]
reason = "the interface ignores the byte offset of a register address and the top byte of a pixel beat"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["build/lp/src/tb/models/arcus_fakeram_model.sv", "build/lp/src/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_lite_in", "scan_lite_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins are plain scan-controlled inputs in shift"

[power]
workload = "test=workload"
