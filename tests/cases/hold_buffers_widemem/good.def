VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN archerfish_cpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 100000 ) ;
COMPONENTS 12 ;
    - tracker.u_unwrap.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - history.banks\[0\].memory.macro fakeram7_256x256 + FIXED ( 40000 0 ) N ;
    - tracker.entry$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 15000 ) N ;
    - history.word$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32000 2000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 10000 14000 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 10000 15000 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 10000 16000 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 10000 17000 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 30000 2000 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 30000 3000 ) N ;
    - gate AND2x2_ASAP7_75t_R + PLACED ( 31000 3000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
