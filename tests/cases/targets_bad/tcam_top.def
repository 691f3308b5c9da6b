# The top is widened to 1.5 times its height, beyond the aspect range of 1.0
# to 1.25, and two of its five cells are SLVT, over the 32% limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcam_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 991440 660960 ) ;
COMPONENTS 9 ;
    - u_part0 tcam_part + FIXED ( 10800 10800 ) N ;
    - u_part1 tcam_part + FIXED ( 10800 340200 ) MX ;
    - u_part2 tcam_part + FIXED ( 860544 10800 ) MY ;
    - u_part3 tcam_part + FIXED ( 860544 340200 ) R180 ;
    - key_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 495720 330480 ) N ;
    - res_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 495720 330750 ) FS ;
    - key_buf BUFx2_ASAP7_75t_R + PLACED ( 496800 330480 ) N ;
    - res_buf1 BUFx4_ASAP7_75t_SL + PLACED ( 497880 330480 ) N ;
    - res_buf2 BUFx4_ASAP7_75t_SL + PLACED ( 497880 330750 ) FS ;
END COMPONENTS
END DESIGN
