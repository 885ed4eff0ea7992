# ---------------------------------------------------------------------------
# rx_lane.toml  Sign-off configuration of the lane partition
# ---------------------------------------------------------------------------

include = "signoff/rx_lane.limits.toml"
design  = "designs/rx_lane.json"

[files]
synth = "build/rx_lane/synth.v"
odb   = "build/rx_lane/final.odb"
gds   = "build/rx_lane/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_lane_shift.sdc"]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

[[timing.port]]
name   = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "phy_*"
modes    = ["func"]
input_ns = [0.55, 0.65]
against  = "pin"
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "ctl_*"
modes    = ["func"]
input_ns = [0.0, 0.533]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [0.0, 0.533]
load_ff   = 4.0

[[timing.port]]
name      = "stat_*"
modes     = ["func"]
output_ns = [0.0, 0.533]
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
