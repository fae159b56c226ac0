name,figure,value
tlee_part,cell_area_um2,7353.29
tlee_part,core_area_um2,29438.8
tlee_part,die_area_um2,30195.2
tlee_part,excepted_endpoints,0
tlee_part,exceptions,2
tlee_part,hold_slack_ns,0.009605
tlee_part,period_ns,0.709
tlee_part,setup_slack_ns,0.023025
tlee_part,synth_cells,41353
tlee_part,timed_endpoints,30518
tlee_part,wire_length_um,352178
trelleborg_lee,cell_area_um2,21629.5
trelleborg_lee,core_area_um2,205636
trelleborg_lee,die_area_um2,208055
trelleborg_lee,excepted_endpoints,2476
trelleborg_lee,exceptions,18
trelleborg_lee,hold_slack_ns,0.010395
trelleborg_lee,max_delays_ns,0.709
trelleborg_lee,period_ns,0.709
trelleborg_lee,setup_slack_ns,-0.01196
trelleborg_lee,synth_cells,108292
trelleborg_lee,timed_endpoints,113622
trelleborg_lee,wire_length_um,2.07418e+06
