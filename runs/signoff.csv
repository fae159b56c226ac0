name,figure,value
tlee_part,bench_beats_per_kcycle,1000
tlee_part,bench_beats_per_kcycle_random,1000
tlee_part,bench_beats_per_kcycle_turns,1000
tlee_part,bench_beats_per_kcycle_windows,1000
tlee_part,bench_slot_interval,2
tlee_part,bench_steady_end_ns,87149
tlee_part,bench_steady_start_ns,80061
tlee_part,cell_area_um2,7383.9
tlee_part,core_area_um2,29499.9
tlee_part,die_area_um2,30257.1
tlee_part,excepted_endpoints,0
tlee_part,exceptions,2
tlee_part,hold_slack_ns,0.005528
tlee_part,period_ns,0.709
tlee_part,power_mw,77.8364
tlee_part,setup_slack_ns,0.012561
tlee_part,synth_cells,41575
tlee_part,timed_endpoints,30518
tlee_part,wire_length_um,357705
trelleborg_lee,beat_rate_vs_ideal,1
trelleborg_lee,bench_beats_per_kcycle,1000
trelleborg_lee,bench_beats_per_kcycle_random,1000
trelleborg_lee,bench_beats_per_kcycle_turns,1000
trelleborg_lee,bench_beats_per_kcycle_windows,1000
trelleborg_lee,bench_slot_interval,2
trelleborg_lee,bench_steady_end_ns,87149
trelleborg_lee,bench_steady_start_ns,80061
trelleborg_lee,cell_area_um2,21841.5
trelleborg_lee,core_area_um2,206485
trelleborg_lee,die_area_um2,208911
trelleborg_lee,excepted_endpoints,2476
trelleborg_lee,exceptions,18
trelleborg_lee,hold_slack_ns,0.005129
trelleborg_lee,max_delays_ns,0.709
trelleborg_lee,period_ns,0.709
trelleborg_lee,power_mw,497.044
trelleborg_lee,setup_slack_ns,0.002535
trelleborg_lee,synth_cells,107984
trelleborg_lee,timed_endpoints,117014
trelleborg_lee,wire_length_um,2.09734e+06
