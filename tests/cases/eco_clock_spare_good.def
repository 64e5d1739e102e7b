VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 13 ;
    - datapath.bank\[0\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 30000 2000 ) N ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - clkbuf_leaf_0_clk BUFx24_ASAP7_75t_L + PLACED ( 6000 4050 ) N ;
    - clkbuf_leaf_1_clk BUFx24_ASAP7_75t_L + PLACED ( 24000 4050 ) N ;
    - train.gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 16000 14040 ) N ;
    - fetch.fetch_ready_q SDFHx1_ASAP7_75t_L + PLACED ( 4000 2970 ) N ;
    - fetch.rd_fetch SDFHx1_ASAP7_75t_L + PLACED ( 22000 2970 ) N ;
    - train.head_q SDFHx1_ASAP7_75t_L + PLACED ( 18000 15120 ) N ;
    - csr.ctrl_q SDFHx1_ASAP7_75t_L + PLACED ( 1000 18090 ) N ;
    - train_enable NAND2x1_ASAP7_75t_R + PLACED ( 15000 12960 ) N ;
    - ready_next OA21x2_ASAP7_75t_R + PLACED ( 5000 1890 ) N ;
    - spares.fetch_ready.tie TIELOx1_ASAP7_75t_L + FIXED ( 7000 1890 ) N ;
    - spares.fetch_ready.cell1 SDFHx1_ASAP7_75t_L + FIXED ( 7000 2970 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 20000 20000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 18000 ) N ;
    - fetch_valid + NET fetch_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 4000 20000 ) N ;
    - fetch_ready + NET fetch_ready + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 6000 20000 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( clkbuf_leaf_1_clk A ) ( train.gate.u_icg CLK ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( fetch.fetch_ready_q CLK ) ( spares.fetch_ready.cell1 CLK ) + USE CLOCK ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk Y ) ( fetch.rd_fetch CLK ) ( datapath.bank\[0\].weight_bank.ram.regfile clk ) + USE CLOCK ;
    - train.gated_clk ( train.gate.u_icg GCLK ) ( train.head_q CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( csr.ctrl_q CLK ) + USE CLOCK ;
    - train.enable ( train_enable Y ) ( train.gate.u_icg ENA ) + USE SIGNAL ;
    - fetch_valid ( PIN fetch_valid ) ( ready_next A1 ) + USE SIGNAL ;
    - ready_d ( ready_next Y ) ( fetch.fetch_ready_q D ) + USE SIGNAL ;
    - fetch_ready ( PIN fetch_ready ) ( fetch.fetch_ready_q QN ) ( ready_next A2 ) + USE SIGNAL ;
    - rd_fetch ( fetch.rd_fetch QN ) ( ready_next B ) ( train_enable A ) + USE SIGNAL ;
    - spares.fetch_ready.tie_lo ( spares.fetch_ready.tie L ) + USE SIGNAL ;
    - eco_net_1 ( ready_next Y ) ( spares.fetch_ready.cell1 D ) + USE SIGNAL ;
END NETS
END DESIGN
