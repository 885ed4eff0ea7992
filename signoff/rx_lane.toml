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
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

# Synthesis numbers the bits of the replicated Chien terms (an unpacked array of GF(2^9)
# elements) in another order than the RTL read does, so they are matched by the random runs.
# The final netlist is proved against the synthesized one by equiv.
[[retimed]]
registers = ["u_decoder.u_chien.term*"]
reason    = "synthesis renumbers the bits of the replicated Chien search terms"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.u_write_pointer_sync.d[*]_reg", "u_elastic_buffer.read_gray[*]_reg",
          "u_elastic_buffer.read_binary[4]_reg"]
reason = "Gray-coded elastic buffer pointers pass sync_2ff wrappers; synthesis merges the read pointer's top Gray bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from   = ["front_locked_reg", "u_lock_lost_sync.source_toggle_reg", "u_rehunt_sync.source_toggle_reg"]
reason = "lock state and the toggles of lock-loss and rehunt events pass sync_2ff wrappers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lock_threshold_sync.request_reg", "u_lock_threshold_sync.acknowledge_reg"]
reason = "request and acknowledge of the threshold handshake pass sync_2ff wrappers"

[[crossing]]
scheme = "qualified"
from   = ["u_lock_threshold_sync.held_data[*]_reg"]
reason = "the held threshold is sampled only after its request has passed the synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic_buffer.entries[*]_reg"]
reason = "a buffer word is read only after its write pointer has passed the synchroniser"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a reset_sync wrapper in every domain it clears"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "phy_rst_n"]
modes  = ["shift"]
reason = "in shift every register runs on scan_clk and the tester holds both resets inactive"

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

# Chain ports are held still in functional mode and get the budget of a core port
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.533]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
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
