# A rectangular slot in the form of the floorplan script's geometry.
set slot rect
set die_box {0 0 100 80}
set core_box {2.16 2.16 97.84 77.84}
set notch_box {}
set corner {}
