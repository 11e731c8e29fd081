name,figure,value
rseq_plane,bench_egress_cells_per_cycle,0.848
rseq_plane,cell_area_um2,3239.19
rseq_plane,core_area_um2,4995.31
rseq_plane,die_area_um2,5311.52
rseq_plane,excepted_endpoints,1280
rseq_plane,exceptions,18
rseq_plane,hold_slack_ns,0.00719
rseq_plane,max_delays_ns,2.1
rseq_plane,period_ns,1.054
rseq_plane,power_mw,9.73826
rseq_plane,setup_slack_ns,0.180613
rseq_plane,synth_cells,13758
rseq_plane,timed_endpoints,20278
rseq_plane,wire_length_um,84475.7
