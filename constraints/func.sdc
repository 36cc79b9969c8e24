# pimc functional mode

set_units -time ps -capacitance fF

# clk_dp
set dp_period 904.2
create_clock -name clk_dp -period $dp_period [get_ports clk_dp]
set_clock_uncertainty -setup 27 [get_clocks clk_dp]
set_clock_uncertainty -hold 8 [get_clocks clk_dp]

# clk_d2, on the divider and every gate named for clk_d2
set d2_gates [get_pins u_clock_gen.u_gate_d2*.u_icg/GCLK]
create_generated_clock -name clk_d2 -source [get_ports clk_dp] -master_clock clk_dp -edges {1 2 5} $d2_gates
set_clock_uncertainty -setup 54 [get_clocks clk_d2]
set_clock_uncertainty -hold 8 [get_clocks clk_d2]

# clk_d4, on the divider and every gate named for clk_d4
set d4_gates [get_pins u_clock_gen.u_gate_d4*.u_icg/GCLK]
create_generated_clock -name clk_d4 -source [get_ports clk_dp] -master_clock clk_dp -edges {1 2 9} $d4_gates
set_clock_uncertainty -setup 108 [get_clocks clk_d4]
set_clock_uncertainty -hold 8 [get_clocks clk_d4]

# clk_cfg
set cfg_period 10000
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Hold the test controls off
# test_mode at 0 lets the gates follow their enables and selects clk_cfg in the clock mux, and scan_en at 0 selects D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Cut the clk_dp arc of the clock mux
# With test_mode held 0 the arc carries nothing, but OpenSTA's multiple-clock check ignores the constant.
set_disable_timing -from A1 -to Y [get_cells u_clock_gen.u_mux_cfg.u_ao]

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
# An exception whose -to list came out empty would cover every path from its clock.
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
set cfg_arrival [at_mean_arrival clk_cfg]

# West edge, TX reference and RX in
set west_inputs [get_ports {tx_* rx_in_*}]
set_input_delay {*}$dp_arrival -max 400 $west_inputs
set_input_delay {*}$dp_arrival -min 0 $west_inputs

# East edge, RX out and framer strobe
set_output_delay {*}$dp_arrival -max 450 [get_ports rx_out_*]
set_output_delay {*}$dp_arrival -min 0 [get_ports rx_out_*]
set_input_delay {*}$dp_arrival -max 450 [get_ports framer_idle]
set_input_delay {*}$dp_arrival -min 0 [get_ports framer_idle]

# North edge, register ring
set_input_delay {*}$cfg_arrival -max 4500 [get_ports ring_in_*]
set_input_delay {*}$cfg_arrival -min 0 [get_ports ring_in_*]
set_output_delay {*}$cfg_arrival -max 4500 [get_ports ring_out_*]
set_output_delay {*}$cfg_arrival -min 0 [get_ports ring_out_*]

# South edge, scan ports
set_input_delay -clock clk_dp 0 [get_ports scan_in*]
set_output_delay -clock clk_dp 0 [get_ports scan_out*]

# Bound the scan ports without a hold check
# scan_en is held 0 in this mode, so the chains carry no data, and the shift mode times them in full.
set_max_delay $dp_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $dp_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Reset pins
set_input_delay -clock clk_dp 0 [get_ports rst_dp_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]

# Bound the resets into their synchronizers
# rst_dp_n and rst_cfg_n are asynchronous at the pin, so each takes one period of its synchronizer's clock and no hold check.
set dp_reset_stage [crossing_pins u_clock_gen.u_sync_rst_dp.stage1*/D]
set_max_delay $dp_period -ignore_clock_latency -from [get_ports rst_dp_n] -to $dp_reset_stage
set_false_path -hold -from [get_ports rst_dp_n] -to $dp_reset_stage
set cfg_reset_stage [crossing_pins u_ring.u_sync_rst_cfg.stage1*/D]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n] -to $cfg_reset_stage
set_false_path -hold -from [get_ports rst_cfg_n] -to $cfg_reset_stage

# clk_cfg into clk_d2
# set_req and the ring reset level are resynchronized on clk_d2, and held_set stays still in clk_cfg until set_req has crossed, so copy_set takes it under the same bound.
set d2_period [expr {2 * $dp_period}]
set cfg_to_d2 [crossing_pins {u_ring.u_sync_set_req.stage1*/D u_ring.u_sync_ring_reset.stage1*/D u_ring.copy_set*/D}]
set_max_delay $d2_period -ignore_clock_latency -from [get_clocks clk_cfg] -to $cfg_to_d2
set_false_path -hold -from [get_clocks clk_cfg] -to $cfg_to_d2

# clk_cfg into clk_d4
# snap_req and tbl_req are resynchronized on clk_d4, and the table request word stays still in clk_cfg until tbl_req has crossed.
set d4_period [expr {4 * $dp_period}]
set cfg_to_d4 [crossing_pins {u_ring.u_sync_snap_req.stage1*/D u_ring.u_sync_tbl_req.stage1*/D u_ring.tbl_write*/D
  u_ring.tbl_store*/D u_ring.tbl_index*/D u_ring.tbl_addr*/D u_ring.tbl_wdata*/D}]
set_max_delay $d4_period -ignore_clock_latency -from [get_clocks clk_cfg] -to $cfg_to_d4
set_false_path -hold -from [get_clocks clk_cfg] -to $cfg_to_d4

# clk_d2 and clk_d4 into clk_cfg
# The acknowledges and the datapath reset level are resynchronized on clk_cfg, and the snapshot, the table outcome and the table read word stay still in their own clock until the acknowledge has crossed.
set into_cfg [crossing_pins {u_ring.u_sync_set_ack.stage1*/D u_ring.u_sync_snap_ack.stage1*/D u_ring.u_sync_tbl_ack.stage1*/D
  u_ring.u_sync_dp_reset.stage1*/D u_ring.status_cfg*/D u_ring.file*/D u_ring.outcome_refused$*/D}]
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks {clk_d2 clk_d4}] -to $into_cfg
set_false_path -hold -from [get_clocks {clk_d2 clk_d4}] -to $into_cfg
