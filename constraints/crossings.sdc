# Clock crossings and asynchronous resets

# Bound the held data between the clocks
# Configuration, records and events cross under a four-phase handshake whose
# request passes two synchronizer flops, so the held data must settle within
# one clk period in every mode. Hold has no meaning between unrelated clocks.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound each reset to one period of its own clock
# The resets assert asynchronously, reach the reset synchronizers and close
# the handshake outputs at once, and release through the synchronizers, so
# only their spread across the die is bounded and removal is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
