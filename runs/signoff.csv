name,figure,value
ibuf_port,cell_area_um2,20029.1
ibuf_port,core_area_um2,29942
ibuf_port,die_area_um2,30904.6
ibuf_port,excepted_endpoints,600
ibuf_port,exceptions,10
ibuf_port,hold_slack_ns,0.001628
ibuf_port,max_delays_ns,0.64
ibuf_port,period_ns,0.64
ibuf_port,setup_slack_ns,-0.006202
ibuf_port,synth_cells,87100
ibuf_port,timed_endpoints,126888
