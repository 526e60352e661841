# Port drivers, loads and budgets

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Pixel stream
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$clk_outside -max 285 $pixel_inputs
set_input_delay {*}$clk_outside -min 0 $pixel_inputs
set_output_delay {*}$clk_outside -max 285 [get_ports pix_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports pix_tready]

# Result stream
set_input_delay {*}$clk_outside -max 355 [get_ports res_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast res_tuser}]
set_output_delay {*}$clk_outside -max 355 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs
