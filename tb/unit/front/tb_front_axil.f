rtl/arcus_pkg.sv
rtl/arcus_sram.sv
rtl/arcus_reset_sync.sv
rtl/arcus_axil_slave.sv
rtl/arcus_regs.sv
rtl/arcus_decoder.sv
tb/models/arcus_fakeram_model.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_128x64.sv
tb/unit/front/tb_front_axil.sv
