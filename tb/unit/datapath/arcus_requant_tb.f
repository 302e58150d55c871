rtl/arcus_pkg.sv
rtl/arcus_requant.sv
tb/unit/datapath/arcus_datapath_ref_pkg.sv
tb/unit/datapath/arcus_requant_tb.sv
