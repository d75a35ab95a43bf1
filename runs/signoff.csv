name,figure,value
enc_lane,bench_ciphertext_cycles,55964
enc_lane,cell_area_um2,4673.62
enc_lane,core_area_um2,34317.4
enc_lane,die_area_um2,34317.4
enc_lane,excepted_endpoints,0
enc_lane,exceptions,2
enc_lane,hold_slack_ns,0.006088
enc_lane,period_ns,1
enc_lane,power_mw,27.835
enc_lane,setup_slack_ns,0.00206
enc_lane,synth_cells,29971
enc_lane,timed_endpoints,19796
enc_lane,wire_length_um,472446
enc_top,bench_ciphertext_cycles,55964
enc_top,cell_area_um2,2178.21
enc_top,core_area_um2,234314
enc_top,die_area_um2,234314
enc_top,excepted_endpoints,464
enc_top,exceptions,19
enc_top,hold_slack_ns,0.005203
enc_top,max_delays_ns,6
enc_top,period_ns,1
enc_top,power_mw,4.59538
enc_top,setup_slack_ns,0.013196
enc_top,synth_cells,6916
enc_top,timed_endpoints,10840
enc_top,wire_length_um,271676
enc_top-narrow,bench_ciphertext_cycles,55964
enc_top-narrow,cell_area_um2,2243.54
enc_top-narrow,core_area_um2,230320
enc_top-narrow,die_area_um2,230616
enc_top-narrow,excepted_endpoints,464
enc_top-narrow,exceptions,19
enc_top-narrow,hold_slack_ns,0.006031
enc_top-narrow,max_delays_ns,6
enc_top-narrow,period_ns,1
enc_top-narrow,power_mw,4.68955
enc_top-narrow,setup_slack_ns,0.012742
enc_top-narrow,synth_cells,6916
enc_top-narrow,timed_endpoints,10840
enc_top-narrow,wire_length_um,294746
