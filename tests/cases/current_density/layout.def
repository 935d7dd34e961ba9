VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_4000_2000_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 530 420  + ROWCOL 1 4  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 40000 0 ) ( 40000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 40000 50000 ) via5_6_4000_2000_1_4_840_840 ;
END SPECIALNETS
END DESIGN
