# Midships-SVD node partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                        # twice the planned 25,000 cells of one node

[limits]
ir_drop_pct = 0.5                    # the node's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Outline at the specification's 53% utilization, taken at RTL freeze:
# cells, taps and macros of the signed-off node (10,313 um2) over a core of
# 19,460 um2, with the 1.08 um margins of about 63 x 309 um
[[goal]]
figure = "die_area_um2"
max = 20300
