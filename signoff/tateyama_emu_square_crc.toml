include = "signoff/tateyama_emu_square.limits.toml"
design = "build/crc/design.json"
patience = 3

# Power at the workload: the project's own target at the 1.5 GHz grade, an
# estimate on the SRAM's typical view
[[goal]]
figure = "power_mw"
max = 150

# Size of the change: at most the 2,500 cells that the plan allows, and no
# cell of the square's layout moved or resized
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The result CRC is a change of the square's released layout
# The change adds to the clock tree only. Its classes, each under the
# change's own names:
# - clkbuf_crc_*: leaf and branch buffer copies, beside the base buffers
#   they copy, so that the new flops sit as deep in the tree as the base's
# - u_crc.*, u_regs.u_crc_crossing.*, u_regs.u_crc_registers.*: the new
#   flops, the tree's new sinks, on those copies and on the port stage's leaf
# The fill taken out and put back, the rerouted nets and the taps and
# repair buffers on new nets are outside the kept items.
[frozen]
start = "build/tateyama_emu_square/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["clkbuf_crc_*", "u_crc.*", "u_regs.u_crc_crossing.*", "u_regs.u_crc_registers.*"]
reason = "the result CRC is added to release 1.4's square layout, whose pins, outline, placement and clock tree the integration already holds; the change's own buffers and flops are the only additions to the tree"

# The change's synthesized netlist is the base's with the patched copy's new
# cones added (flow/eco_cones.py netlist)
[files]
synth = "build/crc/synth_crc.v"
def = "build/tateyama_emu_square_crc/final.def"
gds = "build/tateyama_emu_square_crc/final.gds"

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

# The CRC's crossing, built as the record's
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_crc_crossing.u_handshake.acknowledge", "u_regs.u_crc_crossing.u_handshake.source_request"]
reason = "the CRC's four-phase handshake from clk to pclk: request and acknowledge each pass two synchronizer flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_crc_crossing.held_frame", "u_regs.u_crc_crossing.held_value"]
reason = "the CRC and its frame number, held on clk from the request to the acknowledge, and taken into the latest copy only on the synchronized request"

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

# Views of the changed layout: the committed LEF abstract, timing models and
# SDCs by mode are the ones that make views OUTLINE=square_crc writes from its
# final layout
[[rebuilt]]
committed = "views/square_crc/tateyama_emu.lef"
built = "build/views_square_crc/tateyama_emu.lef"

[[rebuilt]]
committed = "views/square_crc/tateyama_emu_*.lib"
built = "build/views_square_crc/tateyama_emu_*.lib"

[[rebuilt]]
committed = "views/square_crc/tateyama_emu_*.sdc"
built = "build/views_square_crc/tateyama_emu_*.sdc"
