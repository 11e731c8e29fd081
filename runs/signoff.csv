name,figure,value
rseq_plane,bench_egress_cells_per_cycle,0.848
rseq_plane,cell_area_um2,3023.44
rseq_plane,core_area_um2,4995.31
rseq_plane,die_area_um2,5311.52
rseq_plane,excepted_endpoints,1280
rseq_plane,exceptions,18
rseq_plane,hold_slack_ns,0.000352
rseq_plane,max_delays_ns,2.1
rseq_plane,period_ns,1.054
rseq_plane,power_mw,9.44989
rseq_plane,setup_slack_ns,0.265703
rseq_plane,synth_cells,13752
rseq_plane,timed_endpoints,20278
rseq_plane,wire_length_um,76741.8
rseq_top,bench_egress_cells_per_cycle,0.848
rseq_top,cell_area_um2,13270.2
rseq_top,core_area_um2,96475.7
rseq_top,die_area_um2,96713.3
rseq_top,excepted_endpoints,88
rseq_top,exceptions,9
rseq_top,hold_slack_ns,0.005457
rseq_top,max_delays_ns,1
rseq_top,period_ns,1.054
rseq_top,power_mw,163.381
rseq_top,setup_slack_ns,0.016891
rseq_top,synth_cells,64647
rseq_top,timed_endpoints,76874
rseq_top,wire_length_um,1.67229e+06
