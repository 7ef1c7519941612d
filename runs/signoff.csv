name,figure,value
nikau_cle,bench_ack_release_ns,7.148
nikau_cle,bench_full_end_ns,10931.9
nikau_cle,bench_full_start_ns,1931.9
nikau_cle,bench_idle_end_ns,16731.9
nikau_cle,bench_idle_start_ns,14531.9
nikau_cle,bench_link_flits_per_cycle,1
nikau_cle,cell_area_um2,10610
nikau_cle,core_area_um2,62338.5
nikau_cle,die_area_um2,64574.3
nikau_cle,excepted_endpoints,4976
nikau_cle,exceptions,38
nikau_cle,hold_slack_ns,0.001508
nikau_cle,max_delays_ns,7.193
nikau_cle,period_ns,0.943
nikau_cle,power_mw,139.993
nikau_cle,setup_slack_ns,0.000887
nikau_cle,synth_cells,51781
nikau_cle,timed_endpoints,57177
nikau_cle,wire_length_um,701789
