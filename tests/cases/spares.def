VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 42660 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 150 STEP 54 270 ;
COMPONENTS 26 ;
    - datapath.bank\[0\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 20000 4320 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.bank\[1\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 34020 4320 ) FN + HALO 1080 1080 1080 1080 ;
    - fetch.fetch_ready_q$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 20250 ) N ;
    - spares.fetch_ready.tie TIELOx1_ASAP7_75t_L + FIXED ( 7398 20520 ) N ;
    - spares.fetch_ready.cell1 SDFHx1_ASAP7_75t_L + FIXED ( 7668 20520 ) N ;
    - spares.fetch_ready.cell2 NAND2x1_ASAP7_75t_R + FIXED ( 9126 20520 ) N ;
    - spares.fetch_ready.cell3 NAND2x1_ASAP7_75t_R + FIXED ( 9558 20520 ) N ;
    - spares.fetch_ready.cell4 INVx1_ASAP7_75t_R + FIXED ( 9990 20520 ) N ;
    - spares.bank0.tie TIELOx1_ASAP7_75t_L + FIXED ( 14688 23760 ) N ;
    - spares.bank0.cell1 NAND2x1_ASAP7_75t_R + FIXED ( 14958 23760 ) N ;
    - spares.bank0.cell2 INVx1_ASAP7_75t_R + FIXED ( 15390 23760 ) N ;
    - spares.bank1.tie TIELOx1_ASAP7_75t_L + FIXED ( 28728 23760 ) N ;
    - spares.bank1.cell1 NAND2x1_ASAP7_75t_R + FIXED ( 28998 23760 ) N ;
    - spares.bank1.cell2 INVx1_ASAP7_75t_R + FIXED ( 29430 23760 ) N ;
    - spares.spread_0_0.tie TIELOx1_ASAP7_75t_L + FIXED ( 9666 11070 ) FS ;
    - spares.spread_0_0.cell1 NOR2x1_ASAP7_75t_R + FIXED ( 9936 11070 ) FS ;
    - spares.spread_0_0.cell2 INVx1_ASAP7_75t_R + FIXED ( 10368 11070 ) FS ;
    - spares.spread_0_1.tie TIELOx1_ASAP7_75t_L + FIXED ( 9666 31320 ) N ;
    - spares.spread_0_1.cell1 NOR2x1_ASAP7_75t_R + FIXED ( 9936 31320 ) N ;
    - spares.spread_0_1.cell2 INVx1_ASAP7_75t_R + FIXED ( 10368 31320 ) N ;
    - spares.spread_2_0.tie TIELOx1_ASAP7_75t_L + FIXED ( 45630 11070 ) FS ;
    - spares.spread_2_0.cell1 NOR2x1_ASAP7_75t_R + FIXED ( 45900 11070 ) FS ;
    - spares.spread_2_0.cell2 INVx1_ASAP7_75t_R + FIXED ( 46332 11070 ) FS ;
    - spares.spread_2_1.tie TIELOx1_ASAP7_75t_L + FIXED ( 45630 31320 ) N ;
    - spares.spread_2_1.cell1 NOR2x1_ASAP7_75t_R + FIXED ( 45900 31320 ) N ;
    - spares.spread_2_1.cell2 INVx1_ASAP7_75t_R + FIXED ( 46332 31320 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
