VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 382320 78300 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7060 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 7060 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 7060 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 7060 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 1080 76950 FS DO 7060 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - datapath.bank\[0\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 80000 43584 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.bank\[1\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 94000 43584 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.bank\[2\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 108000 43584 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.bank\[3\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 156000 43584 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.bank\[4\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 170000 43584 ) S + HALO 1080 1080 1080 1080 ;
    - datapath.bank\[5\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 218000 43584 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.bank\[6\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 232000 43584 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.bank\[7\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 280000 43584 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.bank\[8\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 294000 43584 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.checkpoint.quarter\[0\].ram.sram fakeram7_64x256 + FIXED ( 125000 1104 ) N ;
    - datapath.checkpoint.quarter\[1\].ram.sram fakeram7_64x256 + FIXED ( 193000 1104 ) N ;
    - datapath.checkpoint.quarter\[2\].ram.sram fakeram7_64x256 + FIXED ( 261000 1104 ) N ;
    - datapath.checkpoint.quarter\[3\].ram.sram fakeram7_64x256 + FIXED ( 329000 1104 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 22000 10800 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 21000 12960 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 191160 78204 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + FIXED ( 96 30000 ) N ;
    - fetch_valid + NET fetch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2004 78204 ) N ;
    - fetch_ready + NET fetch_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 3012 78204 ) N ;
    - redirect_valid + NET redirect_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + FIXED ( 96 40000 ) N ;
    - retire_valid + NET retire_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 300000 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + FIXED ( 96 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + FIXED ( 96 20600 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock_leaf ( clock_buffer Y ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - link ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
