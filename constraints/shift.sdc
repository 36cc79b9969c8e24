# pimc scan shift mode

set_units -time ps -capacitance fF

# clk_dp, the shift clock
set shift_period 10000
create_clock -name clk_dp -period $shift_period [get_ports clk_dp]

# Hold the test controls on
# test_mode at 1 opens every clock gate and selects clk_dp in the clock mux, and scan_en at 1 selects SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Cut the clk_cfg arc of the clock mux
# With test_mode held 1 the arc carries nothing, but OpenSTA's multiple-clock check ignores the constant.
set_disable_timing -from B1 -to Y [get_cells u_clock_gen.u_mux_cfg.u_ao]

# Carry clk_dp through the clock gates
# OpenSTA passes no edge through an ICG whose test enable is held at 1, so each gate output gets clk_dp again.
set d2_gates [get_pins u_clock_gen.u_gate_d2*.u_icg/GCLK]
create_generated_clock -name clk_d2 -source [get_ports clk_dp] -master_clock clk_dp -divide_by 1 $d2_gates
set d4_gates [get_pins u_clock_gen.u_gate_d4*.u_icg/GCLK]
create_generated_clock -name clk_d4 -source [get_ports clk_dp] -master_clock clk_dp -divide_by 1 $d4_gates

# Uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further
# The fakeram models have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Find crossing endpoints, stopping on a pattern that matches nothing
# An exception whose -to list came out empty would cover every path.
proc crossing_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} { error "no pin matches $pattern" }
    lappend pins {*}$found
  }
  return $pins
}

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set dp_arrival [at_mean_arrival clk_dp]

# Scan ports
set_input_delay {*}$dp_arrival -max 3000 [get_ports scan_in*]
set_input_delay {*}$dp_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$dp_arrival -max 3000 [get_ports scan_out*]
set_output_delay {*}$dp_arrival -min 0 [get_ports scan_out*]

# Functional ports, held by the tester while the chains shift
set held_inputs [get_ports {tx_* rx_in_* framer_idle ring_in_* clk_cfg}]
set_input_delay {*}$dp_arrival -max 3000 $held_inputs
set_input_delay {*}$dp_arrival -min 0 $held_inputs
set held_outputs [get_ports {rx_out_* ring_out_*}]
set_output_delay {*}$dp_arrival -max 3000 $held_outputs
set_output_delay {*}$dp_arrival -min 0 $held_outputs

# Reset pins
set_input_delay {*}$dp_arrival 0 [get_ports {rst_dp_n rst_cfg_n}]

# Bound the resets into their synchronizers, as in functional mode
# rst_dp_n and rst_cfg_n are asynchronous at the pin, so each takes one period and no hold check.
set reset_stages [crossing_pins {u_clock_gen.u_sync_rst_dp.stage1*/D u_ring.u_sync_rst_cfg.stage1*/D}]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_dp_n rst_cfg_n}] -to $reset_stages
set_false_path -hold -from [get_ports {rst_dp_n rst_cfg_n}] -to $reset_stages

# Crossings of the clk_cfg tree, as in functional mode
# These D paths join trees that are asynchronous in functional mode, and with scan_en at 1 no D is captured, so they keep a one-period bound without a hold check.
set crossings [crossing_pins {u_ring.u_sync_set_req.stage1*/D u_ring.u_sync_ring_reset.stage1*/D u_ring.copy_set*/D
  u_ring.u_sync_snap_req.stage1*/D u_ring.u_sync_tbl_req.stage1*/D u_ring.tbl_write*/D u_ring.tbl_store*/D
  u_ring.tbl_index*/D u_ring.tbl_addr*/D u_ring.tbl_wdata*/D u_ring.u_sync_set_ack.stage1*/D
  u_ring.u_sync_snap_ack.stage1*/D u_ring.u_sync_tbl_ack.stage1*/D u_ring.u_sync_dp_reset.stage1*/D
  u_ring.status_cfg*/D u_ring.file*/D u_ring.outcome_refused$*/D}]
set_max_delay $shift_period -ignore_clock_latency -to $crossings
set_false_path -hold -to $crossings
