# The pins of reference.def with axi_clk moved 4.4 um west, as the first 1.6 GHz layout had it.
VERSION 5.8 ;
DESIGN archerfish_cpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 302778 257040 ) ;
PINS 3 ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 147324 42 ) N ;
    - est_valid + NET est_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 181536 177180 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 126012 ) N ;
END PINS
END DESIGN
