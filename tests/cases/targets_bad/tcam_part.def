# A clean partition without memories, so that only the top's faults fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcam_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120096 60480 ) ;
COMPONENTS 3 ;
    - mask_a_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 60048 30240 ) N ;
    - hold0_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 60048 30510 ) FS ;
    - key_buf BUFx2_ASAP7_75t_L + PLACED ( 61128 30240 ) N ;
END COMPONENTS
END DESIGN
