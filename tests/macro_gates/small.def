VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arcus_det ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 273240 183600 ) ;
COMPONENTS 39 ;
    - rb0 fakeram_256x128 ;
    - rb1 fakeram_256x128 ;
    - rb2 fakeram_256x128 ;
    - rb3 fakeram_256x128 ;
    - w0 fakeram7_256x256 ;
    - w1 fakeram7_256x256 ;
    - w2 fakeram7_256x256 ;
    - w3 fakeram7_256x256 ;
    - table fakeram7_256x32 ;
    - store0 fakeram7_128x64 ;
    - store1 fakeram7_128x64 ;
    - rb0_gate ICGx2_ASAP7_75t_L ;
    - rb1_gate ICGx2_ASAP7_75t_L ;
    - rb2_gate ICGx2_ASAP7_75t_L ;
    - rb3_gate ICGx2_ASAP7_75t_L ;
    - w0_gate ICGx2_ASAP7_75t_L ;
    - w1_gate ICGx2_ASAP7_75t_L ;
    - w2_gate ICGx2_ASAP7_75t_L ;
    - w3_gate ICGx2_ASAP7_75t_L ;
    - table_gate ICGx2_ASAP7_75t_L ;
    - store0_gate ICGx2_ASAP7_75t_L ;
    - store1_gate ICGx2_ASAP7_75t_L ;
    - rb0_enable AND2x2_ASAP7_75t_R ;
    - rb1_enable AND2x2_ASAP7_75t_R ;
    - rb2_enable AND2x2_ASAP7_75t_R ;
    - rb3_enable AND2x2_ASAP7_75t_R ;
    - w0_enable AND2x2_ASAP7_75t_R ;
    - w1_enable AND2x2_ASAP7_75t_R ;
    - w2_enable AND2x2_ASAP7_75t_R ;
    - w3_enable AND2x2_ASAP7_75t_R ;
    - table_enable AND2x2_ASAP7_75t_R ;
    - store0_enable AND2x2_ASAP7_75t_R ;
    - store1_enable AND2x2_ASAP7_75t_R ;
    - suppress_gate ICGx2_ASAP7_75t_L ;
    - suppress_enable AND2x2_ASAP7_75t_R ;
    - suppress_flop DFFHQNx1_ASAP7_75t_R ;
    - test_enable OR2x2_ASAP7_75t_R ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R ;
    - clkbuf_table BUFx4_ASAP7_75t_R ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 28 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_root ( clkbuf_0_clk Y ) ( rb0_gate CLK ) ( rb1_gate CLK ) ( rb2_gate CLK ) ( rb3_gate CLK ) ( w0_gate CLK ) ( w1_gate CLK ) ( w2_gate CLK ) ( w3_gate CLK ) ( table_gate CLK ) ( suppress_gate CLK ) + USE CLOCK ;
    - suppress_clk ( suppress_gate GCLK ) ( store0_gate CLK ) ( store1_gate CLK ) ( suppress_flop CLK ) + USE CLOCK ;
    - rb0_clk ( rb0_gate GCLK ) ( rb0 clk ) + USE CLOCK ;
    - rb1_clk ( rb1_gate GCLK ) ( rb1 clk ) + USE CLOCK ;
    - rb2_clk ( rb2_gate GCLK ) ( rb2 clk ) + USE CLOCK ;
    - rb3_clk ( rb3_gate GCLK ) ( rb3 clk ) + USE CLOCK ;
    - w0_clk ( w0_gate GCLK ) ( w0 clk ) + USE CLOCK ;
    - w1_clk ( w1_gate GCLK ) ( w1 clk ) + USE CLOCK ;
    - w2_clk ( w2_gate GCLK ) ( w2 clk ) + USE CLOCK ;
    - w3_clk ( w3_gate GCLK ) ( w3 clk ) + USE CLOCK ;
    - table_gated ( table_gate GCLK ) ( clkbuf_table A ) + USE CLOCK ;
    - table_clk ( clkbuf_table Y ) ( table clk ) + USE CLOCK ;
    - store0_clk ( store0_gate GCLK ) ( store0 clk ) + USE CLOCK ;
    - store1_clk ( store1_gate GCLK ) ( store1 clk ) + USE CLOCK ;
    - rb0_ce ( rb0_enable Y ) ( rb0_gate ENA ) ;
    - rb1_ce ( rb1_enable Y ) ( rb1_gate ENA ) ;
    - rb2_ce ( rb2_enable Y ) ( rb2_gate ENA ) ;
    - rb3_ce ( rb3_enable Y ) ( rb3_gate ENA ) ;
    - w0_ce ( w0_enable Y ) ( w0_gate ENA ) ;
    - w1_ce ( w1_enable Y ) ( w1_gate ENA ) ;
    - w2_ce ( w2_enable Y ) ( w2_gate ENA ) ;
    - w3_ce ( w3_enable Y ) ( w3_gate ENA ) ;
    - table_ce ( table_enable Y ) ( table_gate ENA ) ;
    - store0_ce ( store0_enable Y ) ( store0_gate ENA ) ;
    - store1_ce ( store1_enable Y ) ( store1_gate ENA ) ;
    - suppress_ce ( suppress_enable Y ) ( suppress_gate ENA ) ;
    - test_enable ( test_enable Y ) ( rb0_gate SE ) ( rb1_gate SE ) ( rb2_gate SE ) ( rb3_gate SE ) ( w0_gate SE ) ( w1_gate SE ) ( w2_gate SE ) ( w3_gate SE ) ( table_gate SE ) ( store0_gate SE ) ( store1_gate SE ) ( suppress_gate SE ) ;
END NETS
END DESIGN
