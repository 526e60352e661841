# Functional mode

source constraints/period.sdc
set clk_period $core_period
set pclk_period $apb_period
source constraints/clocks.sdc

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
