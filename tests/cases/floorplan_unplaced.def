VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 377460 77220 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6950 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 6950 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 1080 75600 N DO 6950 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 1080 75870 FS DO 6950 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - datapath.bank\[0\].weight_bank.ram.regfile fakeregfile_128x64 + FIXED ( 80000 43584 ) N + HALO 1080 1080 1080 1080 ;
    - datapath.checkpoint.quarter\[0\].ram.sram fakeram7_64x256 + FIXED ( 125000 1104 ) N + HALO 1080 1080 1080 1080 ;
    - flop_a SDFHx1_ASAP7_75t_R ;
    - flop_b SDFHx1_ASAP7_75t_R ;
    - tap_a TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
