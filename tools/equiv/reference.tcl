# Reference design for eqcheck

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the cells that the RTL instantiates
# The clock gate wrapper places the LVT clock gate cell by name, and the SRAM
# Liberty comes last because it is in ns and pF.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# Read the RTL
foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# Leave out the outputs that the netlist lacks
foreach port $::env(EQUIV_REMOVE_PORTS) {
  remove_ports $port
}

# Write the reference and what the check should know of it
set reference $::env(EQUIV_REFERENCE)
file mkdir [file dirname $reference]
write_reference -findings $reference.findings $reference
puts "reference: wrote $reference"
