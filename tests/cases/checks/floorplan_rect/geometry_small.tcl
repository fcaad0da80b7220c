# Written by tests/cases/checks/make_rect_cases.py in the form of the floorplan script's geometry.
set slot rect
set die_box {0 0 11.88 11.88}
set core_box {2.16 2.16 9.72 9.72}
set notch_box {}
set corner {}
set bank_blocks {{2.16 6.0 5.4 9.72}}
set logic_box {5.4 2.16 9.72 9.72}
set strip_box {2.16 2.16 9.72 6.0}
set south_blocked {}
