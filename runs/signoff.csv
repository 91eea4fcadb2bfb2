name,figure,value
mendon,bench_latency_cycles,25
mendon,bench_samples_per_enable,1
mendon,bench_samples_per_estimate,4096
mendon,cell_area_um2,12230.9
mendon,core_area_um2,36390.1
mendon,die_area_um2,38139
mendon,excepted_endpoints,0
mendon,exceptions,1
mendon,hold_slack_ns,0.007611
mendon,period_ns,0.694
mendon,power_mw,95.5214
mendon,setup_slack_ns,0.078396
mendon,synth_cells,70802
mendon,timed_endpoints,73224
mendon,wire_length_um,366324
mendon_1600,bench_latency_cycles,25
mendon_1600,bench_samples_per_enable,1
mendon_1600,bench_samples_per_estimate,4096
mendon_1600,cell_area_um2,12230.9
mendon_1600,core_area_um2,36390.1
mendon_1600,die_area_um2,38139
mendon_1600,excepted_endpoints,0
mendon_1600,exceptions,1
mendon_1600,hold_slack_ns,0.007611
mendon_1600,period_ns,0.625
mendon_1600,power_mw,100.274
mendon_1600,setup_slack_ns,0.009396
mendon_1600,synth_cells,70802
mendon_1600,timed_endpoints,73224
mendon_1600,wire_length_um,366324
mendon_1600_counts_clear,bench_latency_cycles,25
mendon_1600_counts_clear,bench_samples_per_enable,1
mendon_1600_counts_clear,bench_samples_per_estimate,4096
mendon_1600_counts_clear,cell_area_um2,12230.9
mendon_1600_counts_clear,core_area_um2,36390.1
mendon_1600_counts_clear,die_area_um2,38139
mendon_1600_counts_clear,excepted_endpoints,0
mendon_1600_counts_clear,exceptions,1
mendon_1600_counts_clear,hold_slack_ns,0.00761
mendon_1600_counts_clear,period_ns,0.625
mendon_1600_counts_clear,power_mw,100.276
mendon_1600_counts_clear,setup_slack_ns,0.009342
mendon_1600_counts_clear,synth_cells,70125
mendon_1600_counts_clear,timed_endpoints,73224
mendon_1600_counts_clear,wire_length_um,367012
mendon_counts_clear,bench_latency_cycles,25
mendon_counts_clear,bench_samples_per_enable,1
mendon_counts_clear,bench_samples_per_estimate,4096
mendon_counts_clear,cell_area_um2,12230.9
mendon_counts_clear,core_area_um2,36390.1
mendon_counts_clear,die_area_um2,38139
mendon_counts_clear,excepted_endpoints,0
mendon_counts_clear,exceptions,1
mendon_counts_clear,hold_slack_ns,0.00761
mendon_counts_clear,period_ns,0.694
mendon_counts_clear,power_mw,95.5232
mendon_counts_clear,setup_slack_ns,0.078342
mendon_counts_clear,synth_cells,70125
mendon_counts_clear,timed_endpoints,73224
mendon_counts_clear,wire_length_um,367012
mendon_done_packet,bench_latency_cycles,25
mendon_done_packet,bench_samples_per_enable,1
mendon_done_packet,bench_samples_per_estimate,4096
mendon_done_packet,cell_area_um2,11739.6
mendon_done_packet,core_area_um2,36390.1
mendon_done_packet,die_area_um2,38139
mendon_done_packet,excepted_endpoints,0
mendon_done_packet,exceptions,1
mendon_done_packet,hold_slack_ns,0.006846
mendon_done_packet,period_ns,0.694
mendon_done_packet,power_mw,149.409
mendon_done_packet,setup_slack_ns,0.010684
mendon_done_packet,synth_cells,70220
mendon_done_packet,timed_endpoints,71750
mendon_done_packet,wire_length_um,353363
