rtl/arcus_pkg.sv
rtl/arcus_mac_array.sv
tb/unit/datapath/arcus_datapath_ref_pkg.sv
tb/unit/datapath/arcus_mac_array_tb.sv
