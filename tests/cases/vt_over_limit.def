VERSION 5.8 ;
DESIGN vt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u2 NAND2xp5_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u3 TAPCELL_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
