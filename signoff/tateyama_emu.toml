include = "signoff/tateyama_emu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tateyama_emu/synth.v"
def = "build/tateyama_emu/final.def"
gds = "build/tateyama_emu/final.gds"

[[macro]]
name = "fakeram7_256x256"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after placement, and the RTL ties the scan outputs low"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized in its own domain by reset_sync"

# Scan ports, the clocks and resets, and every port in shift
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
