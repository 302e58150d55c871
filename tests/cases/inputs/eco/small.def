VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arcus_det ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M6 WIDTH 160 SPACING 72
      + LAYER M7 WIDTH 160 SPACING 72 ;
END NONDEFAULTRULES
COMPONENTS 9 ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - clk_root_buffer BUFx24_ASAP7_75t_SL + PLACED ( 12150 10260 ) N ;
    - clkbuf_leaf_0_clk_root BUFx8_ASAP7_75t_SL + PLACED ( 8100 8100 ) N ;
    - clkbuf_leaf_1_clk_root BUFx8_ASAP7_75t_SL + PLACED ( 16200 8100 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 7020 6750 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 17010 6750 ) FS ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 11070 6750 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 6750 ) FS ;
    - u_store fakeram7_128x64 + FIXED ( 24000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2160 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 20000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5400 2160 ) ( 5400 37840 )
      NEW M5 120 + SHAPE STRIPE ( 10800 2160 ) ( 10800 37840 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 6480 ) ( 37840 6480 )
      NEW M5 0 + SHAPE STRIPE ( 5400 6480 ) via5_6_120_288_1_2_58_322
      NEW M8 300 + SHAPE STRIPE ( 2160 9407 ) ( 37840 9407 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 2160 ) ( 20000 37840 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 8100 2160 ) ( 8100 37840 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 7020 ) ( 37840 7020 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 0 2160 ) ( 2160 * ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clk_root_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 2160 2160 ) ( 12150 * )
      NEW M7 ( 12150 2160 ) ( * 10260 ) ;
    - clk_root ( clk_root_buffer Y ) ( clkbuf_leaf_0_clk_root A ) ( clkbuf_leaf_1_clk_root A ) + USE CLOCK
      + ROUTED M5 ( 8100 8100 ) ( * 10260 )
      NEW M4 ( 8100 10260 ) ( 16200 * ) ;
    - clknet_leaf_0_clk_root ( clkbuf_leaf_0_clk_root Y ) ( flop_0 CLK ) + USE CLOCK ;
    - clknet_leaf_1_clk_root ( clkbuf_leaf_1_clk_root Y ) ( flop_1 CLK ) + USE CLOCK ;
    - data_0 ( flop_0 QN ) ( gate_0 A ) + USE SIGNAL ;
    - data_1 ( gate_0 Y ) ( flop_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
