name,figure,value
ntrx,bench_cycles_per_capsule,3.759
ntrx,bench_cycles_per_r2t,4.256
ntrx,bench_h2c_to_r2t_cycles,7
ntrx,bench_rx_beats_per_cycle,1
ntrx,bench_virus_end_ns,21060.5
ntrx,bench_virus_start_ns,418.5
ntrx,cell_area_um2,14738.1
ntrx,core_area_um2,48794.6
ntrx,die_area_um2,50761.1
ntrx,excepted_endpoints,0
ntrx,exceptions,4
ntrx,hold_slack_ns,0.006232
ntrx,period_ns,1
ntrx,power_mw,71.2881
ntrx,setup_slack_ns,0.031712
ntrx,synth_cells,79693
ntrx,timed_endpoints,123343
ntrx,wire_length_um,878945
ntrx-eco,bench_cycles_per_capsule,3.034
ntrx-eco,bench_cycles_per_r2t,1.945
ntrx-eco,bench_h2c_to_r2t_cycles,6
ntrx-eco,bench_rx_beats_per_cycle,1
ntrx-eco,bench_virus_end_ns,21071.5
ntrx-eco,bench_virus_start_ns,428.5
ntrx-eco,cell_area_um2,14237.2
ntrx-eco,core_area_um2,48794.6
ntrx-eco,die_area_um2,50761.1
ntrx-eco,excepted_endpoints,0
ntrx-eco,exceptions,4
ntrx-eco,hold_slack_ns,0.00646
ntrx-eco,period_ns,1
ntrx-eco,power_mw,70.7606
ntrx-eco,setup_slack_ns,0.027397
ntrx-eco,synth_cells,77181
ntrx-eco,timed_endpoints,120636
ntrx-eco,wire_length_um,834060
