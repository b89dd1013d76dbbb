name,figure,value
lrc_slice,bench_cycles,5492
lrc_slice,bench_rdata_beats_per_kcycle,999
lrc_slice,bench_release_latency_cycles,8
lrc_slice,bench_window_4600ns_beats_per_kcycle,994
lrc_slice,bench_window_4690ns_beats_per_kcycle,990
lrc_slice,cell_area_um2,241573
lrc_slice,core_area_um2,880245
lrc_slice,die_area_um2,909595
lrc_slice,excepted_endpoints,8
lrc_slice,exceptions,4
lrc_slice,hold_slack_ns,0.078725
lrc_slice,period_ns,9.2592
lrc_slice,power_mw,29.7591
lrc_slice,setup_slack_ns,0.188551
lrc_slice,synth_cells,6431
lrc_slice,timed_endpoints,15842
lrc_slice,wire_length_um,998629
lrc_slice-eco,bench_cycles,5492
lrc_slice-eco,bench_flushed_log_changes,0
lrc_slice-eco,bench_rdata_beats_per_kcycle,999
lrc_slice-eco,bench_release_latency_cycles,8
lrc_slice-eco,bench_window_4600ns_beats_per_kcycle,994
lrc_slice-eco,bench_window_4690ns_beats_per_kcycle,990
lrc_slice-eco,cell_area_um2,247419
lrc_slice-eco,core_area_um2,880245
lrc_slice-eco,die_area_um2,909595
lrc_slice-eco,excepted_endpoints,8
lrc_slice-eco,exceptions,4
lrc_slice-eco,hold_slack_ns,0.065129
lrc_slice-eco,period_ns,9.2592
lrc_slice-eco,power_mw,30.2333
lrc_slice-eco,setup_slack_ns,0.173451
lrc_slice-eco,synth_cells,6591
lrc_slice-eco,timed_endpoints,16112
lrc_slice-eco,wire_length_um,1.03954e+06
lrc_slice-rule,bench_cycles,5492
lrc_slice-rule,bench_flushed_log_changes,0
lrc_slice-rule,bench_log_rule_disagreements,0
lrc_slice-rule,bench_rdata_beats_per_kcycle,999
lrc_slice-rule,bench_release_latency_cycles,8
lrc_slice-rule,bench_window_4600ns_beats_per_kcycle,994
lrc_slice-rule,bench_window_4690ns_beats_per_kcycle,990
lrc_slice-rule,cell_area_um2,247419
lrc_slice-rule,core_area_um2,880245
lrc_slice-rule,die_area_um2,909595
lrc_slice-rule,excepted_endpoints,8
lrc_slice-rule,exceptions,4
lrc_slice-rule,hold_slack_ns,0.065129
lrc_slice-rule,period_ns,9.2592
lrc_slice-rule,power_mw,30.2333
lrc_slice-rule,setup_slack_ns,0.173451
lrc_slice-rule,synth_cells,6591
lrc_slice-rule,timed_endpoints,16112
lrc_slice-rule,wire_length_um,1.03954e+06
lrc_slice_g240,bench_cycles,5492
lrc_slice_g240,bench_flushed_log_changes,0
lrc_slice_g240,bench_log_rule_disagreements,0
lrc_slice_g240,bench_rdata_beats_per_kcycle,999
lrc_slice_g240,bench_release_latency_cycles,8
lrc_slice_g240,bench_window_4142ns_beats_per_kcycle,994
lrc_slice_g240,bench_window_4221ns_beats_per_kcycle,990
lrc_slice_g240,cell_area_um2,248101
lrc_slice_g240,core_area_um2,880245
lrc_slice_g240,die_area_um2,909595
lrc_slice_g240,excepted_endpoints,8
lrc_slice_g240,exceptions,4
lrc_slice_g240,hold_slack_ns,0.061641
lrc_slice_g240,period_ns,8.3332
lrc_slice_g240,power_mw,33.6186
lrc_slice_g240,setup_slack_ns,0.10872
lrc_slice_g240,synth_cells,6911
lrc_slice_g240,timed_endpoints,16112
lrc_slice_g240,wire_length_um,1.01089e+06
lrc_slice_seq,bench_cycles,5492
lrc_slice_seq,bench_flushed_log_changes,0
lrc_slice_seq,bench_log_rule_disagreements,0
lrc_slice_seq,bench_rdata_beats_per_kcycle,999
lrc_slice_seq,bench_release_latency_cycles,8
lrc_slice_seq,bench_window_4600ns_beats_per_kcycle,994
lrc_slice_seq,bench_window_4690ns_beats_per_kcycle,990
lrc_slice_seq,cell_area_um2,247419
lrc_slice_seq,core_area_um2,880245
lrc_slice_seq,die_area_um2,909595
lrc_slice_seq,excepted_endpoints,8
lrc_slice_seq,exceptions,4
lrc_slice_seq,hold_slack_ns,0.065129
lrc_slice_seq,period_ns,9.2592
lrc_slice_seq,power_mw,30.2333
lrc_slice_seq,setup_slack_ns,0.173451
lrc_slice_seq,synth_cells,6591
lrc_slice_seq,timed_endpoints,16112
lrc_slice_seq,wire_length_um,1.03954e+06
lrc_top_seq,bench_cycles,5492
lrc_top_seq,bench_flushed_log_changes,0
lrc_top_seq,bench_log_rule_disagreements,0
lrc_top_seq,bench_rdata_beats_per_kcycle,999
lrc_top_seq,bench_release_latency_cycles,8
lrc_top_seq,bench_seq_rule_errors,0
lrc_top_seq,bench_window_4600ns_beats_per_kcycle,994
lrc_top_seq,bench_window_4690ns_beats_per_kcycle,990
lrc_top_seq,cell_area_um2,507526
lrc_top_seq,core_area_um2,5.46263e+06
lrc_top_seq,die_area_um2,5.76529e+06
lrc_top_seq,excepted_endpoints,64
lrc_top_seq,exceptions,12
lrc_top_seq,hold_slack_ns,0.043719
lrc_top_seq,max_delays_ns,69.7776
lrc_top_seq,period_ns,4.6296
lrc_top_seq,power_mw,169.739
lrc_top_seq,setup_slack_ns,0.153855
lrc_top_seq,synth_cells,17111
lrc_top_seq,timed_endpoints,27250
lrc_top_seq,wire_length_um,3.13957e+06
lrc_top,bench_cycles,5492
lrc_top,bench_rdata_beats_per_kcycle,999
lrc_top,bench_release_latency_cycles,8
lrc_top,bench_window_4600ns_beats_per_kcycle,994
lrc_top,bench_window_4690ns_beats_per_kcycle,990
lrc_top,cell_area_um2,507217
lrc_top,core_area_um2,6.33637e+06
lrc_top,die_area_um2,6.6614e+06
lrc_top,excepted_endpoints,64
lrc_top,exceptions,12
lrc_top,hold_slack_ns,0.093791
lrc_top,max_delays_ns,69.7776
lrc_top,period_ns,4.6296
lrc_top,power_mw,167.25
lrc_top,setup_slack_ns,0.283663
lrc_top,synth_cells,17033
lrc_top,timed_endpoints,27150
lrc_top,wire_length_um,3.39763e+06
lrc_top-compact,bench_cycles,5492
lrc_top-compact,bench_flushed_log_changes,0
lrc_top-compact,bench_rdata_beats_per_kcycle,999
lrc_top-compact,bench_release_latency_cycles,8
lrc_top-compact,bench_window_4600ns_beats_per_kcycle,994
lrc_top-compact,bench_window_4690ns_beats_per_kcycle,990
lrc_top-compact,cell_area_um2,504144
lrc_top-compact,core_area_um2,5.46263e+06
lrc_top-compact,die_area_um2,5.76529e+06
lrc_top-compact,excepted_endpoints,64
lrc_top-compact,exceptions,12
lrc_top-compact,hold_slack_ns,0.046417
lrc_top-compact,max_delays_ns,69.7776
lrc_top-compact,period_ns,4.6296
lrc_top-compact,power_mw,169.428
lrc_top-compact,setup_slack_ns,0.316009
lrc_top-compact,synth_cells,17033
lrc_top-compact,timed_endpoints,27150
lrc_top-compact,wire_length_um,3.09177e+06
lrc_top-eco,bench_cycles,5492
lrc_top-eco,bench_flushed_log_changes,0
lrc_top-eco,bench_rdata_beats_per_kcycle,999
lrc_top-eco,bench_release_latency_cycles,8
lrc_top-eco,bench_window_4600ns_beats_per_kcycle,994
lrc_top-eco,bench_window_4690ns_beats_per_kcycle,990
lrc_top-eco,cell_area_um2,507217
lrc_top-eco,core_area_um2,6.33637e+06
lrc_top-eco,die_area_um2,6.6614e+06
lrc_top-eco,excepted_endpoints,64
lrc_top-eco,exceptions,12
lrc_top-eco,hold_slack_ns,0.093791
lrc_top-eco,max_delays_ns,69.7776
lrc_top-eco,period_ns,4.6296
lrc_top-eco,power_mw,169.146
lrc_top-eco,setup_slack_ns,0.287857
lrc_top-eco,synth_cells,17033
lrc_top-eco,timed_endpoints,27150
lrc_top-eco,wire_length_um,3.39763e+06
lrc_top-rule,bench_cycles,5492
lrc_top-rule,bench_flushed_log_changes,0
lrc_top-rule,bench_log_rule_disagreements,0
lrc_top-rule,bench_rdata_beats_per_kcycle,999
lrc_top-rule,bench_release_latency_cycles,8
lrc_top-rule,bench_window_4600ns_beats_per_kcycle,994
lrc_top-rule,bench_window_4690ns_beats_per_kcycle,990
lrc_top-rule,cell_area_um2,504508
lrc_top-rule,core_area_um2,5.46263e+06
lrc_top-rule,die_area_um2,5.76529e+06
lrc_top-rule,excepted_endpoints,64
lrc_top-rule,exceptions,12
lrc_top-rule,hold_slack_ns,0.046518
lrc_top-rule,max_delays_ns,69.7776
lrc_top-rule,period_ns,4.6296
lrc_top-rule,power_mw,169.489
lrc_top-rule,setup_slack_ns,0.312314
lrc_top-rule,synth_cells,17072
lrc_top-rule,timed_endpoints,27150
lrc_top-rule,wire_length_um,3.1045e+06
lrc_top_g240,bench_cycles,5492
lrc_top_g240,bench_flushed_log_changes,0
lrc_top_g240,bench_log_rule_disagreements,0
lrc_top_g240,bench_rdata_beats_per_kcycle,999
lrc_top_g240,bench_release_latency_cycles,8
lrc_top_g240,bench_seq_rule_errors,0
lrc_top_g240,bench_window_4142ns_beats_per_kcycle,994
lrc_top_g240,bench_window_4221ns_beats_per_kcycle,990
lrc_top_g240,cell_area_um2,509181
lrc_top_g240,core_area_um2,5.46263e+06
lrc_top_g240,die_area_um2,5.76529e+06
lrc_top_g240,excepted_endpoints,64
lrc_top_g240,exceptions,12
lrc_top_g240,hold_slack_ns,0.026306
lrc_top_g240,max_delays_ns,66.9996
lrc_top_g240,period_ns,4.1666
lrc_top_g240,power_mw,187.741
lrc_top_g240,setup_slack_ns,0.155477
lrc_top_g240,synth_cells,17134
lrc_top_g240,timed_endpoints,27250
lrc_top_g240,wire_length_um,3.06189e+06
