include = "signoff/molokai_eco.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/molokai.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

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
names = ["m_axis_tuser[11]", "m_axis_tuser[12]", "m_axis_tuser[13]", "m_axis_tuser[14]", "m_axis_tuser[15]", "m_axis_tuser[16]", "m_axis_tuser[17]", "m_axis_tuser[18]", "m_axis_tuser[19]", "m_axis_tuser[20]", "m_axis_tuser[21]", "m_axis_tuser[22]", "m_axis_tuser[23]", "m_axis_tuser[24]", "m_axis_tuser[25]", "m_axis_tuser[26]", "m_axis_tuser[27]", "m_axis_tuser[28]", "m_axis_tuser[29]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "reserved sideband bits, specified to read 0; bits 11 and 12 are the upper bits of the punt reason code, whose only value in use is 1"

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

# LATE CHANGE
# The punt change is an ECO on the mended routed database, which carries the ring bubble fix. The ports, their
# pins and order, the outline and every cell's place stay.
[frozen]
start = "build/bubble/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_075892_", "_075893_"]
reason = "_075892_ and _075893_ were the buffers that tied m_axis_tuser[9] and [10] to 0; the punt flag and the reason code's low bit drive those ports now"

# The patch synthesizes to 31 cells, 7 registers and 24 cells of their cones (scripts/eco_cones.py). The two
# outputs that it drives get a port buffer each, each of the 7 registers gets an inverter on its scan path
# to keep its chain's polarity, and each register's data and scan inputs may take one hold cell, so at most
# 31 + 2 + 7 + 14 = 54 cells are added.
[[goal]]
figure = "cells_added"
max = 54

# Every added cell drives one net and joins at most two frozen ones (a clock, scan or data source), so at
# most 3 x 54 = 162 nets are routed again.
[[goal]]
figure = "nets_rerouted"
max = 162
