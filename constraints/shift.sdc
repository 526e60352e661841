# Scan shift mode

source constraints/period.sdc
set clk_period 10000
set pclk_period 10000
source constraints/clocks.sdc

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
