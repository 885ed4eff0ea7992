# ---------------------------------------------------------------------------
# rx_codec.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include  = "signoff/rx_codec.limits.toml"
design   = "designs/rx_codec.json"
# Time-outs at eight times the base. The equivalence proof of one lane mutant (a Chien search failure
# flag held at 0) ended within four times the base when the machine was quiet, and not under CI's load.
patience = 8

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

# Feed points on the M9 straps under a micro-bump array of 32.4 um pitch and 20 um pads, VDD and
# VSS alternating. Generated by flow/top_pdn.tcl, which writes the list to reports/power_sources.toml.
[power]
sources.VDD = [
  ["M9", 32.000, 8.335], ["M9", 32.000, 12.335], ["M9", 32.000, 16.335], ["M9", 32.000, 20.335], ["M9", 32.000, 24.335],
  ["M9", 32.000, 73.135], ["M9", 32.000, 77.135], ["M9", 32.000, 81.135], ["M9", 32.000, 85.135], ["M9", 32.000, 89.135],
  ["M9", 32.000, 137.935], ["M9", 32.000, 141.935], ["M9", 32.000, 145.935], ["M9", 32.000, 149.935], ["M9", 32.000, 153.935],
  ["M9", 32.000, 202.735], ["M9", 32.000, 206.735], ["M9", 32.000, 210.735], ["M9", 32.000, 214.735], ["M9", 32.000, 218.735],
  ["M9", 64.400, 40.735], ["M9", 64.400, 44.735], ["M9", 64.400, 48.735], ["M9", 64.400, 52.735], ["M9", 64.400, 56.735],
  ["M9", 64.400, 105.535], ["M9", 64.400, 109.535], ["M9", 64.400, 113.535], ["M9", 64.400, 117.535], ["M9", 64.400, 121.535],
  ["M9", 64.400, 170.335], ["M9", 64.400, 174.335], ["M9", 64.400, 178.335], ["M9", 64.400, 182.335], ["M9", 64.400, 186.335],
  ["M9", 96.800, 8.335], ["M9", 96.800, 12.335], ["M9", 96.800, 16.335], ["M9", 96.800, 20.335], ["M9", 96.800, 24.335],
  ["M9", 96.800, 73.135], ["M9", 96.800, 77.135], ["M9", 96.800, 81.135], ["M9", 96.800, 85.135], ["M9", 96.800, 89.135],
  ["M9", 96.800, 137.935], ["M9", 96.800, 141.935], ["M9", 96.800, 145.935], ["M9", 96.800, 149.935], ["M9", 96.800, 153.935],
  ["M9", 96.800, 202.735], ["M9", 96.800, 206.735], ["M9", 96.800, 210.735], ["M9", 96.800, 214.735], ["M9", 96.800, 218.735],
  ["M9", 129.200, 40.735], ["M9", 129.200, 44.735], ["M9", 129.200, 48.735], ["M9", 129.200, 52.735], ["M9", 129.200, 56.735],
  ["M9", 129.200, 105.535], ["M9", 129.200, 109.535], ["M9", 129.200, 113.535], ["M9", 129.200, 117.535], ["M9", 129.200, 121.535],
  ["M9", 129.200, 170.335], ["M9", 129.200, 174.335], ["M9", 129.200, 178.335], ["M9", 129.200, 182.335], ["M9", 129.200, 186.335],
  ["M9", 161.600, 8.335], ["M9", 161.600, 12.335], ["M9", 161.600, 16.335], ["M9", 161.600, 20.335], ["M9", 161.600, 24.335],
  ["M9", 161.600, 73.135], ["M9", 161.600, 77.135], ["M9", 161.600, 81.135], ["M9", 161.600, 85.135], ["M9", 161.600, 89.135],
  ["M9", 161.600, 137.935], ["M9", 161.600, 141.935], ["M9", 161.600, 145.935], ["M9", 161.600, 149.935], ["M9", 161.600, 153.935],
  ["M9", 161.600, 202.735], ["M9", 161.600, 206.735], ["M9", 161.600, 210.735], ["M9", 161.600, 214.735], ["M9", 161.600, 218.735],
  ["M9", 194.000, 40.735], ["M9", 194.000, 44.735], ["M9", 194.000, 48.735], ["M9", 194.000, 52.735], ["M9", 194.000, 56.735],
  ["M9", 194.000, 105.535], ["M9", 194.000, 109.535], ["M9", 194.000, 113.535], ["M9", 194.000, 117.535], ["M9", 194.000, 121.535],
  ["M9", 194.000, 170.335], ["M9", 194.000, 174.335], ["M9", 194.000, 178.335], ["M9", 194.000, 182.335], ["M9", 194.000, 186.335],
  ["M9", 226.400, 137.935], ["M9", 226.400, 141.935], ["M9", 226.400, 145.935], ["M9", 226.400, 149.935], ["M9", 226.400, 153.935],
  ["M9", 226.400, 202.735], ["M9", 226.400, 206.735], ["M9", 226.400, 210.735], ["M9", 226.400, 214.735], ["M9", 226.400, 218.735],
  ["M9", 258.800, 105.535], ["M9", 258.800, 109.535], ["M9", 258.800, 113.535], ["M9", 258.800, 117.535], ["M9", 258.800, 121.535],
  ["M9", 258.800, 170.335], ["M9", 258.800, 174.335], ["M9", 258.800, 178.335], ["M9", 258.800, 182.335], ["M9", 258.800, 186.335],
  ["M9", 291.200, 137.935], ["M9", 291.200, 141.935], ["M9", 291.200, 145.935], ["M9", 291.200, 149.935], ["M9", 291.200, 153.935],
  ["M9", 291.200, 202.735], ["M9", 291.200, 206.735], ["M9", 291.200, 210.735], ["M9", 291.200, 214.735], ["M9", 291.200, 218.735],
  ["M9", 323.600, 105.535], ["M9", 323.600, 109.535], ["M9", 323.600, 113.535], ["M9", 323.600, 117.535], ["M9", 323.600, 121.535],
  ["M9", 323.600, 170.335], ["M9", 323.600, 174.335], ["M9", 323.600, 178.335], ["M9", 323.600, 182.335], ["M9", 323.600, 186.335],
]
sources.VSS = [
  ["M9", 27.000, 40.735], ["M9", 27.000, 44.735], ["M9", 27.000, 48.735], ["M9", 27.000, 52.735], ["M9", 27.000, 56.735],
  ["M9", 27.000, 105.535], ["M9", 27.000, 109.535], ["M9", 27.000, 113.535], ["M9", 27.000, 117.535], ["M9", 27.000, 121.535],
  ["M9", 27.000, 170.335], ["M9", 27.000, 174.335], ["M9", 27.000, 178.335], ["M9", 27.000, 182.335], ["M9", 27.000, 186.335],
  ["M9", 59.400, 8.335], ["M9", 59.400, 12.335], ["M9", 59.400, 16.335], ["M9", 59.400, 20.335], ["M9", 59.400, 24.335],
  ["M9", 59.400, 73.135], ["M9", 59.400, 77.135], ["M9", 59.400, 81.135], ["M9", 59.400, 85.135], ["M9", 59.400, 89.135],
  ["M9", 59.400, 137.935], ["M9", 59.400, 141.935], ["M9", 59.400, 145.935], ["M9", 59.400, 149.935], ["M9", 59.400, 153.935],
  ["M9", 59.400, 202.735], ["M9", 59.400, 206.735], ["M9", 59.400, 210.735], ["M9", 59.400, 214.735], ["M9", 59.400, 218.735],
  ["M9", 91.800, 40.735], ["M9", 91.800, 44.735], ["M9", 91.800, 48.735], ["M9", 91.800, 52.735], ["M9", 91.800, 56.735],
  ["M9", 91.800, 105.535], ["M9", 91.800, 109.535], ["M9", 91.800, 113.535], ["M9", 91.800, 117.535], ["M9", 91.800, 121.535],
  ["M9", 91.800, 170.335], ["M9", 91.800, 174.335], ["M9", 91.800, 178.335], ["M9", 91.800, 182.335], ["M9", 91.800, 186.335],
  ["M9", 124.200, 8.335], ["M9", 124.200, 12.335], ["M9", 124.200, 16.335], ["M9", 124.200, 20.335], ["M9", 124.200, 24.335],
  ["M9", 124.200, 73.135], ["M9", 124.200, 77.135], ["M9", 124.200, 81.135], ["M9", 124.200, 85.135], ["M9", 124.200, 89.135],
  ["M9", 124.200, 137.935], ["M9", 124.200, 141.935], ["M9", 124.200, 145.935], ["M9", 124.200, 149.935], ["M9", 124.200, 153.935],
  ["M9", 124.200, 202.735], ["M9", 124.200, 206.735], ["M9", 124.200, 210.735], ["M9", 124.200, 214.735], ["M9", 124.200, 218.735],
  ["M9", 156.600, 40.735], ["M9", 156.600, 44.735], ["M9", 156.600, 48.735], ["M9", 156.600, 52.735], ["M9", 156.600, 56.735],
  ["M9", 156.600, 105.535], ["M9", 156.600, 109.535], ["M9", 156.600, 113.535], ["M9", 156.600, 117.535], ["M9", 156.600, 121.535],
  ["M9", 156.600, 170.335], ["M9", 156.600, 174.335], ["M9", 156.600, 178.335], ["M9", 156.600, 182.335], ["M9", 156.600, 186.335],
  ["M9", 189.000, 8.335], ["M9", 189.000, 12.335], ["M9", 189.000, 16.335], ["M9", 189.000, 20.335], ["M9", 189.000, 24.335],
  ["M9", 189.000, 73.135], ["M9", 189.000, 77.135], ["M9", 189.000, 81.135], ["M9", 189.000, 85.135], ["M9", 189.000, 89.135],
  ["M9", 189.000, 137.935], ["M9", 189.000, 141.935], ["M9", 189.000, 145.935], ["M9", 189.000, 149.935], ["M9", 189.000, 153.935],
  ["M9", 189.000, 202.735], ["M9", 189.000, 206.735], ["M9", 189.000, 210.735], ["M9", 189.000, 214.735], ["M9", 189.000, 218.735],
  ["M9", 221.400, 109.535], ["M9", 221.400, 113.535], ["M9", 221.400, 117.535], ["M9", 221.400, 121.535], ["M9", 221.400, 170.335],
  ["M9", 221.400, 174.335], ["M9", 221.400, 178.335], ["M9", 221.400, 182.335], ["M9", 221.400, 186.335], ["M9", 253.800, 137.935],
  ["M9", 253.800, 141.935], ["M9", 253.800, 145.935], ["M9", 253.800, 149.935], ["M9", 253.800, 153.935], ["M9", 253.800, 202.735],
  ["M9", 253.800, 206.735], ["M9", 253.800, 210.735], ["M9", 253.800, 214.735], ["M9", 253.800, 218.735], ["M9", 286.200, 109.535],
  ["M9", 286.200, 113.535], ["M9", 286.200, 117.535], ["M9", 286.200, 121.535], ["M9", 286.200, 170.335], ["M9", 286.200, 174.335],
  ["M9", 286.200, 178.335], ["M9", 286.200, 182.335], ["M9", 286.200, 186.335], ["M9", 318.600, 137.935], ["M9", 318.600, 141.935],
  ["M9", 318.600, 145.935], ["M9", 318.600, 149.935], ["M9", 318.600, 153.935], ["M9", 318.600, 202.735], ["M9", 318.600, 206.735],
  ["M9", 318.600, 210.735], ["M9", 318.600, 214.735], ["M9", 318.600, 218.735],
]
