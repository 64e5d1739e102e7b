VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
TRACKS X 12 DO 1110 STEP 36 LAYER M3 ;
VIAS 2 ;
    - via1_2_3942_18_1_109_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 109  ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 8 ;
    - FILLER_0_12 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1728 1080 ) N ;
    - _80187_ INVx1_ASAP7_75t_R + PLACED ( 32400 4590 ) N ;
    - _89306_ OA211x2_ASAP7_75t_R + PLACED ( 33480 4590 ) N ;
    - hold8686 BUFx2_ASAP7_75t_R + PLACED ( 34560 4590 ) N ;
    - fetch.fetch_ready_q SDFHx1_ASAP7_75t_L + PLACED ( 4000 2970 ) N ;
    - spares.fetch_ready.cell12 NAND2x1_ASAP7_75t_R + PLACED ( 900 1890 ) N ;
    - spares.bank\[2\].cell1 NOR2x1_ASAP7_75t_R + PLACED ( 6900 1080 ) FS ;
    - spares.bank\[2\].tie TIELOx1_ASAP7_75t_R + PLACED ( 7560 1080 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 5000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 38880 * )
      NEW M4 96 + SHAPE STRIPE ( 2000 1080 ) ( * 18900 )
      NEW M3 0 + SHAPE STRIPE ( 2000 1350 ) VIA34_1_2_58_52
      NEW M1 0 + SHAPE STRIPE ( 2000 1350 ) via1_2_3942_18_1_109_36_36 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 38880 * )
      NEW M2 0 + SHAPE STRIPE ( 3000 1620 ) VIA23 ;
END SPECIALNETS
NETS 5 ;
    - _00000_ ( _80187_ Y ) ( _89306_ A ) + USE SIGNAL
      + ROUTED M2 ( 32427 4827 ) ( 33633 * )
      NEW M3 ( 33633 4827 ) ( * 7052 )
      NEW M2 ( 32625 4827 ) RECT ( -23 -9 0 9 )
      NEW M1 ( 32427 4827 ) VIA12
      NEW M2 ( 33633 4827 ) VIA23 ;
    - _00001_ ( _89306_ Y ) ( hold8686 A ) + USE SIGNAL
      + ROUTED M1 ( 33700 4700 ) ( 34600 * ) ;
    - fetch_ready_next ( spares.fetch_ready.cell12 Y ) ( fetch.fetch_ready_q D ) + USE SIGNAL
      + ROUTED M1 ( 1000 2000 ) VIA12 ( 3000 * ) VIA23 ( * 4000 ) ;
    - clk ( PIN clk ) ( fetch.fetch_ready_q CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 5000 9000 ) ( 9000 * )
      NEW M3 TAPER ( 5000 8000 ) ( * 9000 )
      NEW M3 ( 5000 9000 ) VIA34 ;
    - spares.bank\[2\].tie_lo ( spares.bank\[2\].tie L ) ( spares.bank\[2\].cell1 A ) ( spares.bank\[2\].cell1 B ) + USE SIGNAL
      + ROUTED M1 ( 7000 1200 ) ( 7600 * ) ;
END NETS
END DESIGN
