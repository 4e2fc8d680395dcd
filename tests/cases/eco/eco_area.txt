corner slow_833
setup_wns_ps 1.0
instances 1210
fillers 190
cell_area_um2 102.5
slvt_pct 18.0
