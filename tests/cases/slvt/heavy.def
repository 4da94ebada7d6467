VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - a NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b NAND2xp33_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - c INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - d DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - e TAPCELL_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - f FILLER_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
