VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - leaf_buffer BUFx6f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 540 270 ) N ;
    - flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
END COMPONENTS
NETS 1 ;
    - leaf ( leaf_buffer Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED M4 ( 600 300 ) ( 2300 * ) ;
END NETS
END DESIGN
