kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_pct = [0.0, 40.5]
output_pct = [0.0, 40.5]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_pct = [0.0, 50.0625]
output_pct = [0.0, 50.0625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["clk", "lite_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_mac_util_pct"
min = 85.0

[[goal]]
figure = "bench_nms_box_cycles"
max = 138.0

[[goal]]
figure = "die_area_um2"
min = 49660.0
max = 50170.0

[[goal]]
figure = "power_mw"
max = 68.0
