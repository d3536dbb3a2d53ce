name,figure,value
photon_compressor,bench_cycles,68081
photon_compressor,bench_lanes,4
photon_compressor,bench_pixels_per_cycle,0.5
photon_compressor,cell_area_um2,412350
photon_compressor,core_area_um2,4.22649e+06
photon_compressor,die_area_um2,4.37518e+06
photon_compressor,excepted_endpoints,6028
photon_compressor,exceptions,26
photon_compressor,hold_slack_ns,0.096756
photon_compressor,max_delays_ns,13.333
photon_compressor,multicycles,3
photon_compressor,period_ns,13.333
photon_compressor,power_mw,74.7618
photon_compressor,setup_slack_ns,1.56672
photon_compressor,sustained_throughput_ratio,1
photon_compressor,synth_cells,32361
photon_compressor,timed_endpoints,53609
photon_compressor,wire_length_um,1.84005e+06
photon_compressor_90mhz,bench_cycles,35344
photon_compressor_90mhz,bench_lanes,8
photon_compressor_90mhz,bench_pixels_per_cycle,1
photon_compressor_90mhz,cell_area_um2,720795
photon_compressor_90mhz,core_area_um2,4.22649e+06
photon_compressor_90mhz,die_area_um2,4.37518e+06
photon_compressor_90mhz,excepted_endpoints,9968
photon_compressor_90mhz,exceptions,26
photon_compressor_90mhz,hold_slack_ns,0.052404
photon_compressor_90mhz,max_delays_ns,11.111
photon_compressor_90mhz,multicycles,3
photon_compressor_90mhz,period_ns,11.111
photon_compressor_90mhz,power_mw,98.7746
photon_compressor_90mhz,setup_slack_ns,0.19649
photon_compressor_90mhz,sustained_throughput_ratio,1
photon_compressor_90mhz,synth_cells,55398
photon_compressor_90mhz,timed_endpoints,92270
photon_compressor_90mhz,wire_length_um,3.02472e+06
photon_compressor_budget,bench_cycles,68069
photon_compressor_budget,bench_lanes,4
photon_compressor_budget,bench_pixels_per_cycle,0.5
photon_compressor_budget,cell_area_um2,411233
photon_compressor_budget,core_area_um2,4.22649e+06
photon_compressor_budget,die_area_um2,4.37518e+06
photon_compressor_budget,excepted_endpoints,5980
photon_compressor_budget,exceptions,26
photon_compressor_budget,hold_slack_ns,0.098258
photon_compressor_budget,max_delays_ns,13.333
photon_compressor_budget,multicycles,3
photon_compressor_budget,period_ns,13.333
photon_compressor_budget,power_mw,74.9249
photon_compressor_budget,setup_slack_ns,0.374506
photon_compressor_budget,sustained_throughput_ratio,1
photon_compressor_budget,synth_cells,32383
photon_compressor_budget,timed_endpoints,53501
photon_compressor_budget,wire_length_um,1.92576e+06
photon_compressor_full_rate,bench_cycles,35350
photon_compressor_full_rate,bench_lanes,8
photon_compressor_full_rate,bench_pixels_per_cycle,1
photon_compressor_full_rate,cell_area_um2,730232
photon_compressor_full_rate,core_area_um2,4.22649e+06
photon_compressor_full_rate,die_area_um2,4.37518e+06
photon_compressor_full_rate,excepted_endpoints,9648
photon_compressor_full_rate,exceptions,26
photon_compressor_full_rate,hold_slack_ns,0.126266
photon_compressor_full_rate,max_delays_ns,13.333
photon_compressor_full_rate,multicycles,3
photon_compressor_full_rate,period_ns,13.333
photon_compressor_full_rate,power_mw,114.457
photon_compressor_full_rate,setup_slack_ns,1.71847
photon_compressor_full_rate,sustained_throughput_ratio,1
photon_compressor_full_rate,synth_cells,58206
photon_compressor_full_rate,timed_endpoints,89894
photon_compressor_full_rate,wire_length_um,3.05817e+06
photon_compressor_saturate,bench_cycles,35350
photon_compressor_saturate,bench_lanes,8
photon_compressor_saturate,bench_pixels_per_cycle,1
photon_compressor_saturate,cell_area_um2,730232
photon_compressor_saturate,core_area_um2,4.22649e+06
photon_compressor_saturate,die_area_um2,4.37518e+06
photon_compressor_saturate,excepted_endpoints,9648
photon_compressor_saturate,exceptions,26
photon_compressor_saturate,hold_slack_ns,0.126266
photon_compressor_saturate,max_delays_ns,13.333
photon_compressor_saturate,multicycles,3
photon_compressor_saturate,period_ns,13.333
photon_compressor_saturate,power_mw,114.458
photon_compressor_saturate,setup_slack_ns,1.71847
photon_compressor_saturate,sustained_throughput_ratio,1
photon_compressor_saturate,synth_cells,58422
photon_compressor_saturate,timed_endpoints,89894
photon_compressor_saturate,wire_length_um,3.06216e+06
