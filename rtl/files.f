rtl/dpd_pkg.sv
rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_clock_mux.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_sram_256x128.sv
rtl/dpd_metal_revision.sv
rtl/dpd_apb_regs.sv
rtl/dpd_cdc.sv
rtl/dpd_float.sv
rtl/dpd_basis.sv
rtl/dpd_capture.sv
rtl/dpd_broadcast.sv
rtl/dpd_lane.sv
rtl/dpd_reduce.sv
rtl/dpd_scalar.sv
rtl/dpd_vector_store.sv
rtl/dpd_weight_store.sv
rtl/dpd_sequencer.sv
rtl/almach_dpd.sv
