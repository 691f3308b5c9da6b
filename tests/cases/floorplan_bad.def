VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcam_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120096 60480 ) ;
COMPONENTS 3 ;
    - u_ram_s0_a.u_sram fakeram7_64x256 + FIXED ( 2160 2160 ) FN ;
    - u_ram_s1_a.u_sram fakeram7_64x256 + FIXED ( 40000 2160 ) FS ;
    - key_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 90000 30000 ) N ;
END COMPONENTS
PINS 2 ;
    - pipe_clk + NET pipe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 117900 192 ) N ;
    - key_data[0] + NET key_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -192 ) ( 12 192 )
        + FIXED ( 60000 60288 ) S ;
END PINS
NETS 2 ;
    - pipe_clk ( PIN pipe_clk ) ( key_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - key_data[0] ( PIN key_data[0] ) ( key_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
