name,figure,value
gansu_fec,bench_frame_cycles,133530
gansu_fec,bench_lanes,1
gansu_fec,bench_row_cycles,512
gansu_fec,cell_area_um2,622663
gansu_fec,core_area_um2,2.86585e+06
gansu_fec,die_area_um2,3.8312e+06
gansu_fec,excepted_endpoints,12191
gansu_fec,exceptions,16
gansu_fec,frame_1024_ms_at_two_lanes,0
gansu_fec,hold_slack_ns,0.107114
gansu_fec,max_delays_ns,77.5
gansu_fec,period_ns,12.5
gansu_fec,power_mw,102.188
gansu_fec,row_cycles_times_lanes,512
gansu_fec,setup_slack_ns,1.76922
gansu_fec,synth_cells,43737
gansu_fec,timed_endpoints,65034
gansu_fec,wire_length_um,2.76826e+06
gansu_fec_eco1,bench_frame_cycles,133536
gansu_fec_eco1,bench_lanes,1
gansu_fec_eco1,bench_row_cycles,512
gansu_fec_eco1,cell_area_um2,622703
gansu_fec_eco1,core_area_um2,2.86585e+06
gansu_fec_eco1,die_area_um2,3.8312e+06
gansu_fec_eco1,excepted_endpoints,12196
gansu_fec_eco1,exceptions,16
gansu_fec_eco1,frame_1024_ms_at_two_lanes,0
gansu_fec_eco1,hold_slack_ns,0.107114
gansu_fec_eco1,max_delays_ns,77.5
gansu_fec_eco1,period_ns,12.5
gansu_fec_eco1,power_mw,102.189
gansu_fec_eco1,row_cycles_times_lanes,512
gansu_fec_eco1,setup_slack_ns,1.76922
gansu_fec_eco1,synth_cells,43904
gansu_fec_eco1,timed_endpoints,65041
gansu_fec_eco1,wire_length_um,2.76852e+06
gansu_fec_eco2,bench_frame_cycles,133536
gansu_fec_eco2,bench_lanes,1
gansu_fec_eco2,bench_row_cycles,512
gansu_fec_eco2,cell_area_um2,622884
gansu_fec_eco2,core_area_um2,2.86585e+06
gansu_fec_eco2,die_area_um2,3.8312e+06
gansu_fec_eco2,excepted_endpoints,12210
gansu_fec_eco2,exceptions,16
gansu_fec_eco2,frame_1024_ms_at_two_lanes,0
gansu_fec_eco2,hold_slack_ns,0.107114
gansu_fec_eco2,max_delays_ns,77.5
gansu_fec_eco2,period_ns,12.5
gansu_fec_eco2,power_mw,102.193
gansu_fec_eco2,row_cycles_times_lanes,512
gansu_fec_eco2,setup_slack_ns,1.76917
gansu_fec_eco2,synth_cells,44049
gansu_fec_eco2,timed_endpoints,65054
gansu_fec_eco2,wire_length_um,2.77079e+06
gansu_fec_lanes2,bench_frame_cycles,68250
gansu_fec_lanes2,bench_lanes,2
gansu_fec_lanes2,bench_row_cycles,256
gansu_fec_lanes2,cell_area_um2,892366
gansu_fec_lanes2,core_area_um2,4.34671e+06
gansu_fec_lanes2,die_area_um2,4.39691e+06
gansu_fec_lanes2,excepted_endpoints,13119
gansu_fec_lanes2,exceptions,16
gansu_fec_lanes2,frame_1024_ms_at_two_lanes,3.31073
gansu_fec_lanes2,hold_slack_ns,0.096875
gansu_fec_lanes2,max_delays_ns,77.5
gansu_fec_lanes2,period_ns,12.5
gansu_fec_lanes2,power_mw,120.439
gansu_fec_lanes2,row_cycles_times_lanes,512
gansu_fec_lanes2,setup_slack_ns,1.32212
gansu_fec_lanes2,synth_cells,63654
gansu_fec_lanes2,timed_endpoints,92126
gansu_fec_lanes2,wire_length_um,3.6007e+06
gansu_fec_lanes2_eco1,bench_frame_cycles,68256
gansu_fec_lanes2_eco1,bench_lanes,2
gansu_fec_lanes2_eco1,bench_row_cycles,256
gansu_fec_lanes2_eco1,cell_area_um2,892407
gansu_fec_lanes2_eco1,core_area_um2,4.34671e+06
gansu_fec_lanes2_eco1,die_area_um2,4.39691e+06
gansu_fec_lanes2_eco1,excepted_endpoints,13124
gansu_fec_lanes2_eco1,exceptions,16
gansu_fec_lanes2_eco1,frame_1024_ms_at_two_lanes,3.3108
gansu_fec_lanes2_eco1,hold_slack_ns,0.096875
gansu_fec_lanes2_eco1,max_delays_ns,77.5
gansu_fec_lanes2_eco1,period_ns,12.5
gansu_fec_lanes2_eco1,power_mw,120.439
gansu_fec_lanes2_eco1,row_cycles_times_lanes,512
gansu_fec_lanes2_eco1,setup_slack_ns,1.32212
gansu_fec_lanes2_eco1,synth_cells,63511
gansu_fec_lanes2_eco1,timed_endpoints,92133
gansu_fec_lanes2_eco1,wire_length_um,3.60122e+06
gansu_fec_lanes2_lp,bench_frame_cycles,68256
gansu_fec_lanes2_lp,bench_lanes,2
gansu_fec_lanes2_lp,bench_row_cycles,256
gansu_fec_lanes2_lp,cell_area_um2,876912
gansu_fec_lanes2_lp,core_area_um2,4.34671e+06
gansu_fec_lanes2_lp,die_area_um2,4.39691e+06
gansu_fec_lanes2_lp,excepted_endpoints,12678
gansu_fec_lanes2_lp,exceptions,16
gansu_fec_lanes2_lp,frame_1024_ms_at_two_lanes,3.3108
gansu_fec_lanes2_lp,hold_slack_ns,0.095795
gansu_fec_lanes2_lp,max_delays_ns,77.5
gansu_fec_lanes2_lp,period_ns,12.5
gansu_fec_lanes2_lp,power_mw,109.612
gansu_fec_lanes2_lp,row_cycles_times_lanes,512
gansu_fec_lanes2_lp,setup_slack_ns,1.05166
gansu_fec_lanes2_lp,synth_cells,62568
gansu_fec_lanes2_lp,timed_endpoints,93353
gansu_fec_lanes2_lp,wire_length_um,3.56456e+06
gansu_fec_lanes2_lp2,bench_frame_cycles,68256
gansu_fec_lanes2_lp2,bench_lanes,2
gansu_fec_lanes2_lp2,bench_row_cycles,256
gansu_fec_lanes2_lp2,cell_area_um2,900560
gansu_fec_lanes2_lp2,core_area_um2,4.34671e+06
gansu_fec_lanes2_lp2,die_area_um2,4.39691e+06
gansu_fec_lanes2_lp2,excepted_endpoints,11902
gansu_fec_lanes2_lp2,exceptions,16
gansu_fec_lanes2_lp2,frame_1024_ms_at_two_lanes,3.3108
gansu_fec_lanes2_lp2,hold_slack_ns,0.10087
gansu_fec_lanes2_lp2,max_delays_ns,77.5
gansu_fec_lanes2_lp2,period_ns,12.5
gansu_fec_lanes2_lp2,power_mw,81.2644
gansu_fec_lanes2_lp2,row_cycles_times_lanes,512
gansu_fec_lanes2_lp2,setup_slack_ns,1.36225
gansu_fec_lanes2_lp2,synth_cells,63908
gansu_fec_lanes2_lp2,timed_endpoints,95243
gansu_fec_lanes2_lp2,wire_length_um,3.79212e+06
gansu_fec_lanes2_lp2_eco2,bench_frame_cycles,68256
gansu_fec_lanes2_lp2_eco2,bench_lanes,2
gansu_fec_lanes2_lp2_eco2,bench_row_cycles,256
gansu_fec_lanes2_lp2_eco2,cell_area_um2,886849
gansu_fec_lanes2_lp2_eco2,core_area_um2,4.34671e+06
gansu_fec_lanes2_lp2_eco2,die_area_um2,4.39691e+06
gansu_fec_lanes2_lp2_eco2,excepted_endpoints,12644
gansu_fec_lanes2_lp2_eco2,exceptions,16
gansu_fec_lanes2_lp2_eco2,frame_1024_ms_at_two_lanes,3.3108
gansu_fec_lanes2_lp2_eco2,hold_slack_ns,0.100346
gansu_fec_lanes2_lp2_eco2,max_delays_ns,77.5
gansu_fec_lanes2_lp2_eco2,period_ns,12.5
gansu_fec_lanes2_lp2_eco2,power_mw,80.8301
gansu_fec_lanes2_lp2_eco2,row_cycles_times_lanes,512
gansu_fec_lanes2_lp2_eco2,setup_slack_ns,0.954025
gansu_fec_lanes2_lp2_eco2,synth_cells,62889
gansu_fec_lanes2_lp2_eco2,timed_endpoints,93047
gansu_fec_lanes2_lp2_eco2,wire_length_um,3.64038e+06
gansu_fec_lp2,bench_frame_cycles,133536
gansu_fec_lp2,bench_lanes,1
gansu_fec_lp2,bench_row_cycles,512
gansu_fec_lp2,cell_area_um2,634531
gansu_fec_lp2,core_area_um2,2.86585e+06
gansu_fec_lp2,die_area_um2,3.8312e+06
gansu_fec_lp2,excepted_endpoints,11000
gansu_fec_lp2,exceptions,16
gansu_fec_lp2,frame_1024_ms_at_two_lanes,0
gansu_fec_lp2,hold_slack_ns,0.108229
gansu_fec_lp2,max_delays_ns,77.5
gansu_fec_lp2,period_ns,12.5
gansu_fec_lp2,power_mw,64.8045
gansu_fec_lp2,row_cycles_times_lanes,512
gansu_fec_lp2,setup_slack_ns,1.76216
gansu_fec_lp2,synth_cells,43758
gansu_fec_lp2,timed_endpoints,68094
gansu_fec_lp2,wire_length_um,2.92274e+06
