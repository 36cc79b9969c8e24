[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
# Leave out the RTL's own simulation checks, since read_slang does not take $isunknown
read_slang --ignore-assertions --top pimc_clock_gen --top pimc_rx_path --top pimc_meter_fe --top pimc_meter_be kit_cells.v pimc_arith_pkg.sv pimc_sync.sv pimc_clock_gate.sv pimc_clock_mux.sv pimc_clock_gen.sv pimc_nco_table.sv pimc_handoff.sv pimc_rx_path.sv pimc_meter_fe.sv pimc_meter_be.sv
read -formal pimc_overrun_formal.sv
# Tie the harness probes to the front end's two flag registers
hierarchy -top pimc_overrun_formal
proc
flatten
cd pimc_overrun_formal
connect -set word_collision u_meter_fe.word_collision
connect -set fe_overrun u_meter_fe.fe_overrun
cd
prep -top pimc_overrun_formal

[files]
../rtl/pimc_arith_pkg.sv
../tests/kit_cells.v
../rtl/pimc_sync.sv
../rtl/pimc_clock_gate.sv
../rtl/pimc_clock_mux.sv
../rtl/pimc_clock_gen.sv
../rtl/pimc_nco_table.sv
../rtl/pimc_handoff.sv
../rtl/pimc_rx_path.sv
../rtl/pimc_meter_fe.sv
../rtl/pimc_meter_be.sv
pimc_overrun_formal.sv
