name,figure,value
mendon,bench_latency_cycles,25
mendon,bench_samples_per_enable,1
mendon,bench_samples_per_estimate,4096
mendon,cell_area_um2,12016.5
mendon,core_area_um2,36390.1
mendon,die_area_um2,38139
mendon,excepted_endpoints,0
mendon,exceptions,1
mendon,hold_slack_ns,0.012294
mendon,period_ns,0.694
mendon,power_mw,91.8591
mendon,setup_slack_ns,0.009997
mendon,synth_cells,70670
mendon,timed_endpoints,72088
mendon,wire_length_um,374828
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
