# ---------------------------------------------------------------------------
# rx_codec.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include  = "signoff/rx_codec.limits.toml"
design   = "designs/rx_codec.json"
patience = 4

# cfg_clk is core_clk divided by two at the chip, with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/rx_codec/synth.v"
odb   = "build/rx_codec/final.odb"
gds   = "build/rx_codec/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rx_codec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_codec_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros and the lane partition
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "rx_lane"
lef  = "build/rx_lane/rx_lane.lef"
gds  = "build/rx_lane/final.gds"
lib  = { slow = "build/rx_lane/rx_lane_ss.lib", typical = "build/rx_lane/rx_lane_tt.lib", fast = "build/rx_lane/rx_lane_ff.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flops for scan flops after the floorplan and stitches its two chains after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top chain passes from the core_clk tree to the cfg_clk tree"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every register access completes, so both responses are always OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[3]",
          "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are 32-bit words at aligned addresses and hold at most 18 bits, so the byte offset, the top byte lane's strobe and data bits 18 to 31 are not used"

# ---------------------------------------------------------------------------
# Reset crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
to     = ["core_reset_reg", "u_core_reset_sync.meta_reg", "cfg_reset_reg", "u_cfg_reset_sync.meta_reg"]
modes  = ["func"]
reason = "each top reset asserts asynchronously and is released through a reset_sync wrapper in its domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "phy*_rst_n"]
to     = ["u_lane*.core_rst_n", "u_lane*.phy_rst_n"]
modes  = ["func"]
reason = "a lane's resets pass its own reset_sync wrappers, which the lane's crossings check judges at its level"

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

[[timing.port]]
name   = "*clk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "phy*"
modes    = ["func"]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "out_ready"
modes    = ["func"]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "out_*"
modes     = ["func"]
load_ff   = 4.0

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "cfg_irq"
modes     = ["func"]
load_ff   = 4.0

# Chain inputs are held still in functional mode and get the budget of a core input
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]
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

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Feed points on the M9 straps under a micro-bump array of 43.2 um pitch and 20 um pads, VDD and
# VSS alternating; the grid stage writes the same list to reports/power_sources.toml
[power]
sources.VDD = [
  ["M9", 21.200, 19.135], ["M9", 21.200, 23.135], ["M9", 21.200, 27.135], ["M9", 21.200, 31.135], ["M9", 21.200, 35.135],
  ["M9", 21.200, 105.535], ["M9", 21.200, 109.535], ["M9", 21.200, 113.535], ["M9", 21.200, 117.535], ["M9", 21.200, 121.535],
  ["M9", 21.200, 191.935], ["M9", 21.200, 195.935], ["M9", 21.200, 199.935], ["M9", 21.200, 203.935], ["M9", 21.200, 207.935],
  ["M9", 64.400, 62.335], ["M9", 64.400, 66.335], ["M9", 64.400, 70.335], ["M9", 64.400, 74.335], ["M9", 64.400, 78.335],
  ["M9", 64.400, 148.735], ["M9", 64.400, 152.735], ["M9", 64.400, 156.735], ["M9", 64.400, 160.735], ["M9", 64.400, 164.735],
  ["M9", 107.600, 19.135], ["M9", 107.600, 23.135], ["M9", 107.600, 27.135], ["M9", 107.600, 31.135], ["M9", 107.600, 35.135],
  ["M9", 107.600, 105.535], ["M9", 107.600, 109.535], ["M9", 107.600, 113.535], ["M9", 107.600, 117.535], ["M9", 107.600, 121.535],
  ["M9", 107.600, 191.935], ["M9", 107.600, 195.935], ["M9", 107.600, 199.935], ["M9", 107.600, 203.935], ["M9", 107.600, 207.935],
  ["M9", 150.800, 62.335], ["M9", 150.800, 66.335], ["M9", 150.800, 70.335], ["M9", 150.800, 74.335], ["M9", 150.800, 78.335],
  ["M9", 150.800, 148.735], ["M9", 150.800, 152.735], ["M9", 150.800, 156.735], ["M9", 150.800, 160.735], ["M9", 150.800, 164.735],
  ["M9", 194.000, 19.135], ["M9", 194.000, 23.135], ["M9", 194.000, 27.135], ["M9", 194.000, 31.135], ["M9", 194.000, 35.135],
  ["M9", 194.000, 105.535], ["M9", 194.000, 109.535], ["M9", 194.000, 113.535], ["M9", 194.000, 117.535], ["M9", 194.000, 121.535],
  ["M9", 194.000, 191.935], ["M9", 194.000, 195.935], ["M9", 194.000, 199.935], ["M9", 194.000, 203.935], ["M9", 194.000, 207.935],
  ["M9", 237.200, 148.735], ["M9", 237.200, 152.735], ["M9", 237.200, 156.735], ["M9", 237.200, 160.735], ["M9", 237.200, 164.735],
  ["M9", 280.400, 105.535], ["M9", 280.400, 109.535], ["M9", 280.400, 113.535], ["M9", 280.400, 117.535], ["M9", 280.400, 121.535],
  ["M9", 280.400, 191.935], ["M9", 280.400, 195.935], ["M9", 280.400, 199.935], ["M9", 280.400, 203.935], ["M9", 280.400, 207.935],
  ["M9", 323.600, 148.735], ["M9", 323.600, 152.735], ["M9", 323.600, 156.735], ["M9", 323.600, 160.735], ["M9", 323.600, 164.735],
]
sources.VSS = [
  ["M9", 16.200, 62.335], ["M9", 16.200, 66.335], ["M9", 16.200, 70.335], ["M9", 16.200, 74.335], ["M9", 16.200, 78.335],
  ["M9", 16.200, 148.735], ["M9", 16.200, 152.735], ["M9", 16.200, 156.735], ["M9", 16.200, 160.735], ["M9", 16.200, 164.735],
  ["M9", 59.400, 19.135], ["M9", 59.400, 23.135], ["M9", 59.400, 27.135], ["M9", 59.400, 31.135], ["M9", 59.400, 35.135],
  ["M9", 59.400, 105.535], ["M9", 59.400, 109.535], ["M9", 59.400, 113.535], ["M9", 59.400, 117.535], ["M9", 59.400, 121.535],
  ["M9", 59.400, 191.935], ["M9", 59.400, 195.935], ["M9", 59.400, 199.935], ["M9", 59.400, 203.935], ["M9", 59.400, 207.935],
  ["M9", 102.600, 62.335], ["M9", 102.600, 66.335], ["M9", 102.600, 70.335], ["M9", 102.600, 74.335], ["M9", 102.600, 78.335],
  ["M9", 102.600, 148.735], ["M9", 102.600, 152.735], ["M9", 102.600, 156.735], ["M9", 102.600, 160.735], ["M9", 102.600, 164.735],
  ["M9", 145.800, 19.135], ["M9", 145.800, 23.135], ["M9", 145.800, 27.135], ["M9", 145.800, 31.135], ["M9", 145.800, 35.135],
  ["M9", 145.800, 105.535], ["M9", 145.800, 109.535], ["M9", 145.800, 113.535], ["M9", 145.800, 117.535], ["M9", 145.800, 121.535],
  ["M9", 145.800, 191.935], ["M9", 145.800, 195.935], ["M9", 145.800, 199.935], ["M9", 145.800, 203.935], ["M9", 145.800, 207.935],
  ["M9", 189.000, 62.335], ["M9", 189.000, 66.335], ["M9", 189.000, 70.335], ["M9", 189.000, 74.335], ["M9", 189.000, 78.335],
  ["M9", 189.000, 148.735], ["M9", 189.000, 152.735], ["M9", 189.000, 156.735], ["M9", 189.000, 160.735], ["M9", 189.000, 164.735],
  ["M9", 232.200, 105.535], ["M9", 232.200, 109.535], ["M9", 232.200, 113.535], ["M9", 232.200, 117.535], ["M9", 232.200, 121.535],
  ["M9", 232.200, 191.935], ["M9", 232.200, 195.935], ["M9", 232.200, 199.935], ["M9", 232.200, 203.935], ["M9", 232.200, 207.935],
  ["M9", 275.400, 148.735], ["M9", 275.400, 152.735], ["M9", 275.400, 156.735], ["M9", 275.400, 160.735], ["M9", 275.400, 164.735],
  ["M9", 318.600, 105.535], ["M9", 318.600, 109.535], ["M9", 318.600, 113.535], ["M9", 318.600, 117.535], ["M9", 318.600, 121.535],
  ["M9", 318.600, 191.935], ["M9", 318.600, 195.935], ["M9", 318.600, 199.935], ["M9", 318.600, 203.935], ["M9", 318.600, 207.935],
]
