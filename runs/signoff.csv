name,figure,value
rxfp,bench_members,64
rxfp,bench_payload_bytes_per_kcycle,11556
rxfp,cell_area_um2,3.99485e+06
rxfp,core_area_um2,1.02983e+07
rxfp,die_area_um2,1.05516e+07
rxfp,excepted_endpoints,93478
rxfp,exceptions,24
rxfp,hold_slack_ns,0.02663
rxfp,max_delays_ns,9.645
rxfp,payload_bytes_per_kcycle_per_member,180.562
rxfp,period_ns,9.645
rxfp,power_mw,192.341
rxfp,setup_slack_ns,-0.448586
rxfp,synth_cells,119560
rxfp,timed_endpoints,253354
rxfp,wire_length_um,2.35493e+07
