# pimc release 1.1 sign-off configuration

# Release 1.1 is an ECO on release 1.0's final database. The design is the patched copy of the sources that
# 'make eco-source' writes, and files.synth is its synthesis, so that equiv and rtl judge the new RTL.

include = "signoff/pimc.limits.toml"
name = "pimc-eco"
design = "build/release-1.1/source/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pimc/release-1.1/1_2_yosys.v"
odb = "build/flow/results/asap7/pimc/release-1.1/6_final.odb"
gds = "build/flow/results/asap7/pimc/release-1.1/6_final.gds"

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
reason = "snapshot and table result, held by the datapath while its acknowledge is high"


# Release 1.0's layout, kept as it was except for what the patch adds and removes
# The removed cells are the start gates that the patch leaves without loads, and the sinks are the patch's new
# flip-flops, each on an existing leaf of its own clock. The lists are the ECO's own record of what it removed and
# hung on the trees (eco_removed.txt and the clock_sink lines of eco_cells.txt in its results).
[frozen]
start = "build/flow/results/asap7/pimc/eco_hold/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed: the release 1.0 select logic of u_rx_path.i4 and q4 and the ctrl read-back logic of ring_out_data[5:2], which the patch replaces, and the repair buffers on those nets; added to the clock trees: the 24 flip-flops of the bypass bits (register file, held set, copy, applied set and snapshot in the ring, and the bypass copy in the RX path), each on an existing leaf of its own clock"
except = [
  # start gates left without loads (136)
  "_093087_", "_093088_", "_093090_", "_093091_", "_093093_", "_093094_",
  "_093096_", "_093097_", "_093100_", "_093101_", "_093103_", "_093104_",
  "_093106_", "_093107_", "_093109_", "_093110_", "_093112_", "_093113_",
  "_093115_", "_093116_", "_093118_", "_093119_", "_093121_", "_093122_",
  "_093124_", "_093125_", "_093127_", "_093128_", "_093131_", "_093132_",
  "_093133_", "_093134_", "_093166_", "_093167_", "_093169_", "_093170_",
  "_093172_", "_093173_", "_093175_", "_093176_", "_093178_", "_093179_",
  "_093181_", "_093182_", "_093184_", "_093185_", "_093187_", "_093188_",
  "_093190_", "_093191_", "_093193_", "_093194_", "_093196_", "_093197_",
  "_093199_", "_093200_", "_093202_", "_093203_", "_093205_", "_093206_",
  "_093208_", "_093209_", "_093210_", "_093211_", "_098131_", "_098132_",
  "_098133_", "_098134_", "_098135_", "_098136_", "_098137_", "_098138_",
  "_098139_", "_098140_", "_098141_", "_098142_", "_098143_", "_098144_",
  "_098145_", "_098146_", "_098148_", "_098149_", "_098150_", "_098151_",
  "_098152_", "_098153_", "_098154_", "_098155_", "_098156_", "_098157_",
  "_098158_", "_098159_", "_098160_", "_098161_", "_098162_", "_098163_",
  "_098165_", "_098166_", "_098167_", "_098168_", "_098169_", "_098170_",
  "_098171_", "_098172_", "_098173_", "_098174_", "_098175_", "_098176_",
  "_098177_", "_098178_", "_098179_", "_098180_", "_098182_", "_098183_",
  "_098184_", "_098185_", "_098186_", "_098187_", "_098188_", "_098190_",
  "_098191_", "_098192_", "_098193_", "_098194_", "_098195_", "_098196_",
  "_098197_", "_098198_", "_098199_", "_169182_", "_169183_", "_169184_",
  "_169185_", "_169186_", "_169187_", "_169188_",
  # repair buffers of release 1.0 on the removed nets (7)
  "place10337", "place10338", "place12877", "place12878", "place12880", "place12882",
  "rebuffer18779",
  # new flip-flops hung on existing clock leaves (24)
  "u_ring.copy_set[124]$_SDFFE_PP0P_", "u_ring.copy_set[125]$_SDFFE_PP0P_", "u_ring.copy_set[126]$_SDFFE_PP0P_",
  "u_ring.copy_set[127]$_SDFFE_PP0P_", "u_ring.file[124]$_SDFFE_PP0P_", "u_ring.file[125]$_SDFFE_PP0P_",
  "u_ring.file[126]$_SDFFE_PP0P_", "u_ring.file[127]$_SDFFE_PP0P_", "u_ring.held_set[124]$_SDFFE_PP0P_",
  "u_ring.held_set[125]$_SDFFE_PP0P_", "u_ring.held_set[126]$_SDFFE_PP0P_", "u_ring.held_set[127]$_SDFFE_PP0P_",
  "u_ring.held_snapshot_settings[124]$_SDFFE_PP0P_", "u_ring.held_snapshot_settings[125]$_SDFFE_PP0P_", "u_ring.held_snapshot_settings[126]$_SDFFE_PP0P_",
  "u_ring.held_snapshot_settings[127]$_SDFFE_PP0P_", "u_ring.set_bypass[0]$_SDFFE_PP0P_", "u_ring.set_bypass[1]$_SDFFE_PP0P_",
  "u_ring.set_bypass[2]$_SDFFE_PP0P_", "u_ring.set_bypass[3]$_SDFFE_PP0P_", "u_rx_path.estimate_bypass[0]$_SDFFE_PP0P_",
  "u_rx_path.estimate_bypass[1]$_SDFFE_PP0P_", "u_rx_path.estimate_bypass[2]$_SDFFE_PP0P_", "u_rx_path.estimate_bypass[3]$_SDFFE_PP0P_",
]

# ECO targets
# The patch's synthesis gives 249 cells (225 gates and 24 flip-flops). The ECO adds a tie cell for each constant
# input of its gates and repair buffers for hold on the new paths and at the shift-mode ring inputs, at most 21 in
# all, so at most 270 cells are added.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 270
