name,figure,value
boxfish_mte,bench_cmd_latency_cycles,9
boxfish_mte,bench_egress_permille,999
boxfish_mte,bench_ingress_permille,1000
boxfish_mte,cell_area_um2,14257.8
boxfish_mte,core_area_um2,40733
boxfish_mte,die_area_um2,41634.2
boxfish_mte,excepted_endpoints,0
boxfish_mte,exceptions,1
boxfish_mte,hold_slack_ns,0.008268
boxfish_mte,period_ns,1.25
boxfish_mte,power_mw,59.7972
boxfish_mte,setup_slack_ns,0.203449
boxfish_mte,synth_cells,66723
boxfish_mte,timed_endpoints,134533
boxfish_mte,wire_length_um,834360
boxfish_mte_eco,bench_cmd_latency_cycles,9
boxfish_mte_eco,bench_egress_permille,999
boxfish_mte_eco,bench_ingress_permille,1000
boxfish_mte_eco,cell_area_um2,14083.1
boxfish_mte_eco,core_area_um2,40733
boxfish_mte_eco,die_area_um2,41634.2
boxfish_mte_eco,excepted_endpoints,0
boxfish_mte_eco,exceptions,1
boxfish_mte_eco,hold_slack_ns,0.002242
boxfish_mte_eco,period_ns,1.25
boxfish_mte_eco,power_mw,60.1139
boxfish_mte_eco,setup_slack_ns,0.23112
boxfish_mte_eco,synth_cells,66962
boxfish_mte_eco,timed_endpoints,134511
boxfish_mte_eco,wire_length_um,815545
boxfish_mte_g1100,bench_cmd_latency_cycles,9
boxfish_mte_g1100,bench_egress_permille,999
boxfish_mte_g1100,bench_ingress_permille,1000
boxfish_mte_g1100,cell_area_um2,14292
boxfish_mte_g1100,core_area_um2,40733
boxfish_mte_g1100,die_area_um2,41634.2
boxfish_mte_g1100,excepted_endpoints,0
boxfish_mte_g1100,exceptions,1
boxfish_mte_g1100,hold_slack_ns,0.003702
boxfish_mte_g1100,period_ns,0.909
boxfish_mte_g1100,power_mw,82.6969
boxfish_mte_g1100,setup_slack_ns,0.059643
boxfish_mte_g1100,synth_cells,68140
boxfish_mte_g1100,timed_endpoints,134593
boxfish_mte_g1100,wire_length_um,847044
boxfish_mte_g1100_eco,bench_cmd_latency_cycles,9
boxfish_mte_g1100_eco,bench_egress_permille,999
boxfish_mte_g1100_eco,bench_ingress_permille,1000
boxfish_mte_g1100_eco,cell_area_um2,14305.9
boxfish_mte_g1100_eco,core_area_um2,40733
boxfish_mte_g1100_eco,die_area_um2,41634.2
boxfish_mte_g1100_eco,excepted_endpoints,0
boxfish_mte_g1100_eco,exceptions,1
boxfish_mte_g1100_eco,hold_slack_ns,0.008027
boxfish_mte_g1100_eco,period_ns,0.909
boxfish_mte_g1100_eco,power_mw,83.1808
boxfish_mte_g1100_eco,setup_slack_ns,0.107733
boxfish_mte_g1100_eco,synth_cells,67508
boxfish_mte_g1100_eco,timed_endpoints,134598
boxfish_mte_g1100_eco,wire_length_um,850268
