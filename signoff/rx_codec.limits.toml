# Top level limits from the specification

kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0533]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 1.2497
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.55, 0.65]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

[[timing.port]]
name = "cfg_irq"
modes = ["func"]
output_ns = [0.0, 0.89]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_32x46 = 2.0 }

[[goal]]
figure = "bench_throughput_gbps"
min = 193.6

# Outline at RTL freeze: bounding box of the notched die with lanes at 58% and the top's
# own cells and SRAMs at 52% of the core outside the lanes
[[goal]]
figure = "die_area_um2"
max = 75750
