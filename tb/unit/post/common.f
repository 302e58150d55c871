rtl/arcus_pkg.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/arcus_fakeram_model.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram7_256x32.sv
rtl/arcus_sram.sv
rtl/arcus_clock_gate.sv
rtl/arcus_iou_lane.sv
rtl/arcus_suppress.sv
rtl/arcus_egress.sv
tb/unit/post/post_reference.sv
