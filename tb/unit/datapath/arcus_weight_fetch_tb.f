rtl/arcus_pkg.sv
rtl/arcus_sram.sv
tb/models/arcus_fakeram_model.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_128x64.sv
rtl/arcus_weight_fetch.sv
tb/unit/datapath/arcus_datapath_ref_pkg.sv
tb/unit/datapath/arcus_weight_fetch_tb.sv
