rtl/lamoni_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/metal_revision.sv
rtl/cdc_fifo.sv
rtl/sram_2p_512x32.sv
rtl/sram_1p_64x64.sv
rtl/prefix_or.sv
rtl/round_robin.sv
rtl/event_counter.sv
rtl/link_rx.sv
rtl/link_tx.sv
rtl/out_ctrl.sv
rtl/port_reset.sv
rtl/hdr_unit.sv
rtl/buf_ctrl.sv
rtl/buf_group.sv
rtl/lookup.sv
rtl/out_arb.sv
rtl/xbar.sv
rtl/spi_port.sv
rtl/regfile.sv
rtl/mbist.sv
rtl/lamoni_core.sv
rtl/lamoni_chip.sv
