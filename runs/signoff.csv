name,figure,value
ibuf_port,bench_credit_cycles,6
ibuf_port,bench_in_gbps,1600.2
ibuf_port,bench_out_gbps,1561.4
ibuf_port,bench_short_chain_gbps,400
ibuf_port,bench_stream_cycles,22
ibuf_port,cell_area_um2,20150.6
ibuf_port,core_area_um2,29942
ibuf_port,die_area_um2,30904.6
ibuf_port,excepted_endpoints,600
ibuf_port,exceptions,10
ibuf_port,hold_slack_ns,0.003414
ibuf_port,max_delays_ns,0.64
ibuf_port,period_ns,0.64
ibuf_port,power_mw,40.3901
ibuf_port,setup_slack_ns,0.003962
ibuf_port,synth_cells,88689
ibuf_port,timed_endpoints,129928
ibuf_port,wire_length_um,726493
ibuf_top,bench_credit_cycles,6
ibuf_top,bench_in_gbps,1600.2
ibuf_top,bench_out_gbps,1561.4
ibuf_top,bench_short_chain_gbps,400
ibuf_top,bench_stream_cycles,22
ibuf_top,cell_area_um2,29951.9
ibuf_top,core_area_um2,355629
ibuf_top,die_area_um2,359089
ibuf_top,hold_slack_ns,-0.041504
ibuf_top,period_ns,0.64
ibuf_top,power_mw,810.992
ibuf_top,setup_slack_ns,-0.154932
ibuf_top,synth_cells,102945
ibuf_top,wire_length_um,5.05815e+06
