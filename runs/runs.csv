run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
slice_trial_columns,lrc_slice,placed and globally routed (stand-in netlist),+2.312,0.000,-0.283,2,not routed,204015
slice_trial_rows,lrc_slice,placed and globally routed (stand-in netlist),+1.255,0.000,-0.280,6201,not routed,208638
slice_place_1,lrc_slice,placed and globally routed,not read,0.000,not read,1609,not routed,221727
slice_place_2,lrc_slice,placed and globally routed,+0.931,0.000,-0.188,851,not routed,223960
slice_place_3,lrc_slice,placed and globally routed (placement without timing),-1.492,-80.593,-0.214,1459,not routed,222386
slice_place_4,lrc_slice,placed with setup repair and globally routed,+0.936,0.000,-0.188,901,not routed,223988
top_standin_1,lrc_top,placed with setup repair and globally routed (control stand-in; 3266 x 1610),+0.706,0.000,-0.284,54522,not routed,764536
top_standin_2,lrc_top,placed with setup repair and globally routed (control stand-in; 3600 x 1867),+1.005,0.000,-0.262,7206,not routed,745800
slice_place_5,lrc_slice,placed with setup repair and globally routed (serpentine chains),+1.269,0.000,-0.151,771,not routed,223746
top_place_1,lrc_top,placed with setup repair and globally routed (no fence),+0.712,0.000,-0.218,6855,not routed,437020
top_place_fence_trial,lrc_top,placed with setup repair and globally routed (all of u_control fenced north),-1.785,-131.905,+0.090,450670,not routed,489512
top_place_2,lrc_top,placed with setup repair and globally routed (scoreboard fence),+0.496,0.000,+0.097,7642,not routed,445647
