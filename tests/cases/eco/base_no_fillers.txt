corner slow
setup_wns_ps 5.0
instances 1200
cell_area_um2 100.0
