# -----------------------------------------------------------------------------
# svd_top_eco.toml : sign-off of the top with rounded write-back
# -----------------------------------------------------------------------------
include = ["signoff/svd_top.limits.toml", "signoff/svd_top.power.toml"]
design  = "designs/svd_top_eco.json"

# Eight nodes and the top's own 50,000 cells take longer than the tools' default time-outs
patience = 4

# The top's own RTL is unchanged, so its synthesis stands; the layout is the
# top reassembled on the node of the late ECO
[files]
synth = "build/flow/results/asap7/svd_top/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/svd_top/base_late/6_final.odb"
gds   = "build/flow/results/asap7/svd_top/base_late/6_final.gds"

# =============================================================================
# Frozen top
# =============================================================================
# The start is the signed-off top. Only the nodes' contents change, so the
# top's own logic may differ only by sizes and buffers of a timing repair,
# and its outline, pins and clock tree stay as they are.
[frozen]
start = "build/flow/results/asap7/svd_top/base_vt/6_final.odb"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/svd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svd_top.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Views of the node after the late ECO
[[macro]]
name = "svd_node"
lef  = "build/flow/results/asap7/svd_node/base_late/svd_node.lef"
gds  = "build/flow/results/asap7/svd_node/base_late/6_final.gds"
lib  = { slow = "build/flow/results/asap7/svd_node/base_late/svd_node_slow.lib", typical = "build/flow/results/asap7/svd_node/base_late/svd_node_typical.lib", fast = "build/flow/results/asap7/svd_node/base_late/svd_node_fast.lib" }

# =============================================================================
# Port budgets beyond the specification's
# =============================================================================
# basis_first and basis_group share the basis budget, hresetn is timed as an
# AHB-Lite input, and shift mode keeps the functional budgets
[[timing.port]]
name      = ["basis_first", "basis_group"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["basis_valid", "basis_data"]
modes     = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name     = ["basis_ready"]
modes    = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name      = ["chan_valid", "chan_data"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["chan_ready"]
modes     = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "scan_in[19]"]
modes    = ["func", "shift"]
input_ns = [0.0, 1.000]

[[timing.port]]
name      = ["hreadyout", "hresp", "hrdata", "scan_out[19]"]
modes     = ["func", "shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name     = ["scan_en", "test_mode", "scan_in"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.400]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched by location after placement"

# =============================================================================
# Structure
# =============================================================================
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]", "haddr[0]", "haddr[1]", "hwdata[6]",
          "hwdata[7]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]",
          "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]",
          "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
          "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]",
          "hwdata[31]"]
reason = "the slave serves every transfer as a whole word and keeps only the defined register fields (interface, section 3.1)"

[[allow]]
what   = "constant_output"
names  = ["hrdata[7]", "hrdata[12]", "hrdata[13]", "hrdata[15]", "hrdata[16]",
          "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]",
          "hrdata[29]", "hrdata[31]"]
reason = "register bits outside every field, and zero in the ID value, read as zero (interface, section 3)"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]"]
to     = ["u_node_*.scan_in"]
modes  = ["func"]
reason = "mode func holds scan_en low, so no scan flop takes its scan input and the setup paths from the scan inputs are false (specification, section 9.3); make flat-timing checks that every path from them ends on a scan input whose enable is held low"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_config_cdc.u_fabric_sync*"]
reason = "the fabric reset reaches the core as its own synchronized level, which disables the tracker"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_regs.*"]
reason = "hresetn is the slave's synchronous reset, released on an hclk edge and timed as an AHB-Lite input (specification, section 9.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.*"]
to     = ["u_config_cdc.u_request_sync*", "u_config_cdc.u_enable_sync*"]
reason = "load request and enable cross from hclk to clk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.*", "u_sequencer.*"]
to     = ["u_config_cdc.u_ack_sync*", "u_config_cdc.u_idle_sync*", "u_config_cdc.u_running_sync*", "u_config_cdc.u_configured_sync*", "u_config_cdc.u_apply_pending_sync*", "u_config_cdc.u_core_alive_sync*", "u_config_cdc.u_deficient_sync*"]
reason = "acknowledge and status bits cross from clk to hclk through two-stage synchronizers"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.*"]
to       = ["u_config_cdc.shadow_groups*", "u_config_cdc.shadow_iters*"]
gated_by = ["u_config_cdc.u_request_sync*"]
reason   = "configuration is held on the fabric side while a load is in flight and captured when the synchronized request arrives"

# =============================================================================
# Goals of the late change
# =============================================================================
# Drift of the basis over eight slots of a static channel (specification,
# section 14.3)
[[goal]]
figure = "bench_writeback_drift_lsb"
max    = 10
