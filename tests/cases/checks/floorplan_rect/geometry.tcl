# Written by tests/cases/checks/make_rect_cases.py in the form of the floorplan script's geometry.
set slot rect
set arrangement split
set die_box {0 0 286.416 206.82}
set core_box {2.16 2.16 284.256 204.66}
set notch_box {}
set corner {}
set bank_blocks {{2.16 36.39 101.79 204.66} {184.626 36.39 284.256 204.66}}
set logic_box {101.79 2.16 184.626 204.66}
set strip_box {2.16 2.16 284.256 36.39}
set south_blocked {{56.264 97.994} {147.092 188.342}}
