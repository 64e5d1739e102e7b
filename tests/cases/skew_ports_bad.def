VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 9720 4860 ) N ;
    - fetch_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - fetch_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - ahb_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 7560 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 10008 9904 ) S ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 5004 ) E ;
    - fetch_valid + NET fetch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 4008 9904 ) S ;
    - fetch_ready + NET fetch_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 16008 9904 ) S ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 8004 ) E ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clk_leaf ( clock_buffer Y ) ( fetch_capture CLK ) ( fetch_launch CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( ahb_capture CLK ) + USE CLOCK ;
    - fetch_valid ( PIN fetch_valid ) ( fetch_capture D ) + USE SIGNAL ;
    - fetch_next ( fetch_capture QN ) ( fetch_launch D ) + USE SIGNAL ;
    - fetch_ready ( fetch_launch QN ) ( PIN fetch_ready ) + USE SIGNAL ;
    - ahb_hsel ( PIN ahb_hsel ) ( ahb_capture D ) + USE SIGNAL ;
    - ahb_next ( ahb_capture QN ) + USE SIGNAL ;
END NETS
END DESIGN
