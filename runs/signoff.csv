name,figure,value
cmb_cache,bench_sustained_hit_beats_pct,100
cmb_cache,bench_sustained_hit_beats_pct_32,100
cmb_cache,bench_sustained_hit_beats_pct_32_one_slice,100
cmb_cache,bench_sustained_hit_beats_pct_512,100
cmb_cache,bench_sustained_hit_beats_pct_64,100
cmb_cache,bench_sustained_hit_beats_pct_64_one_slice,100
cmb_cache,cell_area_um2,8103.42
cmb_cache,core_area_um2,220577
cmb_cache,die_area_um2,221318
cmb_cache,excepted_endpoints,3844
cmb_cache,exceptions,22
cmb_cache,hold_slack_ns,0.005087
cmb_cache,max_delays_ns,1.8889
cmb_cache,period_ns,0.8889
cmb_cache,power_mw,179.746
cmb_cache,setup_slack_ns,0.043041
cmb_cache,synth_cells,35026
cmb_cache,timed_endpoints,65717
cmb_cache,wire_length_um,1.30268e+06
cmb_cache-compact,bench_sustained_hit_beats_pct,100
cmb_cache-compact,bench_sustained_hit_beats_pct_32,100
cmb_cache-compact,bench_sustained_hit_beats_pct_32_one_slice,100
cmb_cache-compact,bench_sustained_hit_beats_pct_512,100
cmb_cache-compact,bench_sustained_hit_beats_pct_64,100
cmb_cache-compact,bench_sustained_hit_beats_pct_64_one_slice,100
cmb_cache-compact,cell_area_um2,8964.06
cmb_cache-compact,core_area_um2,173601
cmb_cache-compact,die_area_um2,174336
cmb_cache-compact,excepted_endpoints,3854
cmb_cache-compact,exceptions,22
cmb_cache-compact,hold_slack_ns,0.005374
cmb_cache-compact,max_delays_ns,1.8889
cmb_cache-compact,period_ns,0.8889
cmb_cache-compact,power_mw,183.704
cmb_cache-compact,setup_slack_ns,0.031484
cmb_cache-compact,synth_cells,33775
cmb_cache-compact,timed_endpoints,65699
cmb_cache-compact,wire_length_um,1.92009e+06
cmb_slice,bench_sustained_hit_beats_pct,100
cmb_slice,bench_sustained_hit_beats_pct_32,100
cmb_slice,bench_sustained_hit_beats_pct_32_one_slice,100
cmb_slice,bench_sustained_hit_beats_pct_512,100
cmb_slice,bench_sustained_hit_beats_pct_64,100
cmb_slice,bench_sustained_hit_beats_pct_64_one_slice,100
cmb_slice,cell_area_um2,4849.09
cmb_slice,core_area_um2,7629.2
cmb_slice,die_area_um2,7776.05
cmb_slice,excepted_endpoints,1208
cmb_slice,exceptions,8
cmb_slice,hold_slack_ns,0.004062
cmb_slice,max_delays_ns,0.8889
cmb_slice,period_ns,0.8889
cmb_slice,power_mw,4.10853
cmb_slice,setup_slack_ns,0.034754
cmb_slice,synth_cells,19590
cmb_slice,timed_endpoints,36960
cmb_slice,wire_length_um,143518
cmb_slice-compact,bench_sustained_hit_beats_pct,100
cmb_slice-compact,bench_sustained_hit_beats_pct_32,100
cmb_slice-compact,bench_sustained_hit_beats_pct_32_one_slice,100
cmb_slice-compact,bench_sustained_hit_beats_pct_512,100
cmb_slice-compact,bench_sustained_hit_beats_pct_64,100
cmb_slice-compact,bench_sustained_hit_beats_pct_64_one_slice,100
cmb_slice-compact,cell_area_um2,4859.43
cmb_slice-compact,core_area_um2,7629.2
cmb_slice-compact,die_area_um2,7776.05
cmb_slice-compact,excepted_endpoints,1208
cmb_slice-compact,exceptions,8
cmb_slice-compact,hold_slack_ns,0.005534
cmb_slice-compact,max_delays_ns,0.8889
cmb_slice-compact,period_ns,0.8889
cmb_slice-compact,power_mw,4.16785
cmb_slice-compact,setup_slack_ns,0.034133
cmb_slice-compact,synth_cells,19590
cmb_slice-compact,timed_endpoints,36960
cmb_slice-compact,wire_length_um,138446
