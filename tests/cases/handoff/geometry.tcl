set die_box {0 0 100 80}
set notch_box {60 44 100 80}
