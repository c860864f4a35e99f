include = "signoff/molokai_fast.limits.toml"
design = "fast/design.json"

[files]
synth = "build/fast/bubble/synth/molokai.v"
def = "build/fast/bubble/layout/final.def"
gds = "build/fast/bubble/layout/final.gds"

[[mode]]
name = "func"
sdc = ["build/fast/src/constraints/molokai.sdc"]
vars = { MOLOKAI_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/fast/src/constraints/molokai.sdc"]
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

# 1.2 GHZ SPEED GRADE
# A new layout of the released function with the ring bubble fix made on it as on the frozen block, in the frozen
# block's die and pin slot, so that the DPU floorplan takes either block: every port, pin shape, pin order and the
# outline stay as the frozen block's mended routed layout has them.
[frozen]
start = "build/bubble/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the slot of the released abstract, so its pins and die are the frozen block's"
