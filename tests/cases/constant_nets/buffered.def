VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN constant_buffered ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 4 ;
    - low_tie sg13g2_tielo + PLACED ( 10080 11340 ) N ;
    - constant_buffer sg13g2_buf_1 + PLACED ( 14400 11340 ) N ;
    - first_flop sg13g2_dfrbp_1 + PLACED ( 20160 11340 ) N ;
    - second_flop sg13g2_dfrbp_1 + PLACED ( 20160 15120 ) FS ;
END COMPONENTS
NETS 2 ;
    - tie_low ( low_tie L_LO ) ( constant_buffer A ) + USE SIGNAL
      + ROUTED Metal1 ( 11040 13020 ) ( 14880 * )
      NEW Metal1 ( 14880 13020 ) ( * 13440 ) ;
    - buffered_low ( constant_buffer X ) ( first_flop D )
      ( second_flop D ) + USE SIGNAL
      + ROUTED Metal2 ( 15840 12600 ) ( * 16800 )
      NEW Metal2 ( 15840 12600 ) ( 21600 * )
      NEW Metal2 ( 15840 16800 ) ( 21600 * )
      NEW Metal1 ( 15840 12600 ) Via1_XY ;
END NETS
END DESIGN
