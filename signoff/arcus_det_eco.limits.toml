[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.025]
