VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN archerfish_cpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 10 ;
    - tracker.memories\[0\].memory.macro fakeram7_128x64 + FIXED ( 0 0 ) N ;
    - lanes\[0\].stage$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 15000 ) N ;
    - profile.word$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32000 2000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5000 14000 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 5000 15000 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 30000 2000 ) N ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 31000 2000 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 30000 3000 ) N ;
    - gate AND2x2_ASAP7_75t_R + PLACED ( 31000 3000 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 30000 4000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
