name,figure,value
dsk_part,bench_out_gbps,111.866
dsk_part,cell_area_um2,3340.07
dsk_part,core_area_um2,9226.22
dsk_part,die_area_um2,9689.28
dsk_part,excepted_endpoints,612
dsk_part,exceptions,16
dsk_part,hold_slack_ns,0.006104
dsk_part,max_delays_ns,1.1
dsk_part,period_ns,1
dsk_part,power_mw,35.0984
dsk_part,setup_slack_ns,0.071641
dsk_part,synth_cells,26398
dsk_part,timed_endpoints,10904
dsk_part,wire_length_um,134234
dsk_top,bench_out_gbps,447.578
dsk_top,cell_area_um2,4625.36
dsk_top,core_area_um2,126083
dsk_top,die_area_um2,126995
dsk_top,excepted_endpoints,242
dsk_top,exceptions,30
dsk_top,hold_slack_ns,0.008213
dsk_top,max_delays_ns,1.3
dsk_top,period_ns,1
dsk_top,power_mw,229.724
dsk_top,setup_slack_ns,0.041579
dsk_top,synth_cells,20562
dsk_top,timed_endpoints,30290
dsk_top,wire_length_um,604302
