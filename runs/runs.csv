run,stage,lanes,scan_flops,clk_wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,placed_cells,hold_buffers,hold_macro,hold_scan,hold_data,hold_other,record
1,place,10,14523,-51.8,-34992,40.4,,,15586,,,,,,,runs/placement_slvt.rst
2,place,10,14923,-21.0,-327,39.4,,,16175,,,,,,,runs/placement_slvt.rst
3,cts,10,14923,-120.3,-58380,1.5,,,17792,,,,,,,runs/clock_tree.rst
4,place,10,15554,13.4,0,29.0,,,15811,,,,,,,runs/clock_tree.rst
4,cts,10,15554,-0.3,-0.3,11.3,,,16871,,,,,,,runs/clock_tree.rst
4,route,10,15554,7.4,0,18.5,0,0,16986,,,,,,,runs/routed_hold.rst
4,final,10,15554,16.2,0,-57.5,0,0,16986,,,,,,,runs/routed_hold.rst
5,final,10,15554,8.4,0,-48.3,0,0,17041,,,,,,,runs/routed_hold.rst
6,cts,10,15554,-80.1,-10161,4.4,,,17045,,,,,,,runs/routed_hold.rst
6,final,10,15554,27.3,0,-37.5,0,0,17171,,,,,,,runs/routed_hold.rst
7,final,10,15554,28.1,0,-52.1,0,0,,,,,,,,runs/routed_hold.rst
8,final,10,15554,2.3,0,19.4,0,0,17030,,,,,,,runs/routed_hold.rst
9,final,10,15554,6.9,0,8.9,0,0,,,,,,,,runs/scan_ends.rst
10,final,6,12948,1.8,0,10.6,0,0,14051,,,,,,,runs/scan_ends.rst
11,cts,6,12948,7.2,0,6.9,,,13556,,,,,,,runs/clock_balance.rst
11,route,6,12948,3.9,0,10.1,0,0,13749,,,,,,,runs/clock_balance.rst
11,final,6,12948,3.4,0,8.2,0,0,13749,,,,,,,runs/scan_end_rotation.rst
12,final,6,12948,12.4,0,10.3,,,13946,,,,,,,runs/clock_balance.rst
13,final,6,12948,6.4,0,7.9,0,0,13415,90514,6844,,,,,runs/ir_grid.rst
14,final,5,12307,8.2,0,6.4,0,0,12271,80939,5930,,,,,runs/five_lanes.rst
15,final,5,12307,16.4,0,8.3,0,,12399,82626,7200,,,,,runs/five_lanes.rst
16,final,5,12307,6.5,0,9.4,0,0,12260,82003,6471,,,,,runs/five_lanes.rst
17,final,5,12307,5.6,0,9.6,0,0,12431,82958,7625,,,,,runs/five_lanes.rst
18,final,5,12307,5.5,0,9.3,0,0,12299,82530,6817,3635,2276,835,71,runs/five_lanes.rst
19,final,5,12307,5.0,0,7.1,0,0,11823,76211,763,17,59,675,12,runs/hold_recovery.rst
20,final,5,12307,6.5,0,6.8,,,,76224,761,17,59,673,12,runs/hold_recovery.rst
21,final,5,12307,0.9,0,7.1,,,,77078,1167,16,87,1028,36,runs/hold_recovery.rst
22,final,5,12307,3.4,0,6.1,,,,76894,1116,16,72,997,31,runs/hold_recovery.rst
23,final,5,12307,5.9,0,7.2,,,,76565,720,24,45,638,13,runs/hold_recovery.rst
24,final,5,12307,4.9,0,6.4,,,,76640,740,23,54,649,14,runs/hold_recovery.rst
25,final,5,12307,-1.6,-1.6,4.4,,,,77321,1437,87,249,1061,40,runs/hold_recovery.rst
26,final,5,12307,-0.8,-1.4,5.1,,,,77386,1498,64,282,1124,28,runs/hold_recovery.rst
27,final,5,12307,0.4,0,4.8,,,,77333,1496,75,244,1160,17,runs/hold_recovery.rst
28,final,5,12307,-1.7,-1.7,4.3,,,,77364,1407,72,241,1079,15,runs/hold_recovery.rst
29,final,5,12307,4.3,0,-2.8,,,,76806,1426,111,236,1049,30,runs/hold_recovery.rst
30,final,5,12307,4.3,0,6.8,,,,76196,731,26,59,628,18,runs/hold_recovery.rst
31,final,5,12307,5.6,0,6.7,0,0,11780,76241,731,26,59,628,18,runs/hold_recovery.rst
32,final,5,12307,6.2,0,-35.5,,,,76993,1507,81,234,1176,16,runs/hold_recovery.rst
33,final,5,12307,6.9,0,11.1,,,,,,,,,,runs/spare_cells.rst
34,final,5,12307,4.9,0,5.9,,,11769,76429,750,18,42,675,15,runs/spare_cells.rst
35,final,5,12307,4.2,0,9.2,,,,77295,1419,118,255,1028,18,runs/spare_cells.rst
36,eco,5,12307,4.9,0,5.9,,,11769,76429,750,18,42,675,15,runs/eco1.rst
37,final,5,12307,1.8,0,8.0,,,12150,78740,1352,38,244,979,91,runs/grade_1600mhz.rst
38,final,5,12307,1.6,0,5.3,,,12034,78587,566,13,49,471,33,runs/grade_1600mhz.rst
39,final,5,12307,2.9,0,10.9,,,12093,79458,1418,13,260,1020,125,runs/grade_1600mhz.rst
40,place,5,12307,8.8,0,-7.3,197,,,,,,,,,runs/rect_derivative.rst
41,place,5,12307,7.5,0,-7.0,75,,,,,,,,,runs/rect_derivative.rst
42,final,5,12307,7.4,0,5.4,,0,,76745,840,151,132,439,118,runs/rect_derivative.rst
43,place,5,12386,7.8,0,,84,,,,,,,,,runs/widemem_derivative.rst
43,final,5,12386,8.5,0,5.3,,0,,79089,532,71,59,336,66,runs/widemem_derivative.rst
44,place,5,12386,12.3,0,,81,,,,,,,,,runs/widemem_derivative.rst
44,final,5,12386,5.1,0,6.5,,0,,,528,19,,,,runs/widemem_derivative.rst
45,final,5,12386,8.7,0,5.3,,0,12062,78586,461,71,58,322,10,runs/widemem_derivative.rst
46,final,5,12437,6.3,0,5.1,,0,12015,76782,697,59,51,568,19,runs/release_1.7.rst
47,final,5,12437,2.7,0,10.9,,0,12308,79720,1154,21,244,819,70,runs/release_1.7.rst
48,final,5,12437,4.3,0,5.0,,0,11955,77048,881,175,145,431,130,runs/release_1.7.rst
49,final,5,12516,3.5,0,5.3,,0,12095,78045,575,87,117,359,12,runs/release_1.7.rst
49,eco,5,12516,3.5,0,5.3,,0,12095,78045,575,87,117,359,12,runs/release_1.7.rst
