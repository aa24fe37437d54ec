name,figure,value
cmb_slice,bench_sustained_hit_beats_pct,100
cmb_slice,bench_sustained_hit_beats_pct_32,100
cmb_slice,bench_sustained_hit_beats_pct_32_one_slice,100
cmb_slice,bench_sustained_hit_beats_pct_512,100
cmb_slice,bench_sustained_hit_beats_pct_64,100
cmb_slice,bench_sustained_hit_beats_pct_64_one_slice,100
cmb_slice,cell_area_um2,5037.91
cmb_slice,core_area_um2,7629.2
cmb_slice,die_area_um2,7776.05
cmb_slice,excepted_endpoints,608
cmb_slice,exceptions,6
cmb_slice,hold_slack_ns,0.002825
cmb_slice,max_delays_ns,0.8889
cmb_slice,period_ns,0.8889
cmb_slice,power_mw,4.25601
cmb_slice,setup_slack_ns,0.035717
cmb_slice,synth_cells,19590
cmb_slice,timed_endpoints,36960
cmb_slice,wire_length_um,148624
