# -----------------------------------------------------------------------------
# svd_node_eco.toml : sign-off of the node with rounded write-back
# -----------------------------------------------------------------------------
include = "signoff/svd_node.limits.toml"
design  = "designs/svd_node_eco.json"

# The patched RTL resynthesized for equivalence, and the layout of the late
# ECO on the signed-off node
[files]
synth = "build/flow/results/asap7/svd_node/base_late/1_2_yosys.v"
odb   = "build/flow/results/asap7/svd_node/base_late/6_final.odb"
gds   = "build/flow/results/asap7/svd_node/base_late/6_final.gds"

# =============================================================================
# Frozen node
# =============================================================================
# The start is the signed-off node. The abstract keeps its outline and pins
# exactly, and its clock tree stays as timed, since the new write-back adds
# no register. The write-back's own logic and the cells placed for it change
# by design, so logic, netlist and placement are not kept.
[frozen]
start = "build/flow/results/asap7/svd_node/base_eco/6_final.odb"
keep  = ["ports", "clock_tree", "pins", "pin_order", "outline"]

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/svd_node.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svd_node.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# =============================================================================
# Structure
# =============================================================================
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode bypasses the reset synchronizer, which stands in the top; every node keeps the port so that all test controls reach each placement"

# =============================================================================
# Port budgets
# =============================================================================
# The frozen node's budgets, unchanged with its pins
[[timing.port]]
name    = ["clk"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["func", "shift"]
input_ns  = [-0.060, 0.450]
output_ns = [0.000, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
against   = "mean"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after placement"

# =============================================================================
# Goals of the late change
# =============================================================================
# Drift of the basis over eight slots of a static channel (specification,
# section 14.3)
[[goal]]
figure = "bench_writeback_drift_lsb"
max    = 10
