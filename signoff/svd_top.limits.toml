# Midships-SVD top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                        # twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5                    # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = ["chan_valid", "chan_ready", "chan_data"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["basis_valid", "basis_ready", "basis_data"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["clk", "hclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lanes"
min = 1
max = 3

[[goal]]
figure = "lane_cycles_per_iteration"
value = "bench_iteration_cycles * bench_lanes"
max = 384

[[goal]]
figure = "round_trip_against_400_cycles"
value = "bench_round_trip_cycles - 200 * max(0, 2 - bench_lanes)"
max = 400

# Outline taken at RTL freeze: eight nodes at 53% utilization, seven 10 um
# channels, the 10 um trunk margins and a column for the top's own 7,300 um2
# of cells at about 45%, in a rectangle of about 2:1 (about 668 x 327 um)
[[goal]]
figure = "die_area_um2"
max = 220000
