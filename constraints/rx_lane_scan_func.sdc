# ---------------------------------------------------------------------------
# rx_lane_scan_func.sdc  Lane scan ports in functional mode
# ---------------------------------------------------------------------------

# Times in ps. Read after rx_lane_func.sdc, on a database with scan chains.

# The tester holds scan_in still in functional mode, and scan_en selects the functional input of
# every scan flop, so the scan ports only get the outside share of any lane port, on the clock of
# their chain.

# ---------------------------------------------------------------------------
# Chain 0, rclk
# ---------------------------------------------------------------------------

set scan_outside [at_mean_arrival rclk]

set_input_delay  {*}$scan_outside -min 0.0   [get_ports {scan_in[0]}]
set_input_delay  {*}$scan_outside -max 533.0 [get_ports {scan_in[0]}]
set_output_delay {*}$scan_outside -min 0.0   [get_ports {scan_out[0]}]
set_output_delay {*}$scan_outside -max 533.0 [get_ports {scan_out[0]}]

# ---------------------------------------------------------------------------
# Chains 1 and 2, core_clk
# ---------------------------------------------------------------------------

set scan_outside [at_mean_arrival core_clk]

set_input_delay  {*}$scan_outside -min 0.0   [get_ports {scan_in[1] scan_in[2]}]
set_input_delay  {*}$scan_outside -max 533.0 [get_ports {scan_in[1] scan_in[2]}]
set_output_delay {*}$scan_outside -min 0.0   [get_ports {scan_out[1] scan_out[2]}]
set_output_delay {*}$scan_outside -max 533.0 [get_ports {scan_out[1] scan_out[2]}]
