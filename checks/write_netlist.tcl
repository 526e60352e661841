# Gate netlist from a layout database

read_db $::env(FLOW_IN)
write_verilog $::env(FLOW_OUT)
