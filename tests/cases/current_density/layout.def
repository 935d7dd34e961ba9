VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 2 ;
    - via5_6_4000_2000_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 530 420  + ROWCOL 1 4  ;
    - via4_5_4000_440_1_10_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 1 ;
    - buffer sg13g2_buf_1 + PLACED ( 10000 46220 ) FS ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 2000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 40000 0 ) ( 40000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 40000 50000 ) via5_6_4000_2000_1_4_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 20000 50000 ) via4_5_4000_440_1_10_410_410
      + RECT Metal5 ( 70000 51000 ) ( 72000 60000 ) ;
END SPECIALNETS
END DESIGN
