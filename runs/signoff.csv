name,figure,value
courser_chip,bench_bist_cycles,28281
courser_chip,bench_sample_rate_ksps,130
courser_chip,cell_area_um2,1.19153e+06
courser_chip,core_area_um2,3.39184e+06
courser_chip,die_area_um2,6.944e+06
courser_chip,excepted_endpoints,64729
courser_chip,exceptions,18
courser_chip,hold_slack_ns,0.019168
courser_chip,max_delays_ns,48.474
courser_chip,multicycles,1
courser_chip,period_ns,8.474
courser_chip,power_mw,65.8529
courser_chip,setup_slack_ns,0.120271
courser_chip,synth_cells,62412
courser_chip,timed_endpoints,83652
courser_chip,wire_length_um,3.55753e+06
