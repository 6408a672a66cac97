name,figure,value
nosean_tfe,bench_acks_per_cycle,1
nosean_tfe,bench_bank_latency_cycles,6
nosean_tfe,bench_cycles,6000
nosean_tfe,bench_egress_beats_per_cycle,4
nosean_tfe,bench_egress_beats_per_cycle_mss_10,3.749
nosean_tfe,bench_egress_beats_per_cycle_mss_11,3.919
nosean_tfe,bench_egress_beats_per_cycle_mss_12,4
nosean_tfe,bench_egress_beats_per_cycle_mss_16,4
nosean_tfe,bench_egress_beats_per_cycle_mss_8,4
nosean_tfe,bench_egress_beats_per_cycle_mss_9,3.726
nosean_tfe,bench_egress_beats_per_cycle_mss_91,4
nosean_tfe,bench_ingress_beats_per_cycle,1
nosean_tfe,cell_area_um2,23899.8
nosean_tfe,core_area_um2,83771.4
nosean_tfe,die_area_um2,83771.4
nosean_tfe,excepted_endpoints,388
nosean_tfe,exceptions,18
nosean_tfe,hold_slack_ns,-0.048996
nosean_tfe,max_delays_ns,1
nosean_tfe,period_ns,1
nosean_tfe,power_mw,170.778
nosean_tfe,setup_slack_ns,-0.038438
nosean_tfe,synth_cells,158819
nosean_tfe,timed_endpoints,111440
nosean_tfe,wire_length_um,1.71572e+06
