run,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
rseq_plane_place_1,detailed placement,293.5,0.0,5.8,,,2739.6
rseq_plane_place_2,detailed placement,292.0,0.0,4.7,,,2891.0
