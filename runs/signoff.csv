name,figure,value
gansu_fec,bench_frame_cycles,133530
gansu_fec,bench_lanes,1
gansu_fec,bench_row_cycles,512
gansu_fec,cell_area_um2,621574
gansu_fec,core_area_um2,2.86585e+06
gansu_fec,die_area_um2,3.8312e+06
gansu_fec,excepted_endpoints,12183
gansu_fec,exceptions,16
gansu_fec,frame_1024_ms_at_two_lanes,0
gansu_fec,hold_slack_ns,0.11079
gansu_fec,max_delays_ns,77.5
gansu_fec,period_ns,12.5
gansu_fec,power_mw,101.819
gansu_fec,row_cycles_times_lanes,512
gansu_fec,setup_slack_ns,2.10932
gansu_fec,synth_cells,43737
gansu_fec,timed_endpoints,65054
gansu_fec,wire_length_um,2.77103e+06
