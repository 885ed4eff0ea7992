# ---------------------------------------------------------------------------
# rx_codec.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include  = "signoff/rx_codec.limits.toml"
design   = "designs/rx_codec.json"
patience = 4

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
lib  = { slow = "build/rx_lane/rx_lane_SS.lib", typical = "build/rx_lane/rx_lane_TT.lib", fast = "build/rx_lane/rx_lane_FF.lib" }
