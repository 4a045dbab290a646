name,figure,value
pawnee_ras,bench_stripe_ns,49.96
pawnee_ras,cell_area_um2,13814.8
pawnee_ras,core_area_um2,28291.6
pawnee_ras,die_area_um2,28576.8
pawnee_ras,excepted_endpoints,5552
pawnee_ras,exceptions,41
pawnee_ras,hold_slack_ns,0.006649
pawnee_ras,max_delays_ns,0.7
pawnee_ras,period_ns,0.94118
pawnee_ras,power_mw,103.805
pawnee_ras,setup_slack_ns,0.008206
pawnee_ras,synth_cells,83678
pawnee_ras,timed_endpoints,74088
pawnee_ras,wire_length_um,728690
