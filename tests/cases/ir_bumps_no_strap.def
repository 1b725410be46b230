VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 0 + SHAPE STRIPE ( 25000 25000 ) via6_7_544_288_4_7_78_78
      NEW M8 1600 + SHAPE STRIPE ( 0 25000 ) ( 100000 25000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 75000 ) ( 100000 75000 )
      NEW M9 1600 + SHAPE STRIPE ( 25000 24200 ) ( 25000 75800 )
      NEW M9 1600 + SHAPE STRIPE ( 75000 24200 ) ( * 75800 )
      NEW M9 0 + SHAPE STRIPE ( 75000 75000 ) via8_9_1600_1600
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
    ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
