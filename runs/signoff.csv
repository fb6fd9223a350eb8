name,figure,value
azov_decon,cell_area_um2,1.5588e+06
azov_decon,core_area_um2,3.92164e+06
azov_decon,die_area_um2,4.06938e+06
azov_decon,hold_slack_ns,-0.155247
azov_decon,period_ns,8.333
azov_decon,power_mw,93.5532
azov_decon,setup_slack_ns,-1.24385
azov_decon,synth_cells,61122
