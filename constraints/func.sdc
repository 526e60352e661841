# Functional mode

set clk_period 709
set pclk_period 10000
source constraints/clocks.sdc

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
