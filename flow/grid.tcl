# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the cells, M5 and M6 straps spread the current, and M7 straps carry it down from
# the power-only M8 and M9 straps. M8 and M9 carry no signals, so their straps are as wide as the kit
# allows (2 um) and twice as dense as M7's: at 1.6 um every 12.5 um the SRAM current of the west leg
# dropped 3.6% on VDD.
# The M5 pairs stand 2.7 um apart. Rows end at each bank's halo and at the notch wherever the strap pitch
# leaves them, and past the last pair a row is fed only along its M1 and M2 rails. At 5.4 um such a row end
# held 4.5 um of rail beyond the last pair, and a clock buffer there dropped 3.0% on VSS (run 16); at
# 2.7 um no rail end lies more than 2.7 um from a pair.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the kit's spacing rules above M6, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 12 -max_columns 12

# MACRO GRIDS
# The SRAM supply pins run on M4 across each macro. The core's M5 straps pass over them, and these grids
# add the vias where they cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
