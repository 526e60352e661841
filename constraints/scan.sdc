# Scan ports by chain clock

# Chains 0 to 14 shift on clk and chain 15 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Give the tester 40% of each period, and no less than the sign-off
# configuration's scan port budget of 280 ps, which has no modes
set clk_scan_delay [expr {max(0.4 * $clk_period, 280)}]
set_input_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$pclk_outside -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]
