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
