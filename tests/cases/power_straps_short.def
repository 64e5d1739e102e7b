VERSION 5.8 ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 77220 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 9180 1071 ) ( 9180 76149 )
    NEW M7 544 + SHAPE STRIPE ( 19980 1071 ) ( 19980 40000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 14580 1071 ) ( 14580 76149 ) ;
END SPECIALNETS
END DESIGN
