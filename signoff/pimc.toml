# pimc sign-off configuration

include = "signoff/pimc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pimc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pimc/final_fix/6_final.odb"
gds = "build/flow/results/asap7/pimc/final_fix/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Clock, reset and test ports in the functional mode
[[timing.port]]
name = ["clk_dp", "clk_cfg", "rst_dp_n", "rst_cfg_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift, 100 MHz on the clk_dp pin
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the eight chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"

# Crossings between clk_cfg and the datapath clocks
[[crossing]]
scheme = "reset"
from = ["rst_dp_n"]
to = ["u_clock_gen.u_sync_rst_dp.stage1"]
modes = ["func"]
reason = "datapath reset pin, asynchronous at the pin, into its synchronizer on clk_dp"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_ring.u_sync_rst_cfg.stage1"]
modes = ["func"]
reason = "ring reset pin, asynchronous at the pin, into its synchronizer on clk_cfg"

[[crossing]]
scheme = "reset"
from = ["u_ring.rst_cfg"]
reason = "ring reset level into the datapath, so that a set copied during a ring reset is discarded"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_gen.dp_in_reset", "u_ring.set_ack", "u_ring.set_req", "u_ring.snap_ack", "u_ring.snap_req", "u_ring.tbl_ack", "u_ring.tbl_req_cfg"]
reason = "four-phase request and acknowledge of the settings, snapshot and table-access handshakes, and the datapath reset level"

# Scan output of the clk_cfg chain
# The stitcher picks the chain's last flip-flop by location, so the entry takes any ring register into the scan
# ports. It must come ahead of the qualified entry, which would otherwise take a held register's path to the port.
[[crossing]]
scheme = "static"
from = ["u_ring.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flip-flop of the clk_cfg scan chain drives scan_out[0], which carries data only in shift mode; scan_en is held at 0 in func"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_set", "u_ring.held_write", "u_ring.held_tbl_data", "u_ring.held_tbl_addr"]
reason = "settings set and table request, held by the ring while its request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_snapshot_status", "u_ring.held_snapshot_settings", "u_ring.outcome_refused_d4", "u_engine.tbl_rdata"]
reason = "snapshot and table result, held by the datapath from its acknowledge until the ring has taken them, also through rst_dp_n"


# Standard-cell power on the workload at TT, the SRAMs left out
# Release 1.1 reads 18.955 mW here (run clean-3: power_mw 75.683 less macro_power_mw 56.727). The SRAM figures are
# the fakeram views' and the table's, which no layout measure moves, so the goal is 88% of the cell share.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.680
