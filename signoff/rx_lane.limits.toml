# Lane partition limits from the specification

kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 1.2497
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# Outline at RTL freeze: the lane's standard cells at 58% of its core, with the pin band
[[goal]]
figure = "die_area_um2"
max = 5270
