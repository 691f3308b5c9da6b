VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ram fakeram7_64x256 + FIXED ( 10054 20000 ) MY ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) FS ;
    - u_cell BUFx4_ASAP7_75t_R + PLACED ( 5108 2160 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 43250 20000 ) ( 43450 66800 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 3000 0 ) ( 3000 80000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 5700 0 ) ( 5700 80000 ) ;
END SPECIALNETS
END DESIGN
