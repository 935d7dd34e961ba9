VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN static_drop_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
COMPONENTS 3 ;
    - u_lane0 glm_lane + FIXED ( 100000 1000000 ) N ;
    - g_stripe1.u_lane1 glm_lane + FIXED ( 1500000 100000 ) N ;
    - u_merge_buffer sg13g2_buf_1 + PLACED ( 50000 500000 ) N ;
END COMPONENTS
END DESIGN
