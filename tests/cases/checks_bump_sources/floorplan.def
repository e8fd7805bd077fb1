VERSION 5.8 ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 24000 1000 ) ( 24000 59000 )
    NEW M9 1600 + SHAPE STRIPE ( 74000 1000 ) ( 74000 59000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 49000 1000 ) ( 49000 59000 )
    NEW M9 1600 + SHAPE STRIPE ( 99000 1000 ) ( 99000 59000 ) ;
END SPECIALNETS
END DESIGN
