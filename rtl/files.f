rtl/pimc_arith_pkg.sv
rtl/pimc_settings_pkg.sv
rtl/pimc_nco_table.sv
rtl/pimc_sram_256x32.sv
rtl/pimc_sram_256x64.sv
rtl/pimc_sync.sv
rtl/pimc_clock_gate.sv
rtl/pimc_clock_mux.sv
rtl/pimc_clock_gen.sv
rtl/pimc_handoff.sv
rtl/pimc_tx_capture.sv
rtl/pimc_basis.sv
rtl/pimc_mixer.sv
rtl/pimc_tap_delay.sv
rtl/pimc_live_writer.sv
rtl/pimc_mac.sv
rtl/pimc_adder_tree.sv
rtl/pimc_fir.sv
rtl/pimc_rx_path.sv
rtl/pimc_meter_fe.sv
rtl/pimc_meter_be.sv
rtl/pimc_engine_mem.sv
rtl/pimc_engine.sv
rtl/pimc_ring.sv
rtl/pimc.sv
