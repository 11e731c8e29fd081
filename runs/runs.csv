run,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
rseq_plane_place_1,detailed placement,293.5,0.0,5.8,,,2739.6
rseq_plane_place_2,detailed placement,292.0,0.0,4.7,,,2891.0
rseq_top_place_1,detailed placement,-105.8,-8237.9,20.2,,,10197.4
rseq_top_place_2,detailed placement,-169.8,-5641.5,18.9,,,10431.8
rseq_top_place_3,detailed placement,-173.3,-10393.7,14.0,,,10379.1
rseq_plane_route_1,detailed route,329.1,0.0,-103.6,0,0,3166.0
rseq_plane_route_2,detailed route,196.5,0.0,8.5,0,0,3224.8
rseq_plane_route_3,detailed route,180.6,0.0,7.2,0,0,3231.5
rseq_plane_place_3,detailed placement,349.7,0.0,11.3,,,2883.1
rseq_top_place_4,detailed placement,89.7,0.0,24.7,,,8481.7
checks_rseq_plane_1,own checks on the routed partition,155.3,0.0,7.8,,,
checks_rseq_top_place_1,own checks on the placed top,76.4,0.0,-12.9,,,
rseq_top_route_1,detailed route,69.0,0.0,10.0,0,16,9574.1
rseq_top_route_2,detailed route,55.1,0.0,0.1,0,0,9425.4
rseq_top_route_3,detailed route,95.3,0.0,9.3,0,0,9694.8
rseq_top_route_4,detailed route,90.7,0.0,2.3,0,0,9854.7
rseq_plane_route_4,detailed route,135.3,0.0,5.6,0,0,3262.7
rseq_top_route_5,detailed route,102.9,0.0,0.9,0,0,9614.8
rseq_top_route_7,detailed route,70.7,0.0,0.3,0,0,9536.2
rseq_top_route_8,detailed route,52.0,0.0,,0,0,9583.5
rseq_top_route_9,detailed route,78.9,0.0,,0,0,9537.3
rseq_top_route_10,detailed route,89.2,0.0,7.2,0,0,9533.1
rseq_top_route_16,detailed route,77.1,0.0,32.4,0,0,9324.5
rseq_plane_route_5,detailed route,286.8,0.0,24.1,0,0,2984.9
skew_eco_1,ECO,77.1,0.0,13.3,0,0,9353.1
eco1_1,ECO 1 patch and ECO stage,10.4,0.0,13.3,0,0,9527.2
hold_spares_1,ECO (top; partition 258.1 / 9.6 / 3014.7),52.3,0.0,5.3,0,0,8826.7
signoff_release_5,sign-off (release run; partition 265.7 / 0.4 / 3023.4),49.0,0.0,4.1,0,0,8857.0
signoff_release_6,sign-off (release run again at cd4173d; partition 265.7 / 0.4 / 3023.4),49.0,0.0,4.1,0,0,8857.0
signoff_release_7,sign-off (release run; rseq_top-eco2; partition 265.7 / 0.4 / 3023.4),49.0,0.0,3.8,0,0,8857.0
release15_layout_1,ECO stage (top; release 1.5),26.8,0.0,10.1,0,0,12755.7
signoff_record_7,sign-off (record run; rseq_top; partition 265.7 / 0.4 / 3023.4),30.6,0.0,4.8,0,0,12774.0
signoff_release_8,sign-off (release run at bc20171; partition 265.7 / 0.4 / 3023.4),30.6,0.0,4.8,0,0,12774.0
release16_layout_1,ECO stage (top; release 1.6 candidate at 78c6882),34.8,0.0,10.2,0,0,12639.9
release16_layout_2,ECO stage (top; release 1.6 at 895583e),56.6,0.0,10.2,0,0,12314.0
signoff_record_8,sign-off (record run of release16_layout_2; top failed; partition 265.7 / 0.4 / 3023.4),60.7,0.0,5.1,0,0,12332.0
release16_layout_3,ECO stage (top; release 1.6 at 04c7911),33.9,0.0,10.1,0,0,12368.7
release16_layout_4,detailed route (top; release 1.6 at 558fac9; timing of the clock stage; router stopped with 262 violations after 21 passes),-34.1,-59.8,-2.2,4,262,
signoff_record_9,sign-off (record run of release16_layout_3 at 04c7911; partition passed 265.7 / 0.4 / 3023.4; top stopped unfinished in its timing audit after 23 checks passed),,,,,,
release16_layout_5,final (top; 558fac9 RTL with the seed table at the foot of the west stack; 0 router violations; own checks pass),41.3,0.0,10.1,0,0,12507.8
release16_layout_6,final (top; drain change adb7e21 on 3c9d28b with the output gates kept beside their enables; 0 router violations; own checks pass),23.4,0.0,10.2,0,0,13199.7
release16_layout_7,ECO stopped (top; drain and numbering changes 6264b19; global route -29.4 ps; floor lowered by hand; route clean at -18.3 ps; ECO hold round overflowed),-18.3,-69.0,0.1,,0,12382.5
signoff_record_10,sign-off (record run of release16_layout_5; partition passed; top passed 20 checks and was still in its timing audit when recorded; not finished),,,,,,
release16_layout_8,final (top; arbiter offsets per queue on 7f36def's RTL; GR +7.5 ps; 0 router violations; one ECO round of 52 hold buffers; own checks pass),24.6,0.0,10.2,0,0,12887.2
signoff_record_11,sign-off (record run of release16_layout_8; SIGNOFF PASS partition 27 and top 29 checks; make signoff exit 0),33.6,,7.5,,,12905.1
release16_layout_9,final (top; ordering_5 mends on c7c5768; GR +0.0 ps; 0 router violations; two ECO rounds, 143 cells added; sign-off size check 64456 of 64500),9.2,0.0,10.1,0,0,12827.9
release16_layout_10a,global route (top; settled-plane skip of 45237b4 from four synthesis draws; stopped at GR -25.4 ps under the -10 ps floor),-25.4,-104.0,,0,,
release16_layout_10,final (top; settled-plane skip of 45237b4; GR -8.7 ps; 0 router violations; two ECO rounds, 160 cells added; sign-off size check 64114 of 64500),5.0,0.0,10.2,0,0,13260.4
signoff_record_12,sign-off (record run of release16_layout_10 at 09069d0; partition SIGNOFF PASS 27 checks; top passed 20 checks, timing audit still running when recorded),,,,,,
release16_layout_11,final (top; leading-plane rule of 70657ff; GR +4.4 ps; no overflow; 0 router violations; one ECO round, 92 cells added),19.9,0.0,10.2,0,0,13252.8
signoff_record_13,sign-off (record run of release16_layout_11 at 6d970d6; SIGNOFF PASS partition 27 and top 29 checks; own checks passed; make signoff exit 0),16.9,,5.5,,,13270.2
