run,stage,lanes,scan_flops,clk_wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
1,place,10,14523,-51.8,-34992,40.4,,,15586,runs/placement_slvt.rst
2,place,10,14923,-21.0,-327,39.4,,,16175,runs/placement_slvt.rst
3,cts,10,14923,-120.3,-58380,1.5,,,17792,runs/clock_tree.rst
4,place,10,15554,13.4,0,29.0,,,15811,runs/clock_tree.rst
4,cts,10,15554,-0.3,-0.3,11.3,,,16871,runs/clock_tree.rst
