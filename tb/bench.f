rtl/arcus_pkg.sv
rtl/arcus_axil_slave.sv
rtl/arcus_clock_gate.sv
rtl/arcus_decoder.sv
rtl/arcus_det.sv
rtl/arcus_egress.sv
rtl/arcus_engine.sv
rtl/arcus_feeder.sv
rtl/arcus_ingress.sv
rtl/arcus_iou_lane.sv
rtl/arcus_mac_array.sv
rtl/arcus_post.sv
rtl/arcus_regs.sv
rtl/arcus_requant.sv
rtl/arcus_reset_sync.sv
rtl/arcus_row_buffer.sv
rtl/arcus_sequencer.sv
rtl/arcus_sram.sv
rtl/arcus_suppress.sv
rtl/arcus_weight_fetch.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/arcus_fakeram_model.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/arcus_tb_stream_check.sv
tb/arcus_tb_lite_check.sv
tb/arcus_det_tb.sv
