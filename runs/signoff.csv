name,figure,value
rxfp,bench_members,64
rxfp,bench_payload_bytes_per_kcycle,11556
rxfp,cell_area_um2,3.90317e+06
rxfp,core_area_um2,1.02983e+07
rxfp,die_area_um2,1.05516e+07
rxfp,excepted_endpoints,34690
rxfp,exceptions,23
rxfp,hold_slack_ns,-6.02604
rxfp,max_delays_ns,9.645
rxfp,payload_bytes_per_kcycle_per_member,180.562
rxfp,period_ns,9.645
rxfp,power_mw,201.852
rxfp,setup_slack_ns,-21.8837
rxfp,synth_cells,119619
rxfp,timed_endpoints,250159
rxfp,wire_length_um,2.65836e+07
