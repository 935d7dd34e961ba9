VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN constant_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 30000 ) ;
COMPONENTS 2 ;
    - high_tie sg13g2_tiehi + PLACED ( 10080 11340 ) N ;
    - far_flop sg13g2_dfrbp_1 + PLACED ( 110400 11340 ) N ;
END COMPONENTS
NETS 1 ;
    - tie_high ( high_tie L_HI ) ( far_flop RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 11040 12600 ) ( 111360 * )
      NEW Metal1 ( 11040 12600 ) Via1_XY
      NEW Metal1 ( 111360 12600 ) Via1_XY ;
END NETS
END DESIGN
