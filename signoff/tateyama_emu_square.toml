include = "signoff/tateyama_emu_square.limits.toml"
design = "design.json"
patience = 3

# Power at the workload: the project's own target at the 1.5 GHz grade
# (Tateyama-EMU plan, section Timing), an estimate on the SRAM's typical view.
# The square outline lays out the same synthesized netlist as the wide one.
[[goal]]
figure = "power_mw"
max = 150

[files]
synth = "build/tateyama_emu/synth.v"
def = "build/tateyama_emu_square/final.def"
gds = "build/tateyama_emu_square/final.gds"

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

# Clock-domain crossings of the register bank
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_crossing.acknowledge", "u_regs.u_config_crossing.source_request",
        "u_regs.u_event_crossing.acknowledge", "u_regs.u_event_crossing.source_request",
        "u_regs.u_record_crossing.acknowledge", "u_regs.u_record_crossing.source_request"]
reason = "four-phase handshakes: request and acknowledge each pass two synchronizer flops in the other domain"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset.rst_n_out", "u_pclk_reset.rst_n_out"]
reason = "each domain's synchronized reset reaches the other domain only through a ready synchronizer, which holds the handshakes and apb_pready"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed", "u_regs.record_held", "u_regs.malformed_held"]
reason = "held data of the handshakes: stable from the request to the acknowledge, and taken only on the synchronized request"

# APB byte address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole words, so the byte address bits are ignored"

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

# Views of the square layout: the committed LEF abstract, timing models and
# SDCs by mode are the ones that make views OUTLINE=square writes from its
# final layout
[[rebuilt]]
committed = "views/square/tateyama_emu.lef"
built = "build/views_square/tateyama_emu.lef"

[[rebuilt]]
committed = "views/square/tateyama_emu_*.lib"
built = "build/views_square/tateyama_emu_*.lib"

[[rebuilt]]
committed = "views/square/tateyama_emu_*.sdc"
built = "build/views_square/tateyama_emu_*.sdc"
