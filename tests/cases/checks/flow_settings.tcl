tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2
set_routing_layers -signal M2-M7 -clock M4-M7
filler_placement {FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
