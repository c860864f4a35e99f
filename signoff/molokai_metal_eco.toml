include = "signoff/molokai_metal_eco.limits.toml"
design = "eco/metal_design.json"

[files]
synth = "build/metal_eco/synth/molokai.v"
def = "build/metal_eco/layout/final.def"
gds = "build/metal_eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/molokai.sdc"]
vars = { MOLOKAI_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/molokai.sdc"]
vars = { MOLOKAI_MODE = "shift" }

# The specification states its IR-drop limit at the slow corner, where leakage is highest.
[power]
corner = "SS"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL holds scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_table_access.ack", "core_in_reset"]
reason = "four-phase request and acknowledge, and the core's reset state seen by the ring node, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into its own domain's reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_opcode", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "request payload, held while the request is high and captured once behind the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_table_access.reply_failed", "u_table_access.reply_data"]
reason = "reply, held while the acknowledge is high and taken by the ring node only once the synchronized acknowledge is seen"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[12]", "m_axis_tuser[13]", "m_axis_tuser[14]", "m_axis_tuser[15]", "m_axis_tuser[16]", "m_axis_tuser[17]", "m_axis_tuser[18]", "m_axis_tuser[19]", "m_axis_tuser[20]", "m_axis_tuser[21]", "m_axis_tuser[22]", "m_axis_tuser[23]", "m_axis_tuser[24]", "m_axis_tuser[25]", "m_axis_tuser[26]", "m_axis_tuser[27]", "m_axis_tuser[28]", "m_axis_tuser[29]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "reserved sideband bits, specified to read 0; bit 12 is the upper bit of the punt reason code, whose values in use are 1 and 2"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[11]", "s_axis_tuser[12]", "s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]", "s_axis_tuser[16]", "s_axis_tuser[17]", "s_axis_tuser[18]", "s_axis_tuser[19]", "s_axis_tuser[20]", "s_axis_tuser[21]", "s_axis_tuser[22]", "s_axis_tuser[23]", "s_axis_tuser[24]", "s_axis_tuser[25]", "s_axis_tuser[26]", "s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]", "s_axis_tuser[31]"]
reason = "reserved sideband bits above the 11-bit destination index, specified as not read"

# In functional mode the scan ports carry no traffic. The constraints give them the tightest budget of
# the core clock's own ports, so that the layout keeps them short without their binding anything.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# SECOND LATE CHANGE
# The no-repair mark is made in metal alone on the punt change's routed database, from its spare cells.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "a metal-only change: every cell, fill included, stays as the punt change placed it"

# Made from spares alone, so no cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch takes 10 spare flops of 5 signal pins, 21 inverters, 8 buffers and 2 delay cells of 2, 7 NAND2 and
# 8 NOR2 of 3 and 2 OAI22 of 5, 167 pins in all, each joining one net. Each of the 58 spares leaves its island's
# tie net, and the two output ports whose buffers take new logic change their old input nets and the port net's
# other load. So at most 167 + 58 + 3 = 228 nets are routed again.
[[goal]]
figure = "nets_rerouted"
max = 228
